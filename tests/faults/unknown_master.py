#!/usr/bin/env python3
# Deliberate test fault: a decap cell, a master of no cell class, placed on the first row of a copy of a database
#   tests/faults/unknown_master.py IN.odb OUT.odb
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]])

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
master = database.findMaster("DECAPx1_ASAP7_75t_R")
if master is None:
    sys.exit(f"{source}: no DECAPx1_ASAP7_75t_R master")
row = next(iter(block.getRows()))
inst = odb.dbInst_create(block, master, "fault_decap")
inst.setLocation(*row.getOrigin())
inst.setPlacementStatus("PLACED")
odb.write_db(database, target)
print(f"{target}: fault_decap ({master.getName()}) placed at the origin of row {row.getName()}")
