# Census of the hold buffers of a stage's database, and of the hold paths before repair
#
# Loads HOLD_STAGE (default 7_cts) with the functional constraints and scan_en free, as
# the flow's repair saw it. Counts the hold buffers by the endpoint that each chain
# feeds, then removes them and reads every endpoint's hold slack at FF below the
# flow's margin, split into launch-to-capture skew, data delay and hold requirement.
set stage_input [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "7_cts"}]
set stage_constraints 1
set ::clock_tree_built 1
source flow/load_corners.tcl
source scripts/cell_classes.tcl
foreach clock [all_clocks] { set_propagated_clock $clock }
estimate_parasitics -placement
set block [ord::get_db_block]
set out [open $::env(CENSUS_OUT) w]

source scripts/endpoint_class.tcl

# Hold buffers by what their chains end at
proc chain_ends {inst} {
  set ends {}
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return $ends }
  set net [$output getNet]
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    if {[is_hold_buffer [$term getInst]]} {
      lappend ends {*}[chain_ends [$term getInst]]
    } else {
      lappend ends [endpoint_class $term]
    }
  }
  if {[llength [$net getBTerms]]} { lappend ends port }
  return $ends
}
# Pins on paths between clocks. The functional repair sees these paths bounded and without hold checks, so a hold buffer
# on one comes from the shift-mode stage.
set crossing_pins [dict create]
foreach from {clk hclk tck} {
  foreach to {clk hclk tck} {
    if {$from eq $to} continue
    foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
      foreach pin [[$path path] pins] {
        dict set crossing_pins [get_full_name $pin] 1
      }
    }
  }
}

set census [dict create]
set crossing_census [dict create]
set buffers {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  lappend buffers [$inst getName]
  set ends [lsort -unique [chain_ends $inst]]
  set class [expr {[llength $ends] == 1 ? [lindex $ends 0] : "mixed"}]
  if {[dict exists $crossing_pins [$inst getName]/A]} {
    dict incr crossing_census $class
  } else {
    dict incr census $class
  }
}
puts $out "hold buffers in $stage_input: [llength $buffers]"
puts $out "within a clock"
dict for {class count} $census {
  puts $out [format "  %-12s %6d" $class $count]
}
puts $out "between clocks (shift-mode stage): scan_in and lockup are scan hops, the rest functional crossings"
dict for {class count} $crossing_census {
  puts $out [format "  %-12s %6d" $class $count]
}

# Hold paths with the buffers taken out
if {[llength $buffers]} {
  remove_buffers {*}$buffers
  estimate_parasitics -placement
}
puts $out "\nendpoints under the ${::env(HOLD_MARGIN_PS)} ps margin at FF, hold buffers removed"
set rows [dict create]
set worst [dict create]
foreach corner {ff ss} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN_PS)] {
    set pin [$path pin]
    if {[catch {sta::sta_to_db_pin $pin} term] || $term eq "NULL"} {
      set class port
    } else {
      set class [endpoint_class $term]
    }
    set start_clock [get_property [get_property $path startpoint_clock] name]
    set end_clock [get_property [get_property $path endpoint_clock] name]
    if {$start_clock ne $end_clock} { set class "$class ($start_clock to $end_clock)" }
    set slack [expr {1e12 * [$path slack]}]
    set capture [expr {1e12 * [$path target_clk_delay]}]
    set skew [expr {-1e12 * [$path clk_skew]}]
    # A path from an input port starts at its budget's reference register, whose latency the
    # skew would otherwise leave out and the data delay take in
    set start [get_property $path startpoint]
    if {[get_property $start is_port] && [llength [array names ::clock_arrival::chosen $start_clock,*]]} {
      set reference $::clock_arrival::chosen([lindex [array names ::clock_arrival::chosen $start_clock,*] 0])
      set launch [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise] $start_clock $corner]
      set skew [expr {$skew - 1e12 * $launch}]
    }
    set data [expr {1e12 * [$path data_arrival_time] - ($capture - $skew)}]
    set required [expr {1e12 * [$path margin]}]
    set rest [expr {1e12 * [$path data_required_time] - $capture - $required}]
    set key "$corner $class"
    dict lappend rows $key [list $slack $skew $data $required $rest]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name $pin] $skew $data $required]
    }
  }
}
puts $out [format "%-40s %6s %6s %8s %8s %8s %8s %8s" class ends "<0 ps" "worst" "skew" "data" "hold" "uncert"]
dict for {key list} $rows {
  set count [llength $list]
  set negative 0
  set skew_sum 0.0
  set data_sum 0.0
  set hold_sum 0.0
  set rest_sum 0.0
  foreach row $list {
    lassign $row slack skew data required rest
    set rest_sum [expr {$rest_sum + $rest}]
    if {$slack < 0} { incr negative }
    set skew_sum [expr {$skew_sum + $skew}]
    set data_sum [expr {$data_sum + $data}]
    set hold_sum [expr {$hold_sum + $required}]
  }
  puts $out [format "%-40s %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $key $count $negative \
    [lindex [dict get $worst $key] 0] [expr {$skew_sum / $count}] [expr {$data_sum / $count}] \
    [expr {$hold_sum / $count}] [expr {$rest_sum / $count}]]
}
puts $out "\n(means over the class: skew is capture minus launch clock arrival, data the launch clock pin to the endpoint, hold the library hold time, uncert the uncertainty less pessimism removal)"
puts $out "\nworst endpoint of each class"
dict for {key row} $worst {
  lassign $row slack pin skew data required
  puts $out [format "%-40s %8.1f  %s (skew %.1f, data %.1f, hold %.1f)" $key $slack $pin $skew $data $required]
}

# Arrival of clk at its registers by the clock gate above them, FF corner
proc gate_above {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return ungated }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}
lassign [::clock_arrival::measure clk] name pins means
set groups [dict create]
dict for {pin corners} $pins {
  if {![dict exists $corners ff]} continue
  set term [sta::sta_to_db_pin $pin]
  dict lappend groups [gate_above $term] [expr {1e12 * [dict get $corners ff]}]
}
puts $out "\nclk arrival at FF by clock gate (ps)"
puts $out [format "%-48s %6s %8s %8s %8s" gate sinks mean min max]
set lines {}
dict for {gate times} $groups {
  set count [llength $times]
  lappend lines [list $gate $count [expr {[tcl::mathop::+ {*}$times] / $count}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach line [lsort -real -index 2 $lines] {
  puts $out [format "%-48s %6d %8.1f %8.1f %8.1f" {*}$line]
}
close $out
