# Faults planted for the ECO's own scripts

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
