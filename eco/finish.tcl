# Release 1.2 database, DEF and netlist from the spliced DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_BUILD)/13_eco.def

write_db $::env(ECO_BUILD)/final.odb
write_def $::env(ECO_BUILD)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(ECO_BUILD)/final.v
