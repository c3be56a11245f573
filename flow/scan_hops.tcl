# Hold slack of every scan hop on the built trees, at SS and FF, before any repair
set stage_input 7_tree
set stage_constraints 1
set ::clock_tree_built 1
source flow/load_corners.tcl
estimate_parasitics -placement

set out [open $::env(FLOW_BUILD)/scan_hops.tsv w]
set scan_inputs [get_pins -hierarchical */SI]
foreach corner {ss ff} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -to $scan_inputs \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    puts $out [format "%s\t%s\t%s\t%.2f" $corner $start [get_full_name [$path pin]] [expr {1e12 * [$path slack]}]]
  }
}
close $out
