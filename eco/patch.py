# Netlist patch in spare cells on a routed database, as the patch file lists it
import json
import math
import os
import re
import tomllib
from collections import Counter

import odb
import openroad

env = os.environ
tech = openroad.Tech()
design = openroad.Design(tech)
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design.readDb(env["ECO_BASE_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
build = env["ECO_BUILD"]
patch = tomllib.loads(open(env["ECO_PATCH"]).read())
chains = json.loads(open(env["ECO_BASE_CHAINS"]).read())


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def plain(name):
    return name.replace("\\", "")


def find_inst(name):
    inst = block.findInst(name) or block.findInst(escaped(name))
    assert inst is not None, f"no instance {name}"
    return inst


def find_net(name):
    net = block.findNet(name) or block.findNet(escaped(name))
    assert net is not None, f"no net {name}"
    return net


def find_iterm(path):
    inst_name, pin = path.rsplit("/", 1)
    iterm = find_inst(inst_name).findITerm(pin)
    assert iterm is not None, f"no pin {path}"
    return iterm


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Spare cells by cluster
clusters = {}
for inst in block.getInsts():
    match = re.match(r"spare_(c\d+_r\d+)_(\w+?)_\d+$", inst.getName())
    if match:
        clusters.setdefault(match[1], []).append(inst)
kind_of = {inst.getName(): inst.getMaster().getName().split("_ASAP7")[0]
           for members in clusters.values() for inst in members}
cluster_of = {inst.getName(): label for label, members in clusters.items() for inst in members}
tie_low = {label: find_net(f"spare_{label}_tie_low") for label in clusters}
tie_high = {label: find_net(f"spare_{label}_tie_high") for label in clusters}
for label, members in clusters.items():
    for inst in members:
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                assert iterm.getNet() in (tie_low[label], tie_high[label]), f"{inst.getName()} is not a free spare"
            elif iterm.isOutputSignal() and not inst.getMaster().getName().startswith("TIE"):
                assert iterm.getNet() is None, f"{inst.getName()} output is already connected"
free = {name for name, kind in kind_of.items() if not kind.startswith("TIE")}
for name in patch.get("assign", {}).get("avoid", []):
    assert name in free, f"{name} is not a spare"
    free.discard(name)

# Sources, all read before anything moves
gates = {gate["name"]: gate for gate in patch["gate"]}
register = patch["register"]
source_net = {}


def resolve(source):
    if source.startswith(("gate:", "register:")):
        return None
    if source.startswith("net:"):
        return find_net(source[4:])
    net = find_iterm(source).getNet()
    assert net is not None, f"{source} has no net"
    return net


for gate in patch["gate"]:
    for source in gate["pins"].values():
        source_net[source] = resolve(source)
for rewire in patch.get("rewire", []):
    source_net[rewire["source"]] = resolve(rewire["source"])
    find_iterm(rewire["pin"])

# Chain hop and clock leaf near the register
anchor = [center(find_inst(name)) for name in register["near"]]
anchor = (sum(x for x, _ in anchor) / len(anchor), sum(y for _, y in anchor) / len(anchor))
mux_kinds = Counter({"INVx2": 2, "NOR2x1": 1, "AOI21x1": 1, register["cell"]: 1})


def cluster_center(label):
    points = [center(inst) for inst in clusters[label]]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def ungated_root(net):
    """Clock port at the root of a buffered clock net, or None behind a gate."""
    while True:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        master = drivers[0].getInst().getMaster().getName()
        if not master.startswith("BUF"):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()


register_cluster = min((label for label in clusters
                        if all(sum(1 for inst in clusters[label] if kind_of[inst.getName()] == kind) >= count
                               for kind, count in mux_kinds.items())),
                       key=lambda label: (distance(cluster_center(label), anchor), label))
register_place = cluster_center(register_cluster)

hops = []
for chain in chains["chains"]:
    cells = chain["cells"]
    for place in range(len(cells) - 1):
        before, after = cells[place], cells[place + 1]
        if before["kind"] != "flop" or after["kind"] != "flop" or before["clock"] != register["clock"] \
                or after["clock"] != register["clock"]:
            continue
        start, end = center(find_inst(before["instance"])), center(find_inst(after["instance"]))
        if max(distance(start, register_place), distance(register_place, end)) > register["max_hop_um"]:
            continue
        added = distance(start, register_place) + distance(register_place, end) - distance(start, end)
        hops.append((added, chain["name"], place, before["instance"], after["instance"]))
assert hops, "no clk chain hop within reach of the register's cluster"
hop = min(hops)
_, chain_name, hop_place, hop_before, hop_after = hop
scan_input = find_iterm(f"{hop_after}/SI").getNet()
scan_enable = find_iterm(f"{hop_after}/SE").getNet()

leaves = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not master.startswith(("SDFH", "DFFH")) or inst.getName().startswith("spare_"):
        continue
    clock = inst.findITerm("CLK").getNet()
    if clock is not None and ungated_root(clock) == register["clock"]:
        leaves.append((distance(center(inst), register_place), clock.getName(), inst.getName()))
_, leaf_name, leaf_neighbour = min(leaves)
leaf = block.findNet(leaf_name)

# Spare assignment: the register and its multiplexer from one cluster, then each gate to
# the nearest free spare of its kind from the centroid of what it connects to
assignment = {}
taken_mux = {}
for kind, count in mux_kinds.items():
    picks = sorted((inst.getName() for inst in clusters[register_cluster] if kind_of[inst.getName()] == kind))[:count]
    for number, name in enumerate(picks):
        taken_mux[f"{kind}_{number}"] = name
        free.discard(name)
register_inst = taken_mux[f"{register['cell']}_0"]

targets = {}
for gate in patch["gate"]:
    points = []
    for source in gate["pins"].values():
        net = source_net[source]
        if net is not None:
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    points.append(center(iterm.getInst()))
            points += [(bterm.getBBox().xMin() / dbu, bterm.getBBox().yMin() / dbu) for bterm in net.getBTerms()]
        elif source.startswith("register:"):
            points.append(register_place)
    for rewire in patch.get("rewire", []):
        if rewire["source"] == f"gate:{gate['name']}":
            points.append(center(find_iterm(rewire["pin"]).getInst()))
    targets[gate["name"]] = points
if register["d"].startswith("gate:"):
    targets[register["d"][5:]].append(register_place)

place_of = {}
for _ in range(4):
    for name, points in targets.items():
        linked = [place_of[source[5:]] for source in gates[name]["pins"].values()
                  if source.startswith("gate:") and source[5:] in place_of]
        linked += [place_of[other] for other, gate in gates.items()
                   if f"gate:{name}" in gate["pins"].values() and other in place_of]
        every = points + linked
        place_of[name] = (sum(x for x, _ in every) / len(every), sum(y for _, y in every) / len(every))

for gate in patch["gate"]:
    kind = gate["cell"]
    spare = min((name for name in free if kind_of[name] == kind),
                key=lambda name: (distance(center(block.findInst(name)), place_of[gate["name"]]), name))
    free.discard(spare)
    assignment[gate["name"]] = spare

# Netlist edits
before = {net.getName(): sorted((iterm.getInst().getName(), iterm.getMTerm().getName())
                                for iterm in net.getITerms()) for net in block.getNets()}
output_net = {}


def output_pin(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]


def drive(gate_name, inst):
    net = odb.dbNet_create(block, f"eco_{gate_name}")
    output_pin(inst).connect(net)
    output_net[gate_name] = net
    return net


def take(inst):
    inst.setDoNotTouch(False)
    label = cluster_of[inst.getName()]
    tie_low[label].setDoNotTouch(False)
    tie_high[label].setDoNotTouch(False)


for gate in patch["gate"]:
    inst = block.findInst(assignment[gate["name"]])
    take(inst)
    drive(gate["name"], inst)
flop = block.findInst(register_inst)
take(flop)
drive(f"{register['name']}_n", flop)
for kind_number in ("INVx2_0", "NOR2x1_0", "AOI21x1_0", "INVx2_1"):
    take(block.findInst(taken_mux[kind_number]))
mux_names = {"INVx2_0": "scan_mux_function_n", "NOR2x1_0": "scan_mux_function", "AOI21x1_0": "scan_mux_n",
             "INVx2_1": "scan_mux"}
for kind_number, name in mux_names.items():
    drive(f"{register['name']}_{name}", block.findInst(taken_mux[kind_number]))


def net_for(source):
    if source.startswith("gate:"):
        return output_net[source[5:]]
    if source.startswith("register:"):
        return output_net[f"{source[9:]}_n"]
    return source_net[source]


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    iterm.disconnect()
    iterm.connect(net)


for gate in patch["gate"]:
    inst = block.findInst(assignment[gate["name"]])
    for pin, source in gate["pins"].items():
        connect(inst, pin, net_for(source))

# Scan multiplexer: D = scan_en ? scan input : function
prefix = register["name"]
connect(block.findInst(taken_mux["INVx2_0"]), "A", net_for(register["d"]))
connect(block.findInst(taken_mux["NOR2x1_0"]), "A", scan_enable)
connect(block.findInst(taken_mux["NOR2x1_0"]), "B", output_net[f"{prefix}_scan_mux_function_n"])
connect(block.findInst(taken_mux["AOI21x1_0"]), "A1", scan_enable)
connect(block.findInst(taken_mux["AOI21x1_0"]), "A2", scan_input)
connect(block.findInst(taken_mux["AOI21x1_0"]), "B", output_net[f"{prefix}_scan_mux_function"])
connect(block.findInst(taken_mux["INVx2_1"]), "A", output_net[f"{prefix}_scan_mux_n"])
connect(flop, "D", output_net[f"{prefix}_scan_mux"])
connect(flop, "CLK", leaf)
connect(find_inst(hop_after), "SI", output_net[f"{register['name']}_n"])

for rewire in patch.get("rewire", []):
    iterm = find_iterm(rewire["pin"])
    iterm.disconnect()
    iterm.connect(net_for(rewire["source"]))

# Nets whose pins changed lose their wires; the routing stage routes them again
after = {net.getName(): sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())
         for net in block.getNets()}
changed = sorted(name for name in after if before.get(name) != after[name])
also = patch.get("route", {}).get("also", [])
for name in also:
    assert name not in changed, f"{name} is changed by the patch already"
    assert find_net(name).getWire() is not None, f"{name} has no wires to route again"
changed = sorted(changed + [find_net(name).getName() for name in also])
for name in changed:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.setDoNotTouch(False)

# Spares with a tie input left: none of a used gate's pins may stay on a tie net unless
# the description leaves it there on purpose (none does)
used = sorted(set(assignment.values()) | set(taken_mux.values()))
for name in used:
    inst = block.findInst(name)
    label = cluster_of[name]
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            assert iterm.getNet() not in (tie_low[label], tie_high[label]), f"{name}/{iterm.getMTerm().getName()} still tied"

odb.write_db(block.getDataBase(), f"{build}/11_patch.odb")
odb.write_def(block, f"{build}/11_patch.def")
with open(f"{build}/changed_nets.txt", "w") as output:
    output.write("\n".join(changed) + "\n")

# Chain definition with the new register in its hop
definition = json.loads(json.dumps(chains))
definition["generated_by"] = ("eco/patch.py from the base's definition of flow/scan_stitch.py, with the "
                              "patch's register in its hop; do not edit")
for chain in definition["chains"]:
    if chain["name"] != chain_name:
        continue
    cells = chain["cells"]
    cells.insert(hop_place + 1, {"instance": register_inst, "kind": "flop", "clock": register["clock"],
                                 "parity": 1 - cells[hop_place]["parity"],
                                 "note": f"{register['cell']} with only QN, behind a scan multiplexer of spare "
                                         "gates, so it inverts like the scan flops"})
    for cell in cells[hop_place + 2:]:
        cell["parity"] = 1 - cell["parity"]
    chain["length"] += 1
    chain["output_parity"] = chain["length"] % 2
    position = 0
    for segment in chain["segments"]:
        if position <= hop_place < position + segment["flops"]:
            segment["flops"] += 1
            break
        position += segment["flops"]
with open(f"{build}/scan_chains.json", "w") as output:
    json.dump(definition, output, indent=1)

# Report
report = {
    "generated_by": "eco/patch.py",
    "gates": {name: {"spare": assignment[name], "cell": gates[name]["cell"],
                     "pins": gates[name]["pins"]} for name in assignment},
    "register": {"name": register["name"], "spare": register_inst, "cluster": register_cluster,
                 "clock_leaf": leaf_name, "leaf_neighbour": leaf_neighbour,
                 "scan_chain": chain_name, "hop": [hop_before, hop_after],
                 "hop_um": [distance(center(find_inst(hop_before)), register_place),
                            distance(register_place, center(find_inst(hop_after)))],
                 "scan_enable": scan_enable.getName(), "scan_input": scan_input.getName(),
                 "multiplexer": taken_mux},
    "rewires": patch.get("rewire", []),
    "routed_again": also,
    "spares_used": {name: kind_of[name] for name in used},
    "changed_nets": changed,
}
with open(f"{build}/patch_report.json", "w") as output:
    json.dump(report, output, indent=1)
with open(f"{build}/spares_used.txt", "w") as output:
    output.write("\n".join(used) + "\n")
print(f"patch: {len(used)} spares used, {len(changed)} nets changed, register {register_inst} in "
      f"{chain_name} between {hop_before} and {hop_after}, clock {leaf_name}")
for kind, count in sorted(Counter(kind_of[name] for name in used).items()):
    print(f"  {kind} {count}")
