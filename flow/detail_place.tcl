# Detailed placement and the placed figures
set stage_input 5_stitch
set stage_constraints 1
source flow/load.tcl

set_dont_use $::env(DONT_USE_CELLS)

# A buffer at every switching port, after stitching, so that the scan ports get theirs
# on the stitched nets. Clocks get none. buffer_ports skips inputs under case analysis,
# and test_mode switches in capture, where it is timed, so its case is lifted first. Every timing
# repair from here on runs with -skip_buffer_removal, so that none of them is taken out.
# (Marked dont_touch instead, they stopped repair_design: RSZ-3006 when it wanted to
# buffer the net ahead of an output port's buffer.)
set block [ord::get_db_block]
set before [llength [$block getInsts]]
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
puts "port buffers: [expr {[llength [$block getInsts]] - $before}]"

detailed_placement
optimize_mirroring

# Legalization costs the tightest paths a few picoseconds and leaves a few slews just
# over the limit. Win them back, setup with a 10 ps margin, which the second
# legalization then leaves intact.
estimate_parasitics -placement
set_dont_use *_ASAP7_75t_SL
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose

write_db $::env(FLOW_BUILD)/6_dplace.odb
write_def $::env(FLOW_BUILD)/6_dplace.def
source flow/place_report.tcl
