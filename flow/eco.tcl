# Timing ECO on the routed database, with extracted parasitics at SS and FF: the check
# and repair half of a round (flow/eco_route.tcl routes it, in a session of its own).
#
# A round extracts the routed database and, if anything misses, repairs slew and
# capacitance, then setup and hold on those parasitics, legalizes only the new and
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
source flow/load_corners.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set spef $::env(FLOW_BUILD)/10_eco_$round.spef

# One extraction serves both corners, because the kit has one set of rules. Read it
# into each corner: read once, the fast corner's hold came out a few ps off.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
set report_stage 10_eco_check_$round
source flow/route_report.tcl

# Timing misses at either corner, or slew and capacitance over Liberty's limits. (On the
# first trial of this stage, rerouting took a config decode net from 312 to 341 ps of
# slew against the 320 ps limit.)
proc violated {} {
  foreach corner {ss ff} {
    foreach side {max min} {
      if {[sta::worst_slack_scene [get_scenes $corner] $side] < 0} {
        return 1
      }
    }
  }
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

if {![violated]} {
  puts "ECO round $round: no timing, slew or capacitance violation on $stage_input, nothing to repair"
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

global_route -start_incremental
set_dont_use *_ASAP7_75t_SL
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(SETUP_TNS_PERCENT) \
  -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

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
