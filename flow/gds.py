# GDS of the final DEF, streamed by KLayout with the platform's layer map
import os
import re
import sys

import pya

env = os.environ
technology = pya.Technology()
technology.load(env["KLAYOUT_TECH"])
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning. Name the LEF by its full path.
options.lefdef_config.lef_files = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

# Wires as joined multi-point paths. Split into two-point paths, a wire whose first or
# last segment is shorter than its half width loses that end: the router ends a few M2
# wires with a 3 nm jog of no extension, and sign-off found 11 such pieces missing from
# the GDS of one routed run.
options.lefdef_config.joined_paths = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(env["TOP"])

# Standard cells and macros from their own GDS, in place of the DEF's outlines
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in env["CELL_GDS"].split() + env.get("MACRO_GDS", "").split():
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top.name).copy_tree(top)

# A macro without a GDS stays an empty cell, which sign-off reads as a black box by its LEF
errors = 0
allowed = re.compile(env["GDS_ALLOW_EMPTY"])
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"empty cell {cell.name}, allowed")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top.name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
stream.write(gds_file)
print(f"wrote {gds_file}: {stream.cells()} cells")
