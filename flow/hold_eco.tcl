# Hold ECO on the routed database: a delay buffer ahead of every endpoint that a one-corner
# session found under the target, and a buffer ahead of the loads over their slew limit on the
# pass's extraction, legalized alone, and only the changed nets' wires removed
# for routing (flow/hold_route.tcl), so that every other net keeps its routing and its slack.
# HOLD_INPUT names the database, HOLD_PASS the pass, whose session lists are in hold_<pass>/.
set stage_input $::env(HOLD_INPUT)
set pass $::env(HOLD_PASS)
source flow/load_corners.tcl
set block [ord::get_db_block]

set ends {}
set files [glob -nocomplain $::env(FLOW_BUILD)/hold_$pass/*_*.txt]
if {[llength $files] != 12} { error "hold ECO: [llength $files] session lists, 12 expected" }
foreach file $files {
  foreach {pin slack} [read [open $file]] {
    dict set ends $pin 1
  }
}
puts "hold ECO pass $pass: [dict size $ends] endpoints under $::env(HOLD_ECO_TARGET_PS) ps in some mode and corner"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set changed {}
set count 0

# Loads over their slew limit on the routed extraction: repair_design in the ECO rounds sizes
# its buffers on estimated wires, which can read a long low-metal trunk far too fast (a BUFx24
# at the corner of a 67-load net: 42 ps estimated, 340 ps at FF extracted). The loads over the
# limit of each such net get a buffer of their own, which the legalization below places among
# them, so that the old trunk drives one pin. Both nets are routed again with the changed nets.
# The step runs in a pass only when the pass has hold endpoints to repair.
set slew_buffer BUFx4f_ASAP7_75t_R
set slew_spef $::env(FLOW_BUILD)/$stage_input.spef
if {![file exists $slew_spef]} { error "slew ECO: no extraction $slew_spef" }
foreach corner [expr {[info exists typical_corner] ? {ss tt ff} : {ss ff}}] {
  read_spef -corner $corner $slew_spef
}
set slew_report $::env(FLOW_BUILD)/hold_$pass/slew.rpt
report_check_types -max_slew -violators -digits 4 > $slew_report
set slew_loads {}
foreach line [split [read [open $slew_report]] \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    if {[get_property [get_pins $pin_name] direction] ne "input"} {
      puts "slew ECO pass $pass: $pin_name is over its slew limit and is no load pin, left as it is"
      continue
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    dict lappend slew_loads [get_full_name $net] $pin_name
  }
}
set slew_count 0
dict for {net_name pin_names} $slew_loads {
  set net [get_nets $net_name]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK"} {
    puts "slew ECO pass $pass: clock net $net_name has [llength [lsort -unique $pin_names]] loads over the limit, left to the clock checks"
    continue
  }
  set pins [get_pins [lsort -unique $pin_names]]
  insert_buffer -buffer_cell $slew_buffer -load_pins $pins -buffer_name slew_eco_${pass}_$slew_count \
    -net_name slew_eco_net_${pass}_$slew_count
  lappend changed [$db_net getName] [[sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] getName]
  puts "slew ECO pass $pass: net $net_name, [llength $pins] loads over the limit behind buffer slew_eco_${pass}_$slew_count"
  incr slew_count
}
puts "slew ECO pass $pass: $slew_count buffers"

dict for {pin _} $ends {
  set term [get_pins $pin]
  set net [get_nets -of_objects $term]
  insert_buffer -buffer_cell $::env(HOLD_ECO_BUFFER) -load_pins $term -buffer_name hold_eco_${pass}_$count \
    -net_name hold_eco_net_${pass}_$count
  # Database names, which escape the brackets that the timer's names leave bare
  lappend changed [[sta::sta_to_db_net $net] getName] [[sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]] getName]
  incr count
}

# Only the new buffers move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Guides for every net, from a global route of its own: the incremental one made none for three
# nets of the second pass in the first trial, which the router then left open. The routing
# session keeps only the changed nets' guides.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -allow_congestion
puts "hold ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] buffers added, wires of [llength $changed] nets removed"
set list [open $::env(FLOW_BUILD)/hold_$pass/changed_nets.lst w]
puts $list [join $changed \n]
close $list
write_db $::env(FLOW_BUILD)/10_hold_patch_$pass.odb
