# Clock arrivals at the registers and the scan hops' hold paths, on the built trees
set stage_input 7_tree
set stage_constraints 1
set ::clock_tree_built 1
source flow/load_corners.tcl
estimate_parasitics -placement
set out [open $::env(FLOW_BUILD)/scan_arrivals.tsv w]

# Register clock pins of clk
lassign [::clock_arrival::measure clk] name pins means
dict for {pin corners} $pins {
  if {![dict exists $corners ss] || ![dict exists $corners ff]} continue
  puts $out [format "arrival\t%s\t%.2f\t%.2f" [[[sta::sta_to_db_pin $pin] getInst] getName] \
    [expr {1e12 * [dict get $corners ss]}] [expr {1e12 * [dict get $corners ff]}]]
}

# Hold slack of the paths into the scan inputs
set scan_inputs [get_pins -hierarchical */SI]
foreach corner {ss ff} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -to $scan_inputs \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property [get_property $path startpoint] full_name]
    puts $out [format "hop\t%s\t%s\t%s\t%.2f" $corner $start [get_full_name [$path pin]] [expr {1e12 * [$path slack]}]]
  }
}
close $out
