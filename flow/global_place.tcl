# Global placement, timing-driven against the functional constraints, and repair
set stage_input 4_spares
set stage_constraints 1
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Repair of slew, capacitance and fanout stays in LVT and RVT, so that SLVT is left
# for the setup paths that need it
estimate_parasitics -placement
set_dont_use *_ASAP7_75t_SL
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 100

report_wns
report_tns
write_db $::env(FLOW_BUILD)/5_gplace.odb
