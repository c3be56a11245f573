# Hold repair in scan shift mode, at SS and FF, on the clock trees
#
# In shift mode the tester drives clk, hclk and tck from one source, so the paths
# between the domains have hold checks that the functional constraints drop (there the
# clocks are asynchronous and the crossings bounded). Scan flops take their D pins' hold
# checks with them, so the bridge and status paths from hclk and tck into the core need
# delay against the core tree's later arrival. This stage repairs them with the shift
# constraints alone; the functional repair before and after it sees those paths bounded
# by set_max_delay, with ample room for the buffers.
set stage_input 7_cts
set ::clock_tree_built 1
source flow/load_corners.tcl
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

foreach corner {ss ff} {
  puts [format "shift hold before repair, %s: %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene [get_scenes $corner] min]}]]
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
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
