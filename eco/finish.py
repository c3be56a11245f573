# ECO database, DEF and netlist: the patched database with the wires of every routing
# round, later rounds replacing earlier ones, so that the held nets keep their own encoding
import json
import os
import sys

import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

env = os.environ
build = env["ECO_BUILD"]
tech = openroad.Tech()
design = openroad.Design(tech)
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design.readDb(f"{build}/11_patch.odb")
block = design.getBlock()

rounds = open(f"{build}/route_rounds.txt").read().split()
for path in rounds:
    for name, steps in json.load(open(path)).items():
        net = block.findNet(name)
        assert net is not None, f"no net {name}"
        wires.import_wire(block, net, steps)

changed = open(f"{build}/changed_nets.txt").read().split()
unrouted = [name for name in changed
            if len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1
            and block.findNet(name).getWire() is None]
assert not unrouted, f"nets without wires: {unrouted[:10]}"
print(f"eco finish: wires of {len(rounds)} rounds on {len(changed)} changed nets")

for output in ("final.odb", "final.def", "final.v"):
    if os.path.exists(f"{build}/{output}"):
        os.remove(f"{build}/{output}")
design.writeDb(f"{build}/final.odb")
design.writeDef(f"{build}/final.def")
removed = " ".join(env["FILL_CELLS"].split() + [env["TAP_CELL"]])
design.evalTclString(f"write_verilog -remove_cells {{{removed}}} {build}/final.v")
assert os.path.getsize(f"{build}/final.v") > 0, "no netlist written"
