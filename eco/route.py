# Routing of the nets that the patch changed, in a scratch database read from a DEF. Every
# other routed net becomes a special net whose shapes the router must leave alone, so that
# their wiring stays exactly as it was. Only the routed nets' wires are kept from here.
# ECO_ROUTE_INPUT names the DEF, ECO_ROUTE_NETS the nets to route (their wires, if any, are
# removed first) and ECO_ROUTE_OUTPUT the routed DEF.
import json
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

env = os.environ
tech = openroad.Tech()
design = openroad.Design(tech)
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design.readDef(env["ECO_ROUTE_INPUT"])
block = design.getBlock()
changed = set(open(env["ECO_ROUTE_NETS"]).read().split())
for name in changed:
    net = block.findNet(name)
    assert net is not None, f"no net {name}"
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# Held nets: wires to special wires
held = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in changed:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                odb.dbSBox_create(special, via, shape.point.getX(), shape.point.getY(), "NONE")
            else:
                odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco route: {held} nets held as special wiring, {len(changed)} nets to route")

# Keep-outs of this round: small routing obstructions at the corners that the routing check
# found too close to held wiring, which the router does not check against
keepouts = env.get("ECO_ROUTE_KEEPOUTS")
if keepouts:
    dbu = block.getDbUnitsPerMicron()
    for line in open(keepouts).read().splitlines():
        layer_name, *box = line.split()
        layer = block.getDataBase().getTech().findLayer(layer_name)
        assert layer is not None, f"no layer {layer_name}"
        odb.dbObstruction_create(block, layer, *(int(round(float(value) * dbu)) for value in box))

layers = env["ECO_ROUTING_LAYERS"]
design.evalTclString(f"set_thread_count {env['THREADS']}")
design.evalTclString(f"set_routing_layers -signal {layers} -clock {layers}")
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -output_drc {env['ECO_ROUTE_OUTPUT']}.drc -droute_end_iter {env['ECO_DROUTE_END_ITERATION']} "
                     "-verbose 1")
design.writeDef(env["ECO_ROUTE_OUTPUT"])

# The routed nets' wires as the router made them, for the final database, with the offsets
# of their patches from the DEF just written
patches = {}
in_nets = False
name = None
for line in open(env["ECO_ROUTE_OUTPUT"]):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets:
        entry = re.match(r"\s*- (\S+)", line)
        if entry:
            name = entry[1]
        if name in changed:
            patches.setdefault(name, []).extend(
                [int(value) for value in rect] for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line))
with open(f"{env['ECO_ROUTE_OUTPUT']}.wires.json", "w") as stream:
    json.dump({name: wires.export_wire(block.findNet(name), patches.get(name, [])) for name in sorted(changed)
               if block.findNet(name).getWire() is not None}, stream)

unrouted = [name for name in sorted(changed) if block.findNet(name) is not None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1
            and block.findNet(name).getWire() is None]
assert not unrouted, f"nets left unrouted: {unrouted}"
