# scan_en buffer tree, clustered on the placement, with its hold delay at the root
#
# Placement buffers scan_en like any other net, and repair_design strings buffers rather than building a tree: up to
# 53 levels and 2.4 ns at SS in release 1.2. This stage takes those buffers out and builds a tree from the port buffer
# to every SE and ICG test-enable pin by recursive bisection of the loads. Hold in capture needs scan_en to arrive after
# the clock at every load, so the delay for it sits in one delay line between the port buffer and the tree's root.
# Later stages time scan_en without a hold check, so that no repair puts a buffer inside the tree.
set stage_input 7_shift
set stage_constraints 1
set ::clock_tree_built 1
source flow/load_corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Port buffer
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap term [$port_net getITerms] { if {![$term isInputSignal]} continue; set term }]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  error "scan_en should drive exactly one port buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
set root_net [[$port_buffer findITerm Y] getNet]

# Old buffers out, loads kept
set loads {}
set buffers {}
set removed 0
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend pending [[$inst findITerm Y] getNet]
      lappend buffers $inst
    } elseif {[regexp {^INV} $master]} {
      error "scan_en tree holds an inverter, [$inst getName]"
    } else {
      lappend loads $term
    }
  }
}
foreach term $loads {
  $term disconnect
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "scan_en: $removed buffers removed, [llength $loads] loads"

# Macro keep-outs, so that no buffer is dropped onto a macro for the legalizer to carry away
set halo [expr {round($::env(MACRO_ROW_HALO_UM) * $dbu) + 2 * $dbu}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core [$block getCoreArea]

proc inside_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  expr {$x <= [$::core xMin] || $x >= [$::core xMax] || $y <= [$::core yMin] || $y >= [$::core yMax]}
}

# The nearest point clear of the keep-outs, searched outward in 1 um steps
proc clear_of_macros {x y} {
  set step [expr {$::dbu}]
  for {set ring 0} {$ring < 400} {incr ring} {
    set reach [expr {$ring * $step}]
    foreach {dx dy} [list 0 0 $reach 0 -$reach 0 0 $reach 0 -$reach $reach $reach -$reach $reach $reach -$reach -$reach -$reach] {
      if {![inside_keepout [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  error "no place clear of the macros near $x $y"
}

# Bisect along the longer side at the median until a group has at most max_count items
# within a half-perimeter of max_span. Items are {term x y}.
proc bisect {items max_count max_span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_count && $width + $height <= $max_span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [bisect [lrange $sorted $half end] $max_count $max_span]]
}

set count 0
proc tree_buffer {master_name items} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master scan_enable_buffer_$::count]
  set net [odb::dbNet_create $::block scan_enable_net_$::count]
  incr ::count
  [$inst findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign $item term x y
    $term connect $net
    incr sum_x $x
    incr sum_y $y
  }
  lassign [clear_of_macros [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::tree_insts $inst
  lappend ::tree_nets $net
  return [list [$inst findITerm A] $x $y]
}

# Levels from the loads up
set items [lmap term $loads { lassign [$term getAvgXY] found x y; list $term $x $y }]
set leaf_span [expr {round($::env(SCAN_ENABLE_LEAF_SPAN_UM) * $dbu)}]
set level 0
set levels {}
while {[llength $items] > $::env(SCAN_ENABLE_FANOUT)} {
  if {$level == 0} {
    set groups [bisect $items $::env(SCAN_ENABLE_LEAF_FANOUT) $leaf_span]
    set master $::env(SCAN_ENABLE_LEAF_BUFFER)
  } else {
    set groups [bisect $items $::env(SCAN_ENABLE_FANOUT) [expr {1 << 30}]]
    set master $::env(SCAN_ENABLE_BUFFER)
  }
  set items [lmap group $groups { tree_buffer $master $group }]
  lappend levels [llength $items]
  incr level
}
set root [tree_buffer $::env(SCAN_ENABLE_ROOT_BUFFER) $items]
[lindex $root 0] connect $root_net
lappend levels 1
puts "scan_en tree: [llength $levels] levels, buffers from the loads up: [join $levels {, }]"

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Hold delay at the root: delay cells between the port buffer and the root until scan_en meets its
# hold target at every load, at SS and FF
proc scan_enable_hold {} {
  set worst {}
  foreach corner {ss ff} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes $corner -group_path_count 1]
    if {![llength $paths]} { error "no hold path from scan_en at $corner" }
    lappend worst [expr {1e12 * [[lindex $paths 0] slack]}]
    puts [format "scan_en hold at %s: %.1f ps at %s" $corner [lindex $worst end] [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
  return [tcl::mathfunc::min {*}$worst]
}

set root_input [lindex $root 0]
set delay_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_DELAY_CELL)]
lassign [$port_buffer getLocation] port_x port_y
set delay_cells 0
set hold [scan_enable_hold]
puts [format "scan_en hold before the delay line: %.1f ps" $hold]
while {$hold < $::env(SCAN_ENABLE_HOLD_PS)} {
  if {$delay_cells == $::env(SCAN_ENABLE_DELAY_MAX)} {
    error [format "scan_en hold is %.1f ps after %d delay cells" $hold $delay_cells]
  }
  set net [$root_input getNet]
  set inst [odb::dbInst_create $block $delay_master scan_enable_delay_$delay_cells]
  set delayed [odb::dbNet_create $block scan_enable_delayed_$delay_cells]
  $root_input disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  $root_input connect $delayed
  $inst setLocation $port_x $port_y
  $inst setPlacementStatus PLACED
  lappend tree_insts $inst
  lappend tree_nets $delayed
  incr delay_cells
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set hold [scan_enable_hold]
  puts [format "scan_en hold with %d delay cells: %.1f ps" $delay_cells $hold]
}
check_placement -verbose

# The tree's cells, for the check that later stages leave it alone
set list [open $::env(FLOW_BUILD)/scan_enable_tree.txt w]
puts $list "[$port_buffer getName] port"
foreach inst $tree_insts {
  puts $list "[$inst getName] [[$inst getMaster] getName]"
}
close $list

set summary [open $reports/7_scan_en.txt w]
puts $summary [format "%-24s %d" buffers_removed $removed]
puts $summary [format "%-24s %d" loads [llength $loads]]
puts $summary [format "%-24s %s" tree_buffers_by_level [join [lreverse $levels] { }]]
puts $summary [format "%-24s %d" delay_cells $delay_cells]
puts $summary [format "%-24s %.1f" hold_ps $hold]
close $summary
puts [exec cat $reports/7_scan_en.txt]
write_db $::env(FLOW_BUILD)/7_scan_en.odb
