# Setup and hold repair at SS and FF on the built trees, with the scan lockups in
# Port budgets follow the built trees. Hold repair is timed with the scan enable free, so
# the chains' hops are repaired too.
set stage_input 7_lockups
set stage_constraints 1
set ::clock_tree_built 1
source flow/load_corners.tcl
estimate_parasitics -placement
set report_stage 7_cts_tree
source flow/route_report.tcl

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(SETUP_TNS_PERCENT) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report_stage 7_cts
source flow/route_report.tcl
write_db $::env(FLOW_BUILD)/7_cts.odb
