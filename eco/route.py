# Routing of the nets that the patch changed, in a scratch database read from the patched DEF.
# Every other routed net becomes a special net whose shapes the router must leave alone,
# so that their wiring stays exactly as it was. Only the changed nets' routes are kept.
import os

import odb
import openroad

env = os.environ
tech = openroad.Tech()
design = openroad.Design(tech)
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
build = env["ECO_BUILD"]
design.readDef(f"{build}/11_patch.def")
block = design.getBlock()
changed = set(open(f"{build}/changed_nets.txt").read().split())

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

layers = env["ECO_ROUTING_LAYERS"]
design.evalTclString(f"set_thread_count {env['THREADS']}")
design.evalTclString(f"set_routing_layers -signal {layers} -clock {layers}")
design.evalTclString(f"global_route -guide_file {build}/12_route.guide -verbose")
design.evalTclString(f"detailed_route -output_drc {build}/12_route_drc.rpt -droute_end_iter {env['ECO_DROUTE_END_ITERATION']} "
                     "-verbose 1")
design.writeDef(f"{build}/12_route.def")

unrouted = [name for name in sorted(changed) if block.findNet(name) is not None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1
            and block.findNet(name).getWire() is None]
assert not unrouted, f"nets left unrouted: {unrouted}"
