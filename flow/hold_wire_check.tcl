# Wire check of the hold ECO's routed copy, and its extraction for the check sessions that follow
set pass $::env(HOLD_PASS)
set stage_input 10_hold_routed_$pass
source flow/load_corners.tcl
set block [ord::get_db_block]

set changed [split [string trim [read [open $::env(FLOW_BUILD)/hold_$pass/changed_nets.lst]]] \n]
if {![llength $changed]} {
  error "hold wire check: no changed nets listed for pass $pass"
}
# Neighbours that the routing rounds ripped up and routed again (flow/hold_route.tcl)
set ripup_list $::env(FLOW_BUILD)/hold_$pass/ripup_nets.lst
if {[file exists $ripup_list]} {
  set ripup [split [string trim [read [open $ripup_list]]] \n]
  puts "hold wire check: [llength $ripup] ripped-up neighbours checked with the changed nets"
  lappend changed {*}$ripup
}
set checked 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "hold wire check: changed net $name not found"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    error "hold wire check: changed net $name has no wire"
  }
  incr checked
}
puts "hold wire check: $checked of [llength $changed] changed nets have two or more pins and a wire"

# The router's markers at the end of the pass. The release 2.1 trial's passes ended with 16 and 80,
# which sign-off's routing and lvs checks then found as shorts.
set report $::env(FLOW_BUILD)/reports/10_hold_drc_$pass.rpt
if {![file exists $report]} {
  error "hold wire check: $report missing"
}
set markers [regexp -all -line {^violation type:} [read [open $report]]]
if {$markers} {
  error "hold wire check: the router left $markers markers in pass $pass ($report)"
}

# Copied rather than written again, so that the pass's database is the router's output byte for byte
file copy -force $::env(FLOW_BUILD)/$stage_input.odb $::env(FLOW_BUILD)/10_hold_$pass.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/10_hold_$pass.spef
