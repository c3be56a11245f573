# Libraries at SS and FF, a stage's database and its timing setup

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# The macros have one Liberty view, read into every corner. The ECO stage adds TT, where
# sign-off checks hold too.
suppress_message STA 1212
if {[info exists typical_corner]} {
  define_corners ss tt ff
  foreach lib $::env(TT_LIBS) {
    read_liberty -corner tt $lib
  }
} else {
  define_corners ss ff
}
foreach lib $::env(SS_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(FLOW_BUILD)/$stage_input.odb

# Wire parasitics from the kit's correlation, with the top power layers added. Clock
# wires are estimated on M5 rather than the kit's average of 51 ohm/um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Functional constraints with the scan enable left free, as in placement. Once the
# trees are built, ::clock_tree_built makes the port budgets follow the mean arrival.
if {[info exists stage_constraints]} {
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]

  # Capture times scan_en with a minimum input delay of 0 against the core clock. Set here
  # too, so that hold repair covers its tree to the SE pins and the clock gates' test enables.
  set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports scan_en]

  # Once the scan_en tree is built, its hold is set by the tree stage's delay line, so the
  # repairs after it leave the tree alone (flow only; sign-off times this hold in capture)
  if {[info exists scan_enable_tree_built]} {
    set_false_path -hold -from [get_ports scan_en]
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
