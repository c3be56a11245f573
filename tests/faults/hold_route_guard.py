#!/usr/bin/env python3
# Deliberate test fault for the hold ECO's routing session (flow/hold_route.tcl): the first changed
# net of a pass that has two pins and guides loses its global-route guides, as three nets did in
# the first trial of the stage. The session must stop on it before routing.
#   python3 tests/faults/hold_route_guard.py IN.odb CHANGED_NETS.lst OUT.odb
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]])

if len(sys.argv) != 4:
    sys.exit("usage: hold_route_guard.py IN.odb CHANGED_NETS.lst OUT.odb")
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
    if len(net.getITerms()) + len(net.getBTerms()) > 1 and len(net.getGuides()) > 0:
        chosen = net
        break
if chosen is None:
    sys.exit(f"{source}: no changed net with two pins and guides")
chosen.clearGuides()
print(f"hold route fault: guides of net {chosen.getName()} cleared")
odb.write_db(database, target)
