# Port figures at one corner, of a timing model under a wrapper or of the block itself
set corner $::env(READBACK_CORNER)
set side $::env(READBACK_SIDE)
set views $::env(VIEW_DIR)
set out $::env(READBACK_DIR)
set top $::env(TOP)

# Libraries of the corner. The wrapper reads them too, as the integrator's top does,
# because the constraints derate the SRAM cells by name.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
suppress_message STA 1212
suppress_message STA 1010
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}

# Design: a model (as written, or as handed over) under the wrapper, or the block
if {$side ne "block"} {
  read_lef $views/$top.lef
  if {[info exists ::env(READBACK_EARLY_LIBERTY)]} {
    read_liberty -max $::env(READBACK_LIBERTY)
    read_liberty -min $::env(READBACK_EARLY_LIBERTY)
  } else {
    read_liberty $::env(READBACK_LIBERTY)
  }
  read_verilog $out/${top}_wrapper.v
  link_design ${top}_wrapper
} else {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_db $::env(FLOW_BUILD)/final.odb
  read_spef $views/${top}_$corner.spef
}

# The functional constraints that the model was written from
set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)

source [file dirname [info script]]/views_ports.tcl
set figures $out/ports_${side}_$corner.tsv
write_port_figures $figures $::env(VIEW_DRIVER) [expr {$side eq "block" ? 1 : 4}]

# The model's delays without the derates, for the derate that the top applies to each arc
if {$side ne "block"} {
  unset_timing_derate
  write_figures [port_figures 4] nominal $figures
}
puts "readback: $side port figures at $corner in $figures"
