# Clock trees for clk, hclk and tck
set stage_input 6_dplace
set stage_constraints 1
source flow/load_corners.tcl

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead
# of their registers. Take their clock pins off the net now and hang each on the
# nearest register leaf after the tree is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  lappend macro_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}

# Tree. No tree buffer can stand on the macro columns, so a leaf cluster that spans a
# column is driven from one side across it: in run route_lanes2d such a leaf net of the
# pacer's write gate ran 43 um over the flow table and reached 57.5 ps of slew at TT.
# Clusters are kept narrower than the columns' channels.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -obstruction_aware \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER_LIST) {*}$::env(CTS_OPTIONS)

# The leaves of a clock's tree: the nets of its buffers that drive flops and no
# further buffer. (A net that drives both, high in the tree, is no place for a macro:
# the first routed run hung one on a level-3 net 137 um long, at 172 ps of slew.)
proc clock_leaves {net} {
  set leaves {}
  set flops 0
  set buffers 0
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set master [[$term getInst] getMaster]
    set output [[$term getInst] getFirstOutput]
    if {[string match BUF* [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[clock_leaves [$output getNet]]
      incr buffers
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
      incr flops
    }
  }
  if {$flops && !$buffers} {
    lappend leaves $net
  }
  return $leaves
}

# Each macro clock pin gets a tree buffer of its own beside the pin, driven from the
# net that drives the nearest register leaf's buffer: it then sits at the depth of that
# leaf's flops, and the leaf keeps its own load. (Hung on the leaf itself, the run
# route_lanes2b put bank 0's pin 22.8 um from the leaf driver, and that net's far end
# reached 68.9 ps of slew at TT, over the 60 ps limit.)
set macro_buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set macro_index 0
foreach {pin root} $macro_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf [clock_leaves [$block findNet $root]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $leaf
      set nearest $distance
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_index]
  set net [odb::dbNet_create $block clknet_macro_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "macro clock %s on a buffer of its own, fed from %s (beside leaf %s, %.1f um from the pin)" \
    [[$pin getInst] getName] [$parent getName] [$best getName] \
    [expr {double($nearest) / [$block getDbUnitsPerMicron]}]]
  incr macro_index
}

# The tree builder leaves a few flops on nets that also feed buffers further down, at
# the end of a long branch. Each such flop gets a clock buffer of its own beside it.
proc lone_sinks {net} {
  set sinks {}
  set buffers 0
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    set output [$inst getFirstOutput]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[lone_sinks [$output getNet]]
      incr buffers
    } elseif {[string match ICG* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[lone_sinks [$output getNet]]
    } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      lappend flops_here $term
    }
  }
  if {$buffers && [info exists flops_here]} {
    lappend sinks {*}$flops_here
  }
  return $sinks
}
set lone 0
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
foreach clock {clk hclk tck} {
  foreach term [lone_sinks [$block findNet $clock]] {
    lassign [$term getAvgXY] found x y
    set net [$term getNet]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_lone_$lone]
    set leaf [odb::dbNet_create $block clknet_lone_$lone]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $term disconnect
    $term connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock buffer of its own for [[$term getInst] getName] on [$net getName]"
    incr lone
  }
}
global_connect
detailed_placement

# Gated subtrees. The tree builder times each gate's subtree on its own, so a small gate's
# registers come out up to 45 ps at FF ahead of the ungated ones, and every path from a late
# register into an early one needs hold delay. Each gated net whose registers arrive on average
# more than half a delay cell ahead of the ungated registers gets one more delay cell between
# its gate and its tree, in rounds, on the FF arrivals.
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
set delay_master [[ord::get_db] findMaster $::env(CTS_GATE_DELAY_CELL)]
set delay_ps $::env(CTS_GATE_DELAY_PS)
set delay_count 0
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
for {set round 1} {$round <= $::env(CTS_GATE_DELAY_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set groups [dict create]
  dict for {pin corners} $pins {
    dict lappend groups [gate_above [sta::sta_to_db_pin $pin]] [expr {1e12 * [dict get $corners ff]}]
  }
  set ungated [dict get $groups ungated]
  set target [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
  set added 0
  dict for {gate times} $groups {
    if {$gate eq "ungated"} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$target - $mean < 0.5 * $delay_ps} continue
    set icg [$block findInst $gate]
    set gated [[$icg findITerm GCLK] getNet]
    set net [odb::dbNet_create $block clknet_gate_delay_$delay_count]
    $net setSigType CLOCK
    foreach term [$gated getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $net
      }
    }
    set cell [odb::dbInst_create $block $delay_master clkbuf_gate_delay_$delay_count]
    [$cell findITerm A] connect $gated
    [$cell findITerm Y] connect $net
    lassign [$icg getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr delay_count
    incr added
  }
  puts [format "gate delay round %d: ungated registers at %.1f ps at FF, %d delay cells added" $round $target $added]
  if {!$added} break
  global_connect
  detailed_placement
}

write_db $::env(FLOW_BUILD)/7_tree.odb
