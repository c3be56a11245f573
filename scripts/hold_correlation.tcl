# Hold slack of every endpoint as the ECO stage times it and as sign-off times it, by endpoint class

# CORRELATION_VIEW is signoff (one mode at one corner), flow (SS, TT and FF in one session, run
# after the sign-off sessions) or report. CORRELATION_SPEF "estimate" takes placement parasitics,
# for trials on a database before routing.
set view $::env(CORRELATION_VIEW)
set folder $::env(CORRELATION_DIR)
set input $::env(CORRELATION_INPUT)
set spef $::env(CORRELATION_SPEF)
set bound $::env(CORRELATION_BOUND_PS)
set corners {ss tt ff}
set modes $::env(CORRELATION_MODES)
set parasitics [expr {$spef eq "estimate" ? "estimate" : [file tail $spef]}]
set most_paths 1000000

proc fail {message} {
  error "hold correlation: $message"
}

# Session lists
# Each list starts with a line naming what it was made from and ends with its count, so that a
# list cut short or made from another database stops the join.
proc list_header {view mode corner} {
  return [format "# view %s input %s parasitics %s bound %s mode %s corner %s" \
    $view $::input $::parasitics $::bound $mode $corner]
}

# Writes one line for each path and returns the endpoints' names
proc write_endpoints {channel corner paths} {
  set names {}
  foreach path $paths {
    set pin [$path pin]
    set start [get_property $path startpoint]
    set kind [expr {[$start is_top_level_port] ? "port" : "register"}]
    set clock [get_property $path startpoint_clock]
    set clock [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_property $clock name]}]
    puts $channel [format "%s %.2f %s %s %s %s %s" $corner [expr {1e12 * [$path slack]}] [pin_class $pin] $kind $clock \
      [get_full_name $pin] [get_full_name $start]]
    lappend names [get_full_name $pin]
  }
  if {[llength $names] >= $::most_paths} { fail "[llength $names] paths at $corner, the path count may have cut the list" }
  return $names
}

proc pin_class {pin} {
  if {[$pin is_top_level_port]} { return output_port }
  return [endpoint_class [sta::sta_to_db_pin $pin]]
}

# {corner {endpoint {slack class start clock startpoint}}}; slack is "untimed" where no hold check
# reaches the endpoint, and clock is the launch clock
proc read_endpoints {file view mode corner} {
  if {![file exists $file]} { fail "$file is missing" }
  if {[file size $file] == 0} { fail "$file is empty" }
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {[lindex $lines 0] ne [list_header $view $mode $corner]} {
    fail "$file begins '[lindex $lines 0]', not '[list_header $view $mode $corner]'"
  }
  if {![regexp {^# end (\d+) endpoints$} [lindex $lines end] -> count]} {
    fail "$file ends without its count, at '[lindex $lines end]'"
  }
  if {$count != [llength $lines] - 2} {
    fail "$file counts $count endpoints and holds [expr {[llength $lines] - 2}]"
  }
  set found {}
  set number 1
  foreach line [lrange $lines 1 end-1] {
    incr number
    if {![regexp {^(ss|tt|ff) (-?\d+\.\d\d|untimed) ([a-z_]+) (port|register|-) (\S+) (\S+) (\S+)$} $line \
            -> line_corner slack class kind clock endpoint startpoint]} {
      fail "$file line $number can't be read: '$line'"
    }
    if {$view eq "signoff" && $line_corner ne $corner} { fail "$file line $number is at $line_corner" }
    if {[dict exists $found $line_corner $endpoint]} { fail "$file line $number repeats $endpoint" }
    dict set found $line_corner $endpoint [list $slack $class $kind $clock $startpoint]
  }
  return $found
}

source scripts/endpoint_class.tcl

if {$view eq "signoff"} {
  set mode $::env(CORRELATION_MODE)
  set corner $::env(CORRELATION_CORNER)
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  suppress_message STA 1212
  suppress_message STA 1010
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FLOW_BUILD)/$input.odb

  # Parasitics before the constraints, as in flow/hold_check.tcl: the port budgets' reference
  # register is picked when the SDC is read
  if {$spef eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  set file $folder/signoff_${mode}_$corner.txt
  set channel [open $file.part w]
  puts $channel [list_header signoff $mode $corner]
  set count [llength [write_endpoints $channel $corner [find_timing_paths -path_delay min \
    -group_path_count $most_paths -endpoint_path_count 1 -slack_max $bound]]]
  puts $channel "# end $count endpoints"
  close $channel
  file rename -force $file.part $file
  puts "hold correlation: $count endpoints of $mode at $corner under $bound ps"
  exit
}

if {$view eq "flow"} {
  set stage_input $input
  set stage_constraints 1
  set ::clock_tree_built 1
  set scan_enable_tree_built 1
  set typical_corner 1
  source flow/load_corners.tcl

  # The extraction goes into each corner after the constraints, in the order of flow/eco.tcl
  if {$spef eq "estimate"} {
    estimate_parasitics -placement
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }

  set file $folder/flow.txt
  set channel [open $file.part w]
  puts $channel [list_header flow - all]
  set count 0
  foreach corner $corners {
    set listed {}
    foreach endpoint [write_endpoints $channel $corner [find_timing_paths -path_delay min -scenes $corner \
                                                          -group_path_count $most_paths -endpoint_path_count 1 -slack_max $bound]] {
      dict set listed $endpoint 1
      incr count
    }

    # Endpoints under the bound in sign-off only: their flow slack is read without the bound, so
    # that the join can tell a slack above the bound from an endpoint that the flow never times
    set missing [dict create]
    foreach mode $modes {
      set signoff [read_endpoints $folder/signoff_${mode}_$corner.txt signoff $mode $corner]
      if {![dict exists $signoff $corner]} continue
      foreach endpoint [dict keys [dict get $signoff $corner]] {
        if {![dict exists $listed $endpoint]} { dict set missing $endpoint 1 }
      }
    }
    set pins {}
    foreach endpoint [dict keys $missing] {
      set pin [sta::find_pin $endpoint]
      if {$pin eq "NULL"} { fail "sign-off endpoint $endpoint is not in $input" }
      lappend pins $pin
    }
    set timed {}
    if {[llength $pins]} {
      set paths [find_timing_paths -to $pins -path_delay min -scenes $corner -group_path_count $most_paths \
                   -endpoint_path_count 1]
      foreach path $paths {
        if {1e12 * [$path slack] <= $bound} { fail "[get_full_name [$path pin]] is under $bound ps at $corner but was not listed" }
        dict set timed [get_full_name [$path pin]] 1
      }
      incr count [llength [write_endpoints $channel $corner $paths]]
    }
    foreach pin $pins {
      if {[dict exists $timed [get_full_name $pin]]} continue
      puts $channel [format "%s untimed %s - - %s -" $corner [pin_class $pin] [get_full_name $pin]]
      incr count
    }
    puts [format "hold correlation: flow at %s, %d endpoints under %s ps, %d more from sign-off (%d untimed)" \
            $corner [dict size $listed] $bound [llength $pins] [expr {[llength $pins] - [dict size $timed]}]]
  }
  puts $channel "# end $count endpoints"
  close $channel
  file rename -force $file.part $file
  exit
}

if {$view ne "report"} { fail "CORRELATION_VIEW is '$view', not signoff, flow or report" }

# Join
set goal $::env(CORRELATION_GOAL_PS)
set room $::env(CORRELATION_ROOM_PS)
set threshold 0.5
set flow [read_endpoints $folder/flow.txt flow - all]
set signoff {}
set shift {}
set worst {}
set listed {}
foreach mode $modes {
  foreach corner $corners {
    set found [read_endpoints $folder/signoff_${mode}_$corner.txt signoff $mode $corner]
    dict set listed $mode $corner [expr {[dict exists $found $corner] ? [dict size [dict get $found $corner]] : 0}]
    if {![dict exists $found $corner]} continue
    dict for {endpoint record} [dict get $found $corner] {
      set slack [lindex $record 0]
      if {![dict exists $worst $mode $corner] || $slack < [dict get $worst $mode $corner]} {
        dict set worst $mode $corner $slack
      }
      if {![dict exists $signoff $corner $endpoint] || $slack < [lindex [dict get $signoff $corner $endpoint] 0]} {
        dict set signoff $corner $endpoint [list {*}$record $mode]
      }
      if {$mode eq "shift"} {
        dict set shift $corner $endpoint [list {*}$record $mode]
      }
    }
  }
}

# An endpoint whose worst path starts at an input port counts as an input port, since the port
# budgets' reference register sets its slack
proc class_of {record} {
  lassign $record slack class kind
  return [expr {$kind eq "port" ? "input_port" : $class}]
}

# Sorts each endpoint into compared, above (flow above the bound), untimed (in the flow) or
# flow_only. With a label, only endpoints of class only are joined, and under that label.
proc join_views {signoff {only ""} {label ""}} {
  upvar stats stats
  foreach corner $::corners {
    if {[dict exists $signoff $corner]} {
      dict for {endpoint record} [dict get $signoff $corner] {
        lassign $record slack class kind clock startpoint mode
        if {$only ne "" && $class ne $only} continue
        set class [expr {$label eq "" ? [class_of $record] : $label}]
        if {![dict exists $::flow $corner $endpoint]} { fail "flow.txt lacks $endpoint at $corner, which sign-off lists" }
        set flow_slack [lindex [dict get $::flow $corner $endpoint] 0]
        if {$flow_slack eq "untimed"} {
          dict lappend stats "$class $corner untimed" [list $slack $endpoint $mode]
        } elseif {$flow_slack > $::bound} {
          dict lappend stats "$class $corner above" [list [expr {$flow_slack - $slack}] $endpoint $mode $flow_slack $slack $clock]
        } else {
          dict lappend stats "$class $corner compared" [list [expr {$flow_slack - $slack}] $endpoint $mode $flow_slack $slack $clock]
        }
      }
    }
    if {![dict exists $::flow $corner]} continue
    dict for {endpoint record} [dict get $::flow $corner] {
      if {[dict exists $signoff $corner $endpoint]} continue
      if {$only ne "" && [lindex $record 1] ne $only} continue
      set slack [lindex $record 0]
      if {$slack eq "untimed" || $slack > $::bound} {
        if {$only ne ""} continue
        fail "flow.txt reads $endpoint at $corner beyond the bound, which sign-off does not list"
      }
      set class [expr {$label eq "" ? [class_of $record] : $label}]
      dict lappend stats "$class $corner flow_only" [list $slack $endpoint]
    }
  }
}

# SI pins are also set against shift alone, the mode that loads them
set stats {}
join_views $signoff
join_views $shift scan_in scan_in_against_shift

# Report
proc figure {value} {
  if {$value eq ""} { return - }
  return [format %.2f $value]
}

set report [open $::env(CORRELATION_REPORT) w]
puts $report "Hold correlation of $input (parasitics $parasitics), written by scripts/hold_correlation.tcl (make hold-correlation)"
puts $report ""
puts $report "The flow view is one session with SS, TT and FF loaded and the functional constraints with scan_en free,"
puts $report "as the ECO stage times the routed database. The sign-off view is one session per mode and corner, as"
puts $report "flow/hold_check.tcl and sign-off time it, and an endpoint's sign-off slack is the lowest over [join $modes {, }]."
puts $report "Each session lists every endpoint whose worst hold slack is at most $bound ps (find_timing_paths -slack_max $bound),"
puts $report "and the flow view reads the endpoints that sign-off lists and it does not without that bound. Optimism is"
puts $report "flow slack less sign-off slack, so a positive figure is an endpoint that the flow reads better than sign-off."
puts $report "An endpoint whose worst sign-off path starts at an input port counts as an input port, whatever pin it ends"
puts $report "at. SI pins are also set against the shift sessions alone (scan in against shift), and in those rows"
puts $report "sign-off means shift."
puts $report ""
puts $report "Worst hold slack of each session and the endpoints that it lists (ps)"
puts $report [format "%-10s %18s %18s %18s" session {*}$corners]
set row [list flow]
foreach corner $corners {
  set slacks {}
  if {[dict exists $flow $corner]} {
    foreach record [dict values [dict get $flow $corner]] {
      set slack [lindex $record 0]
      if {$slack ne "untimed" && $slack <= $bound} { lappend slacks $slack }
    }
  }
  lappend row [format "%8s %9d" [figure [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]] [llength $slacks]]
}
puts $report [format "%-10s %18s %18s %18s" {*}$row]
foreach mode $modes {
  set row [list $mode]
  foreach corner $corners {
    lappend row [format "%8s %9d" [figure [expr {[dict exists $worst $mode $corner] ? [dict get $worst $mode $corner] : ""}]] \
                   [dict get $listed $mode $corner]]
  }
  puts $report [format "%-10s %18s %18s %18s" {*}$row]
}

set order {input_port scan_in scan_in_against_shift flop_d sram logic lockup clock_gate scan_enable output_port}
set classes {}
foreach key [dict keys $stats] {
  lappend classes [lindex $key 0]
}
set classes [lsort -unique $classes]
foreach class $classes {
  if {$class ni $order} { lappend order $class }
}
set present {}
foreach class $order {
  if {$class in $classes} { lappend present $class }
}
set order $present
proc label {class} { return [string map {_ " "} $class] }

proc entries {key} {
  if {![dict exists $::stats $key]} { return {} }
  return [dict get $::stats $key]
}

puts $report ""
puts $report "Optimism by endpoint class and corner (ps)"
puts $report "Compared endpoints are under the bound in both views. Flow only: under the bound in the flow and above it or"
puts $report "untimed in every sign-off session. Flow above: under the bound in sign-off and above it in the flow (max there is"
puts $report "their largest optimism). Untimed: under the bound in sign-off, and no hold check reaches them in the flow."
puts $report [format "%-22s %-6s %8s %8s %8s %8s  %9s %10s %9s %8s" class corner compared mean max ">0.5 ps" "flow only" "flow above" "max there" untimed]
set largest {}
foreach class $order {
  foreach corner $corners {
    set compared [entries "$class $corner compared"]
    set above [entries "$class $corner above"]
    set untimed [entries "$class $corner untimed"]
    set flow_only [entries "$class $corner flow_only"]
    if {![llength $compared] && ![llength $above] && ![llength $untimed] && ![llength $flow_only]} continue
    set mean -
    set max -
    set optimistic 0
    if {[llength $compared]} {
      set values [lmap row $compared { lindex $row 0 }]
      set mean [format %.2f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
      set max [format %.2f [tcl::mathfunc::max {*}$values]]
      foreach value $values {
        if {$value > $threshold} { incr optimistic }
      }
    }
    set max_above [figure [expr {[llength $above] ? [tcl::mathfunc::max {*}[lmap row $above { lindex $row 0 }]] : ""}]]
    puts $report [format "%-22s %-6s %8d %8s %8s %8d  %9d %10d %9s %8d" [label $class] $corner [llength $compared] $mean $max \
                    $optimistic [llength $flow_only] [llength $above] $max_above [llength $untimed]]
    foreach row [concat $compared $above] {
      if {![dict exists $largest $class] || [lindex $row 0] > [lindex [dict get $largest $class] 0]} {
        dict set largest $class [list {*}$row $corner]
      }
    }
  }
}

puts $report ""
puts $report "Largest optimism of each class (compared and flow above)"
foreach class $order {
  if {![dict exists $largest $class]} continue
  lassign [dict get $largest $class] optimism endpoint mode flow_slack slack clock corner
  puts $report [format "%-22s %+7.2f  %s at %s: flow %.2f, sign-off %.2f in %s" [label $class] $optimism $endpoint $corner \
                  $flow_slack $slack $mode]
}

# The port budgets count from one reference register for each clock, so ports are split by clock
puts $report ""
puts $report "Ports by launch clock (compared and flow above, ps)"
puts $report [format "%-22s %-6s %-6s %8s %8s %8s %8s" class corner clock endpoints mean max min]
foreach class {input_port output_port} {
  foreach corner $corners {
    set groups {}
    foreach row [concat [entries "$class $corner compared"] [entries "$class $corner above"]] {
      dict lappend groups [lindex $row 5] [lindex $row 0]
    }
    foreach clock [lsort [dict keys $groups]] {
      set values [dict get $groups $clock]
      puts $report [format "%-22s %-6s %-6s %8d %8.2f %8.2f %8.2f" [label $class] $corner $clock [llength $values] \
                      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] \
                      [tcl::mathfunc::min {*}$values]]
    }
  }
}

puts $report ""
puts $report "Mode that sets sign-off's slack (compared, flow above and untimed, every corner; of equal slacks the first mode counts)"
foreach class $order {
  set counts {}
  foreach corner $corners {
    foreach kind {compared above untimed} {
      foreach row [entries "$class $corner $kind"] {
        dict incr counts [lindex $row 2]
      }
    }
  }
  if {![dict size $counts]} continue
  set words {}
  foreach mode $modes {
    if {[dict exists $counts $mode]} { lappend words "$mode [dict get $counts $mode]" }
  }
  puts $report [format "%-22s %s" [label $class] [join $words ", "]]
}

puts $report ""
puts $report "Untimed in the flow view (lowest sign-off slack of each class)"
set any 0
foreach class $order {
  set rows {}
  foreach corner $corners {
    foreach row [entries "$class $corner untimed"] {
      lappend rows [list {*}$row $corner]
    }
  }
  if {![llength $rows]} continue
  set any 1
  lassign [lindex [lsort -real -index 0 $rows] 0] slack endpoint mode corner
  puts $report [format "%-22s %6d  lowest %.2f at %s in %s, %s" [label $class] [llength $rows] $slack $corner $mode $endpoint]
}
if {!$any} { puts $report "none" }

set margins {}
foreach class $order {
  if {$class eq "scan_in_against_shift"} continue
  set optimism 0.0
  if {[dict exists $largest $class]} { set optimism [expr {max(0.0, [lindex [dict get $largest $class] 0])}] }
  lappend margins [format "%s %.1f" [label $class] [expr {$goal + $optimism + $room}]]
}
puts $report ""
puts $report "Margin each class needs: goal $goal ps + largest optimism of compared and flow above over the corners (at least 0)"
puts $report "+ $room ps of room (ps)"
puts $report [join $margins ", "]
close $report
puts "hold correlation: report in $::env(CORRELATION_REPORT)"
