# Hand-off views of one corner: SPEF, the timing model as written and the block's own port
# figures it is corrected with, and, at SS, the abstract LEF. One corner a session, because
# with both loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set work $::env(VIEWS_WORK)
set top $::env(TOP)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message STA 1212
suppress_message STA 1010
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/final.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# The model's SDC has no driving cell, which write_timing_model would count into every arc
set ::clock_tree_built 1
read_sdc $work/model_sdc/func.sdc
write_timing_model -library_name ${top}_$corner -cell_name $top $work/${top}_${corner}_written.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

# The block's own figures with its derates, which write_timing_model sets aside
source [file dirname [info script]]/views_ports.tcl
write_port_figures $work/ports_block_$corner.tsv $::env(VIEW_DRIVER) 1
