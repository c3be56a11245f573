# Global route, then repair on its parasitics at SS and FF
set stage_input 7_scan_en
set stage_constraints 1
set ::clock_tree_built 1
set scan_enable_tree_built 1
source flow/load_corners.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_report_file $reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
set report_stage 8_groute_first
source flow/route_report.tcl

# Slew and capacitance stay in LVT and RVT, as in placement
set_dont_use *_ASAP7_75t_SL
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(SETUP_TNS_PERCENT) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_timing.rpt
check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so this is a record, not a repair
check_antennas -report_file $reports/8_antennas.txt

estimate_parasitics -global_routing
set report_stage 8_groute
source flow/route_report.tcl
write_db $::env(FLOW_BUILD)/8_groute.odb
