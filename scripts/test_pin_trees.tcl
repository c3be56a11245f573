# Buffer trees of scan_en and test_mode: depth, loads, arrivals, slew and hold at SS and FF
#
# Reads TREE_ODB with the SS libraries in corner ss and the FF libraries in corner ff, TREE_SPEF_SS and TREE_SPEF_FF
# when given (else placement estimates), and the capture constraints, where both pins are timed. Writes one summary
# per pin and one line per load to TREE_OUT. Fails when scan_en is deeper than TREE_MAX_LEVELS (8), or when a buffer
# inside the scan_en tree is missing from TREE_LIST, the tree stage's list of its cells.
suppress_message STA 1212
define_corners ss ff
foreach lib $::env(SS_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(TREE_ODB)

set spef_ss [expr {[info exists ::env(TREE_SPEF_SS)] ? $::env(TREE_SPEF_SS) : ""}]
set spef_ff [expr {[info exists ::env(TREE_SPEF_FF)] ? $::env(TREE_SPEF_FF) : ""}]
if {$spef_ss ne "" && $spef_ff ne ""} {
  read_spef -corner ss $spef_ss
  read_spef -corner ff $spef_ff
  set parasitics "extracted (ss $spef_ss, ff $spef_ff)"
} elseif {$spef_ss eq "" && $spef_ff eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  error "give both TREE_SPEF_SS and TREE_SPEF_FF, or neither"
}
set ::clock_tree_built 1
read_sdc constraints/capture.sdc
sta::worst_slack_cmd max
set corners {ss ff}
set max_levels [expr {[info exists ::env(TREE_MAX_LEVELS)] ? $::env(TREE_MAX_LEVELS) : 8}]
set out [open $::env(TREE_OUT) w]
puts $out "scripts/test_pin_trees.tcl on $::env(TREE_ODB), corners ss (SS_LIBS) and ff (FF_LIBS), $parasitics,\
  constraints/capture.sdc"
puts $out "Arrivals are late arrivals, worst of rise and fall, counted from the port's own arrival at the same corner."

# Latest arrival at a pin over rise and fall at one corner, in ps. A path's tag names its
# scene after the tag index.
proc late_arrival {pin corner} {
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [split [$path tag]] 1] eq $corner} {
        lappend arrivals [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $arrivals]} { error "no arrival at [get_full_name $pin] at $corner" }
  return [expr {1e12 * [tcl::mathfunc::max {*}$arrivals]}]
}

proc late_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_scene $corner]
  set slews [lmap rf {rise fall} { sta::time_ui_sta [$vertex slew_scenes_string $rf [list $scene] max 0 4] }]
  return [expr {1e12 * [tcl::mathfunc::max {*}$slews]}]
}

# Loads of each pin through buffers: {pin level}, and the buffers passed
foreach port {scan_en test_mode} {
  set loads {}
  set buffers($port) {}
  set pending [list [get_nets $port] 0]
  while {[llength $pending]} {
    set pending [lassign $pending net level]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
        lappend buffers($port) $cell
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] [expr {$level + 1}]
      } else {
        lappend loads [list $pin $level]
      }
    }
  }
  if {![llength $loads]} { error "$port reaches no load" }

  set kinds [dict create]
  set rows {}
  foreach corner $corners {
    set start($corner) [late_arrival [sta::find_pin $port] $corner]
  }
  foreach load $loads {
    lassign $load pin level
    set cell [get_cells -of_objects $pin]
    set kind "[regsub {x[0-9p]+_ASAP7.*$} [get_property $cell ref_name] {}]/[get_property $pin lib_pin_name]"
    dict incr kinds $kind
    set row [list [get_full_name $pin] $kind $level]
    foreach corner $corners {
      lappend row [expr {[late_arrival $pin $corner] - $start($corner)}]
    }
    foreach corner $corners {
      lappend row [late_slew $pin $corner]
    }
    lappend rows $row
  }
  set levels [lmap row $rows { lindex $row 2 }]
  set deepest($port) [tcl::mathfunc::max {*}$levels]
  puts $out "\n$port"
  puts $out [format "  loads                 %6d" [llength $rows]]
  puts $out [format "  buffer levels         %6d to %d" [tcl::mathfunc::min {*}$levels] $deepest($port)]
  puts $out [format "  buffers in the tree   %6d" [llength $buffers($port)]]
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

  foreach corner $corners arrival_index {3 4} slew_index {5 6} {
    set earliest [lindex [lsort -real -increasing -index $arrival_index $rows] 0]
    set latest [lindex [lsort -real -decreasing -index $arrival_index $rows] 0]
    set worst_slew [lindex [lsort -real -decreasing -index $slew_index $rows] 0]
    puts $out "  at $corner"
    puts $out [format "    earliest arrival (ps)   %7.1f at %s" [lindex $earliest $arrival_index] [lindex $earliest 0]]
    puts $out [format "    latest arrival (ps)     %7.1f at %s" [lindex $latest $arrival_index] [lindex $latest 0]]
    puts $out [format "    worst slew (ps)         %7.1f at %s" [lindex $worst_slew $slew_index] [lindex $worst_slew 0]]

    # Hold over every path from the port, so over the loads. test_mode has no hold check in capture.
    set worst_hold {}
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -scenes $corner -group_path_count 1] {
      if {$worst_hold eq "" || [$path slack] < [$worst_hold slack]} {
        set worst_hold $path
      }
    }
    if {$worst_hold ne ""} {
      puts $out [format "    worst hold slack (ps)   %7.1f at %s" [expr {1e12 * [$worst_hold slack]}] \
        [get_full_name [get_property $worst_hold endpoint]]]
    } else {
      puts $out "    worst hold slack (ps)      none, no hold path from $port"
    }
  }
  set lines($port) $rows
}

puts $out "\nload kind level arrival_ss_ps arrival_ff_ps slew_ss_ps slew_ff_ps"
foreach port {scan_en test_mode} {
  foreach row [lsort -index 0 $lines($port)] {
    puts $out [format "%s %s %d %.1f %.1f %.1f %.1f" {*}$row]
  }
}

# Checks
set failures {}
if {$deepest(scan_en) > $max_levels} {
  lappend failures "scan_en has $deepest(scan_en) buffer levels, more than TREE_MAX_LEVELS ($max_levels)"
}

# The tree stage lists every cell it built. A buffer in the tree that is not on the list was put
# there by a later repair.
if {[info exists ::env(TREE_LIST)] && $::env(TREE_LIST) ne ""} {
  set listed {}
  set stream [open $::env(TREE_LIST)]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {![regexp {^(\S+)\s+\S+$} $line -> name]} {
      error "$::env(TREE_LIST): unreadable line '$line'"
    }
    lappend listed $name
  }
  close $stream
  set tree [lmap cell $buffers(scan_en) { get_full_name $cell }]
  set unlisted [lmap name $tree { if {$name in $listed} continue; set name }]
  set gone [lmap name $listed { if {$name in $tree} continue; set name }]
  puts $out "\nscan_en tree against $::env(TREE_LIST): [llength $listed] cells listed, [llength $tree] in the tree,\
    [llength $unlisted] in the tree and not listed, [llength $gone] listed and not in the tree"
  if {[llength $unlisted]} {
    set named [lmap name [lrange $unlisted 0 9] { format "%s (%s)" $name [get_property [get_cells $name] ref_name] }]
    set count [expr {[llength $unlisted] == 1 ? "1 buffer" : "[llength $unlisted] buffers"}]
    lappend failures "$count inside the scan_en tree not in $::env(TREE_LIST): [join $named {, }]"
  }
} else {
  puts $out "\nscan_en tree: no TREE_LIST given, so its buffers are not checked against the tree stage's list"
}

foreach failure $failures {
  puts $out "TEST PIN TREES FAIL: $failure"
  puts "TEST PIN TREES FAIL: $failure"
}
if {![llength $failures]} {
  puts $out "TEST PIN TREES PASS"
  puts "TEST PIN TREES PASS"
}
close $out
if {[llength $failures]} {
  exit 1
}
