# Hold repair in scan shift mode, at SS and FF, on the clock trees
#
# In shift mode the tester drives clk, hclk and tck from one source, so the paths
# between the domains have hold checks that the functional constraints drop (there the
# clocks are asynchronous and the crossings bounded). Sign-off keeps the hold checks of
# the scan flops' D pins in shift mode, so the bridge and status paths from hclk and tck
# into the core need delay against the core tree's later arrival. This stage repairs them
# with the shift constraints and scan_en left free: held at 1, OpenSTA here drops the D
# pins' checks by their conditions, and the first version of this stage repaired the
# scan paths only, while sign-off still found 43 D pins up to 248 ps short. The functional
# repair before and after it sees those paths bounded by set_max_delay, with ample room.
set stage_input 7_cts
set ::clock_tree_built 1
source flow/load_corners.tcl
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
# Hold within each clock is the functional repair's, at its own margin. Here only the
# paths between clocks are repaired (flow-only constraints, not sign-off's): with every
# path at this margin, the first try added 12,216 buffers to 9,455 endpoints.
foreach clock {clk hclk tck} {
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
}
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

foreach corner {ss ff} {
  puts [format "shift hold before repair, %s: %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene [get_scenes $corner] min]}]]
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose

# repair_timing stopped at -215 ps on one such path, a flop's output through one
# inverter into a bridge register's D pin. What it leaves, a buffer at a time ahead of
# each endpoint that still misses, until every one has its margin.
set added 0
for {set pass 1} {$pass <= $::env(SHIFT_HOLD_PASSES)} {incr pass} {
  set ends {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $::env(SHIFT_HOLD_MARGIN_PS)] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  if {![dict size $ends]} break
  dict for {pin _} $ends {
    insert_buffer -buffer_cell $::env(SHIFT_HOLD_BUFFER) -load_pins [get_pins $pin]
    incr added
  }
  estimate_parasitics -placement
  puts "shift hold pass $pass: a buffer ahead of [dict size $ends] endpoints"
}
puts "shift hold: $added buffers ahead of endpoints"
detailed_placement
check_placement -verbose

set summary [open $reports/7_shift.txt w]
foreach corner {ss ff} {
  foreach {check side} {setup max hold min} {
    puts $summary [format "%-22s %9.1f" shift_${check}_wns_${corner}_ps [expr {1e12 * [sta::worst_slack_scene [get_scenes $corner] $side]}]]
  }
}
close $summary
write_db $::env(FLOW_BUILD)/7_shift.odb
