# Hold repair in scan shift mode, at SS and FF, on the clock trees
#
# In shift mode the tester drives clk, hclk and tck from one source, so the paths between the domains have hold checks
# that the functional constraints drop (there the clocks are asynchronous and the crossings bounded). In shift those are
# the scan hops between domains: the shift constraints disable the D checks of the scan flops, which load SI alone with
# scan_en at 1. Release 1.0 had no such disable, and this stage put 745 buffers ahead of 44 bridge and status D pins.
#
# The stage runs with scan_en left free. Held at 1, the kit's ICG Liberty loses its unconditioned CLK to GCLK rise arc
# here (OpenSTA disables it once the conditional arc, ENA + !ENA SE, is known true), so every flop behind a clock gate
# loses its clock and its checks. Sign-off reads the ICG without those conditions. The functional repair before and after
# this stage sees the crossings bounded by set_max_delay, with ample room.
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

# repair_timing can stop short of the margin (in release 1.0 it stopped at -215 ps on a
# bridge register's D pin). What it leaves, a buffer at a time ahead of each endpoint that
# still misses, until every one has its margin.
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
