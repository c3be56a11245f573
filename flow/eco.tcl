# Timing ECO on the routed database, with extracted parasitics at SS and FF.
#
# A round extracts the routed database, repairs setup and hold on those parasitics,
# legalizes only the new and resized cells, and routes again. The routed database
# keeps the guides of every net, and the detailed router takes up every net that has
# guides: left in place, the old wires collide with the new ones (the first version of
# this stage met about 700,000 markers and a crash). So a round removes the signal and
# clock wires of every net, keeps the guides (new ones for the nets that the repair
# changed) and routes the whole block again. Slack after such a reroute moves by a few
# ps, which the repair margins cover; a second round takes what is left.
set stage_input 9_droute
set stage_constraints 1
set ::clock_tree_built 1
source flow/load_corners.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set spef $::env(FLOW_BUILD)/10_eco_routed.spef

# One extraction serves both corners, because the kit has one set of rules. Read it
# into each corner: read once, the fast corner's hold came out a few ps off.
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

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

extract_corners $spef
set report_stage 10_eco_routed
source flow/route_report.tcl

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {![violated]} {
    puts "ECO round $round: no timing, slew or capacitance violation on the routed database, nothing to repair"
    break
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

  # Remove every signal and clock wire and route again on the guides
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO round $round: wires of $destroyed nets removed"
  detailed_route -output_drc $reports/10_eco_drc_$round.rpt -drc_report_iter_step 10 \
    -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1

  extract_corners $spef
  set report_stage 10_eco_$round
  source flow/route_report.tcl
}

check_antennas -report_file $reports/10_eco_antennas.txt
set report_stage 10_eco
source flow/route_report.tcl
write_db $::env(FLOW_BUILD)/10_eco.odb
