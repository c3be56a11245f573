# Detailed route of an ECO round's repaired database, in a session of its own
set stage_input 10_eco_repair_$::env(ECO_ROUND)
source flow/load_corners.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

detailed_route -output_drc $reports/10_eco_drc_$::env(ECO_ROUND).rpt -drc_report_iter_step 10 \
  -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $reports/10_eco_antennas_$::env(ECO_ROUND).txt

write_db $::env(FLOW_BUILD)/10_eco_route_$::env(ECO_ROUND).odb
