# Buffer trees of scan_en and test_mode: depth, loads, arrival and slew at SS
#
# Reads TREE_ODB with the SS libraries, TREE_SPEF when given (else placement estimates), and the capture constraints,
# where both pins are timed. Writes one summary per pin and one line per load to TREE_OUT.
suppress_message STA 1212
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TREE_ODB)
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
  set parasitics "extracted ($::env(TREE_SPEF))"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set ::clock_tree_built 1
read_sdc constraints/capture.sdc
sta::worst_slack_cmd max
set out [open $::env(TREE_OUT) w]
puts $out "scripts/test_pin_trees.tcl on $::env(TREE_ODB), SS, $parasitics, constraints/capture.sdc"

# Latest arrival at a pin over rise and fall, in ps
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL" || $path eq ""} { error "no arrival at [get_full_name $pin]" }
  return [expr {1e12 * [$path arrival]}]
}

proc late_slew {pin} {
  return [get_property $pin slew_max]
}

# Loads of a net, following buffers and inverters: {pin level}
proc tree_loads {net level} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend loads {*}[tree_loads [get_nets -of_objects $output] [expr {$level + 1}]]
    } else {
      lappend loads [list $pin $level]
    }
  }
  return $loads
}

foreach port {scan_en test_mode} {
  set start [late_arrival [sta::find_pin $port]]
  set loads [tree_loads [get_nets $port] 0]
  if {![llength $loads]} { error "$port reaches no load" }
  set kinds [dict create]
  set rows {}
  foreach load $loads {
    lassign $load pin level
    set cell [get_cells -of_objects $pin]
    set kind "[regsub {x[0-9p]+_ASAP7.*$} [get_property $cell ref_name] {}]/[get_property $pin lib_pin_name]"
    dict incr kinds $kind
    lappend rows [list [get_full_name $pin] $kind $level [expr {[late_arrival $pin] - $start}] [late_slew $pin]]
  }
  set levels [lmap row $rows { lindex $row 2 }]
  set delays [lmap row $rows { lindex $row 3 }]
  set slews [lmap row $rows { lindex $row 4 }]
  set worst [lindex [lsort -real -decreasing -index 3 $rows] 0]
  set worst_slew [lindex [lsort -real -decreasing -index 4 $rows] 0]
  puts $out "\n$port"
  puts $out [format "  loads                 %6d" [llength $rows]]
  puts $out [format "  buffer levels         %6d to %d" [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
  puts $out [format "  delay from port (ps)  %6.1f to %.1f" [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  puts $out [format "  worst arrival (ps)    %6.1f at %s, %.1f after the port" [expr {$start + [lindex $worst 3]}] [lindex $worst 0] [lindex $worst 3]]
  puts $out [format "  worst slew (ps)       %6.1f at %s" [lindex $worst_slew 4] [lindex $worst_slew 0]]
  puts $out "  loads by cell and pin"
  dict for {kind count} $kinds {
    puts $out [format "    %-20s %6d" $kind $count]
  }
  set by_level [dict create]
  foreach level $levels { dict incr by_level $level }
  puts $out "  loads by buffer level"
  foreach level [lsort -integer [dict keys $by_level]] {
    puts $out [format "    %2d %6d" $level [dict get $by_level $level]]
  }
  set lines($port) $rows
}

puts $out "\nload kind levels delay_ps slew_ps"
foreach port {scan_en test_mode} {
  foreach row [lsort -index 0 $lines($port)] {
    puts $out [format "%s %s %d %.1f %.1f" {*}$row]
  }
}
close $out
