# Detailed route of the hold ECO's changed nets, in a session of its own. Every other net keeps
# its wires, and its guides are cleared, so that the router takes up only the changed nets.
set pass $::env(HOLD_PASS)
set stage_input 10_hold_patch_$pass
source flow/load_corners.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

set changed [split [string trim [read [open $::env(FLOW_BUILD)/hold_$pass/changed_nets.lst]]] \n]
set keep [dict create]
foreach name $changed {
  dict set keep $name 1
}
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $keep [$net getName]] && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr cleared
  }
}
puts "hold route: guides cleared on $cleared routed nets, [llength $changed] nets to route"

foreach name $changed {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && ![llength [$net getGuides]]} {
    error "hold route: changed net $name has no guides"
  }
}
detailed_route -output_drc $reports/10_hold_drc_$pass.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1

# Routed copy, whose wires flow/hold_wire_check.tcl checks in a session of its own
write_db $::env(FLOW_BUILD)/10_hold_routed_$pass.odb
