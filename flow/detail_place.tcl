# Detailed placement and the placed figures
set stage_input 5_stitch
set stage_constraints 1
source flow/load.tcl

set_dont_use $::env(DONT_USE_CELLS)

# A buffer at every switching port, after stitching, so that the scan ports get theirs
# on the stitched nets. Clocks and the pins under case analysis get none. The repair
# steps after this one must not remove them, so they are kept from being touched.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set port_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
puts "port buffers: $port_buffers"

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
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose

write_db $::env(FLOW_BUILD)/6_dplace.odb
write_def $::env(FLOW_BUILD)/6_dplace.def
source flow/place_report.tcl
