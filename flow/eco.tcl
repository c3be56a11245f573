# Timing ECO on the routed database, with extracted parasitics at SS and FF: the check
# and repair half of a round (flow/eco_route.tcl routes it, in a session of its own).
#
# A round extracts the routed database and, if any slack is under its target, repairs slew
# and capacitance, then setup and hold on those parasitics, legalizes only the new and
# resized cells, and leaves the database for routing. The routed database keeps the
# guides of every net, and the detailed router takes up every net that has guides: left
# in place, the old wires collide with the new ones (the first version of this stage met
# about 700,000 markers and a crash). So the round removes the signal and clock wires of
# every net and keeps the guides, new ones for the nets that the repair changed. The
# routing then runs in a fresh session, as the detailed-route stage does: routed in the
# same session as the extraction and repair, the router left out nearly all of its patch
# shapes (470 against 101,030), and sign-off's router check found 17,800 minimum-area
# misses on M2 where the router itself had reported none.
#
# ECO_INPUT names the database to check, ECO_ROUND the round. With nothing to repair the
# session writes 10_eco.clean; with ECO_CHECK_ONLY it only reports.
set stage_input $::env(ECO_INPUT)
set stage_constraints 1
set ::clock_tree_built 1
set scan_enable_tree_built 1
set typical_corner 1
source flow/load_corners.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set spef $::env(FLOW_BUILD)/10_eco_$round.spef

# One extraction serves every corner, because the kit has one set of rules. Read it
# into each corner: read once, the fast corner's hold came out a few ps off.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $spef
}
set report_stage 10_eco_check_$round
source flow/route_report.tcl

# Slack under its target at any corner, or slew and capacitance over Liberty's limits. The
# targets are the sign-off goals with a little room, since this extraction and sign-off's
# agreed within 0.1 ps in release 1.1. (Repaired only below zero, release 1.2 kept +3.6 ps
# of hold at FF on an SRAM address pin and +9.3 ps of setup on a lane multiplier path. On the
# first trial of this stage, rerouting took a config decode net from 312 to 341 ps of slew
# against the 320 ps limit.)
# Clock slew at TT, where sign-off limits it to 60 ps at every clock sink. The timer's slew
# checks here hold no clock limit, and repair_design leaves clock nets alone, so the round
# finds each clock net with a pin over ECO_CLOCK_SLEW_TARGET_PS at TT itself and gives a
# buffer that drives it the stronger ECO_CLOCK_UPSIZE_CELL of its own threshold voltage. (The
# release 2.1 trial reached 61.6 ps on a gated capture leaf of lane 0, driven by a BUFx6f.)
proc late_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_scene $corner]
  set slews [lmap rf {rise fall} { sta::time_ui_sta [$vertex slew_scenes_string $rf [list $scene] max 0 4] }]
  return [expr {1e12 * [tcl::mathfunc::max {*}$slews]}]
}
proc clock_slew_misses {} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      # Sinks only: the clock pins of registers, latches and macros, where sign-off limits
      # the slew. The inputs of tree buffers and clock gates are left out. (Counted there too in
      # build_2_1a, they took four level-2 tree buffers, whose nets run far to the macros' clock
      # buffers, to BUFx12f; the skew at SS was 77.4 ps against the trial's 64.9, and the hold
      # buffers 2,007 against 1,970.)
      if {[regexp {^(BUF|ICG|INV)} [[[$term getInst] getMaster] getName]]} continue
      set slew [late_slew [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] tt]
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst > $::env(ECO_CLOCK_SLEW_TARGET_PS)} {
      lappend misses [list [$net getName] [$driver getInst] $worst]
    }
  }
  return $misses
}

proc violated {} {
  set targets [dict create max $::env(ECO_SETUP_TARGET_PS) min $::env(ECO_HOLD_TARGET_PS)]
  set found 0
  foreach corner {ss tt ff} {
    foreach side {max min} {
      set slack [expr {1e12 * [sta::worst_slack_scene [get_scenes $corner] $side]}]
      puts [format "ECO check %s %s: %.1f ps (target %s)" $corner $side $slack [dict get $targets $side]]
      if {$slack < [dict get $targets $side]} {
        set found 1
      }
    }
  }
  foreach miss [clock_slew_misses] {
    lassign $miss net inst slew
    puts [format "ECO check clock slew at TT: %.1f ps on %s, driven by %s (%s), target %s" $slew $net \
      [$inst getName] [[$inst getMaster] getName] $::env(ECO_CLOCK_SLEW_TARGET_PS)]
    set found 1
  }
  return [expr {$found || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

if {![violated]} {
  puts "ECO round $round: every slack on $stage_input meets its target, with no slew or capacitance violation"
  set flag [open $::env(FLOW_BUILD)/10_eco.clean w]
  puts $flag $stage_input
  close $flag
  exit
}
if {[info exists ::env(ECO_CHECK_ONLY)]} {
  puts "ECO: $stage_input still misses after the last round"
  exit
}

# Every cell as it stands, to find the ones that the repair adds or resizes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The scan_en tree stays as its stage built it: the nets that its port buffer and its buffers
# drive are dont_touch during the repair. (Round 2 of the first release 2.1 build buffered one
# of them, wire15369, which its own margin of ECO_SLEW_MARGIN_PCT asked for, and the check of
# the tree, make test-pin-trees, then failed.)
set tree_nets {}
foreach line [split [string trim [read [open $::env(FLOW_BUILD)/scan_enable_tree.txt]]] \n] {
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "ECO: scan_en tree cell [lindex $line 0] not found"
  }
  set net [[$inst getFirstOutput] getNet]
  lappend tree_nets [get_nets [$net getName]]
}
set_dont_touch $tree_nets
puts "ECO round $round: [llength $tree_nets] nets of the scan_en tree held dont_touch in the repair"

global_route -start_incremental
set_dont_use *_ASAP7_75t_SL
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns $::env(ECO_TNS_PERCENT) \
  -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Clock nets over the slew target: their driving buffer is made stronger
foreach miss [clock_slew_misses] {
  lassign $miss net inst slew
  set master [$inst getMaster]
  if {![regexp {^BUF.*_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    puts "ECO round $round: clock net $net is driven by [$inst getName] ([$master getName]), not a buffer; left as it is"
    continue
  }
  set stronger [[ord::get_db] findMaster [string map [list _L _$vt] $::env(ECO_CLOCK_UPSIZE_CELL)]]
  if {$stronger eq "NULL" || [$stronger getName] eq [$master getName]} {
    puts "ECO round $round: clock net $net already has [$master getName]; left as it is"
    continue
  }
  $inst swapMaster $stronger
  puts [format "ECO round %d: clock net %s at %.1f ps at TT, %s from %s to %s" $round $net $slew \
    [$inst getName] [$master getName] [$stronger getName]]
}

unset_dont_touch $tree_nets

# Only new and resized cells move in legalization; the others are locked around it
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed [expr {[llength [$block getInsts]] - [llength $locked]}]
puts "ECO round $round: [llength $locked] cells locked, $changed new, resized or unplaced"
global_route -end_incremental -congestion_report_file $reports/10_eco_congestion_$round.rpt

# Remove every signal and clock wire; the routing session routes them again on the guides
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO round $round: wires of $destroyed nets removed"
write_db $::env(FLOW_BUILD)/10_eco_repair_$round.odb
