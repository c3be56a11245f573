# Hold endpoints under the target in one mode at one corner, timed as sign-off times them
#
# Sign-off loads one corner a session, and the port budgets' reference register is the one
# nearest the clock's mean arrival at that corner. With SS, TT and FF loaded together, as in
# the ECO stage, the register nearest the mean over all three clocked the input ports' hold
# paths 8 ps later at FF than sign-off's, so those paths came out 8 ps better in the flow.
# HOLD_INPUT and HOLD_SPEF name the database and its extraction, HOLD_MODE and HOLD_CORNER the
# session, HOLD_LIST the file of endpoints it writes.
set corner $::env(HOLD_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message STA 1212
suppress_message STA 1010
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/$::env(HOLD_INPUT).odb
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(HOLD_MODE).sdc

# A path found earlier is gone once find_timing_paths runs again, so each slack is read at once
set slacks {}
foreach side {min max} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if {![llength $paths]} { error "no $side path in $::env(HOLD_MODE) at $corner" }
  lappend slacks [tcl::mathfunc::min {*}[lmap path $paths { expr {1e12 * [$path slack]} }]]
}
puts [format "hold check %s %s: hold %.2f ps, setup %.2f ps" $::env(HOLD_MODE) $corner {*}$slacks]
set list [open $::env(HOLD_LIST) w]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $::env(HOLD_ECO_TARGET_PS)] {
  puts $list [format "%s %.2f" [get_full_name [get_property $path endpoint]] [expr {1e12 * [$path slack]}]]
}
close $list
