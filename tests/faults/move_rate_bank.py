#!/usr/bin/env python3
# Deliberate test fault: the southmost rate bank of the east column moves 5 um east, out of its column
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]])

path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64" and inst.getOrient() == "R0"]
if not banks:
    sys.exit(f"{path}: no rate bank in the east column")
bank = min(banks, key=lambda inst: inst.getBBox().yMin())
x, y = bank.getLocation()
status = bank.getPlacementStatus()
bank.setPlacementStatus("PLACED")
bank.setLocation(x + 5 * block.getDbUnitsPerMicron(), y)
bank.setPlacementStatus(status)
odb.write_db(database, path)
print(f"{path}: {bank.getName().replace(chr(92), '')} moved from x {x / block.getDbUnitsPerMicron():.3f} um to "
      f"{bank.getLocation()[0] / block.getDbUnitsPerMicron():.3f} um")
