# Setup paths into and out of the lane multipliers' carry-save registers at SS
#
# PATH_ODB is the database, PATH_SPEF its SS parasitics (sign-off's), PATH_OUT the report.
# Stage 1 runs from the multiply-stage registers and the rate banks through the operand
# select, the partial products and the reduction into sum_q and carry_q; stage 2 from those
# registers through the final add and the floor clamp to the rate banks' write data.
suppress_message STA 1212
suppress_message STA 1010
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(PATH_ODB)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set out [open $::env(PATH_OUT) w]
puts $out "scripts/multiplier_paths.tcl on [file tail $::env(PATH_ODB)] with [file tail $::env(PATH_SPEF)] at SS, constraints/func.sdc"

# Worst path into and out of each register group
close $out
foreach lane {0 1} {
  foreach unit {u_rate_multiplier u_inverse_multiplier} {
    foreach register {sum_q carry_q} {
      set pins "gen_lane\[$lane\].u_lane.$unit.$register*"
      report_checks -path_delay max -to [get_pins -hierarchical $pins/D] -format summary -digits 1 >> $::env(PATH_OUT)
      report_checks -path_delay max -from [get_pins -hierarchical $pins/CLK] -format summary -digits 1 >> $::env(PATH_OUT)
    }
  }
}

# The worst path of each stage, with both clock paths
set stage_one [get_pins -hierarchical *u_rate_multiplier.*_q*/D]
lappend stage_one {*}[get_pins -hierarchical *u_inverse_multiplier.*_q*/D]
set stage_two [get_pins -hierarchical *u_rate_multiplier.*_q*/CLK]
lappend stage_two {*}[get_pins -hierarchical *u_inverse_multiplier.*_q*/CLK]
report_checks -path_delay max -to $stage_one -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(PATH_OUT)
report_checks -path_delay max -from $stage_two -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(PATH_OUT)
