#!/usr/bin/env python3
# Deliberate test fault for the hold ECO's wire check (flow/hold_wire_check.tcl): the first changed
# net of a pass that has two pins and a wire loses its wire, as if the router had left it open.
# The check must stop on it.
#   python3 tests/faults/hold_wire_guard.py ROUTED.odb CHANGED_NETS.lst OUT.odb
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]])

if len(sys.argv) != 4:
    sys.exit("usage: hold_wire_guard.py ROUTED.odb CHANGED_NETS.lst OUT.odb")
source, changed_list, target = sys.argv[1:4]
with open(changed_list) as handle:
    changed = [line.strip() for line in handle if line.strip()]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
chosen = None
for name in changed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"{source}: changed net {name} not found")
    if len(net.getITerms()) + len(net.getBTerms()) > 1 and net.getWire() is not None:
        chosen = net
        break
if chosen is None:
    sys.exit(f"{source}: no changed net with two pins and a wire")
odb.dbWire.destroy(chosen.getWire())
if chosen.getWire() is not None:
    sys.exit(f"{source}: wire of net {chosen.getName()} still present")
print(f"hold wire fault: wire of net {chosen.getName()} removed")
odb.write_db(database, target)
