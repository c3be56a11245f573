#!/usr/bin/env python3
# Deliberate test fault: a buffer that the tree stage did not build goes in front of the scan_en
# tree's first leaf buffer, as a later hold repair would put it
#   python3 tests/faults/scan_enable_extra_buffer.py IN.odb OUT.odb
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]])

MASTER = "BUFx2_ASAP7_75t_R"
LEAF = "scan_enable_buffer_0"
NAME = "hold_fault_scan_enable"

if len(sys.argv) != 3:
    sys.exit("usage: scan_enable_extra_buffer.py IN.odb OUT.odb")
source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
leaf = block.findInst(LEAF)
master = database.findMaster(MASTER)
if leaf is None:
    sys.exit(f"{source}: no instance {LEAF}")
if master is None:
    sys.exit(f"{source}: no master {MASTER}")
leaf_input = leaf.findITerm("A")
feed = leaf_input.getNet()
if feed is None:
    sys.exit(f"{source}: {LEAF}/A is not connected")

buffer = odb.dbInst.create(block, master, NAME)
delayed = odb.dbNet.create(block, f"{NAME}_net")
leaf_input.disconnect()
buffer.findITerm("A").connect(feed)
buffer.findITerm("Y").connect(delayed)
leaf_input.connect(delayed)
x, y = leaf.getLocation()
buffer.setLocation(x, y)
buffer.setPlacementStatus("PLACED")
odb.write_db(database, target)
print(f"{target}: {NAME} ({MASTER}) inserted between net {feed.getName()} and {LEAF}/A at "
      f"({x / block.getDbUnitsPerMicron():.3f}, {y / block.getDbUnitsPerMicron():.3f}) um")
