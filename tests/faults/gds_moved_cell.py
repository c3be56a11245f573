#!/usr/bin/env python3
# Deliberate test fault: the first NAND2x1_ASAP7_75t_R instance by name moves one placement site east
#   $PYTHON_EXE tests/faults/gds_moved_cell.py IN.gds OUT.gds
import sys

import klayout.db as db

MASTER = "NAND2x1_ASAP7_75t_R"
SITE_WIDTH = 0.054

if len(sys.argv) != 3:
    sys.exit("usage: gds_moved_cell.py IN.gds OUT.gds")
source, target = sys.argv[1:3]
layout = db.Layout()
try:
    layout.read(source)
except RuntimeError as error:
    sys.exit(f"{source}: {error}")
top = layout.top_cell()
master = layout.cell(MASTER)
if master is None:
    sys.exit(f"{source}: no cell {MASTER}")

# Instance names come from the DEF as property 1; without them the lowest placement is taken
instances = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
if not instances:
    sys.exit(f"{source}: no instance of {MASTER} in {top.name}")
instance = min(instances, key=lambda item: (str(item.property(1)), item.trans.disp.y, item.trans.disp.x))
name = instance.property(1) or "unnamed instance"
before = instance.dcplx_trans.disp
instance.transform(db.DTrans(SITE_WIDTH, 0.0))
layout.write(target)
print(f"{target}: {name} ({MASTER}) moved from x {before.x:.3f} um to {instance.dcplx_trans.disp.x:.3f} um, "
      f"y {before.y:.3f} um")
