# Faults planted for the project's own scripts on the release 1.2 database and netlist: those
# of release 1.1, with the four-state check expecting release 1.2's identifiers, and the ECO's
# own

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
command = "env XPROP_PARAMETERS=\"-Pxprop_tb.IDCODE=32'h2C2A0001 -Pxprop_tb.ID_VALUE=32'h0C2A0101\" scripts/xprop_sim.sh $flow/final.v build/netsim/xprop"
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

# mask-change report: one standard cell moved by a site in the release 1.2 GDS
[[fault]]
name = "masks_moved_cell"
build = "python3 tests/faults/gds_moved_cell.py $flow/final.gds $flow/final.gds"
command = "klayout -zz -rd base=$base/final.gds -rd new=$flow/final.gds -rd report=$flow/reports/masks_fault.txt -r scripts/mask_diff.py"
says = "FAIL"
needs = ["$flow/final.gds", "$base/final.gds"]

# spare-cell check: a used spare left off the used list reads as a changed unused spare
[[fault]]
name = "spares_used_unlisted"
build = "sed -i 1d $flow/spares_used.txt"
command = "env SPARE_START=$base/final.odb SPARE_FINAL=$flow/final.odb SPARE_USED=$flow/spares_used.txt openroad -no_init -exit scripts/spare_frozen.tcl"
says = "SPARES FROZEN FAIL"
needs = ["$flow/final.odb", "$base/final.odb", "$flow/spares_used.txt"]
