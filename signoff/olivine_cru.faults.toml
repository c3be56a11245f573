# Faults planted for the project's own scripts on the final database and netlist. The fault
# scripts damage the copy's build folder or its committed power file, and the command is the
# script as it runs on a clean build.

# scan shift simulation: a chain hop cut
[[fault]]
name = "shift_open_hop"
build = "python3 tests/faults/shift_open_hop.py $flow"
command = "make -s shift-sim-netlist FLOW_BUILD=$flow"
says = "15 of 16 chains pass"
needs = ["$flow/final.v", "$flow/scan_chains.json"]

# four-state reset check: the release port's valid flop never takes its reset value
[[fault]]
name = "xprop_open_valid"
build = "python3 tests/faults/xprop_open_valid.py $flow"
command = "scripts/xprop_sim.sh $flow/final.v build/netsim/xprop"
says = "release_valid x"
needs = ["$flow/final.v"]

# MBIST: the compare of the macro with the planted stuck bit disabled
[[fault]]
name = "mbist_no_compare"
build = "python3 tests/faults/mbist_no_compare.py $flow"
command = "scripts/mbist_sim.sh $flow/final.v build/netsim/mbist"
says = "MBIST SIM FAIL: stuck"
needs = ["$flow/final.v"]

# floorplan targets: a rate bank out of its column
[[fault]]
name = "targets_moved_bank"
build = "python3 tests/faults/move_rate_bank.py $flow/final.odb"
command = "python3 scripts/check_targets.py --odb $flow/final.odb"
says = "FAIL macros/columns"
needs = ["$flow/final.odb", "$flow/3_scan.odb"]

# supply feed points: the committed file no longer matches the routed grid
[[fault]]
name = "power_feed_point"
build = "python3 tests/faults/power_feed_point.py signoff/olivine_cru.power.toml"
command = "env POWER_ODB=$flow/final.odb POWER_TOML=$flow/power.toml POWER_COMMITTED=signoff/olivine_cru.power.toml openroad -no_init -exit scripts/power_sources.tcl"
says = "differs from the feed points of this build"
needs = ["$flow/final.odb"]

# mask-change report: one standard cell moved by a site in the final GDS, against the hand-off
# copy of the same GDS, which make views writes byte for byte and the fault leaves alone
[[fault]]
name = "masks_moved_cell"
build = "python3 tests/faults/gds_moved_cell.py $flow/final.gds $flow/final.gds"
command = "klayout -zz -rd base=$flow/views/olivine_cru.gds -rd new=$flow/final.gds -rd report=$flow/reports/masks_fault.txt -r scripts/mask_diff.py"
says = "differs in"
needs = ["$flow/final.gds", "$flow/views/olivine_cru.gds"]

# spare-cell check: an unused spare's input taken from its tie net onto a live net, with no
# list of used spares
[[fault]]
name = "spares_input_live"
build = "python3 tests/faults/spare_input_live.py $flow/final.odb $flow/final.odb"
command = "env SPARE_START=$flow/4_spares.odb SPARE_FINAL=$flow/final.odb openroad -no_init -exit scripts/spare_frozen.tcl"
says = "SPARES FROZEN FAIL"
needs = ["$flow/final.odb", "$flow/4_spares.odb"]

# scan_en tree: a buffer put inside the tree after the tree stage
[[fault]]
name = "scan_enable_extra_buffer"
build = "python3 tests/faults/scan_enable_extra_buffer.py $flow/final.odb $flow/final.odb"
command = "env TREE_ODB=$flow/final.odb TREE_LIST=$flow/scan_enable_tree.txt TREE_OUT=$flow/reports/test_pin_trees_fault.txt make -s flow-script SCRIPT=scripts/test_pin_trees.tcl FLOW_BUILD=$flow"
says = "TEST PIN TREES FAIL"
needs = ["$flow/final.odb", "$flow/scan_enable_tree.txt"]
