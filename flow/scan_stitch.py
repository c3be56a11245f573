# Scan chain stitching on the legalized global placement
import json
import os
from collections import Counter, defaultdict

import odb
import openroad

env = os.environ
tech = openroad.Tech()
design = openroad.Design(tech)
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design.readDb(f"{env['FLOW_BUILD']}/5_gplace.odb")
block = design.getBlock()

# Legalize first, so that the hops are measured where the flops will stand. Stitched on
# the global placement, a few flops that it had left in a macro's pin-face blockage moved
# 18 um in legalization, and two hops grew from under 40 um to 55 and 57 um.
design.evalTclString("detailed_placement")
db = block.getDataBase()
microns = block.getDbUnitsPerMicron()


def center(item):
    box = item.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / microns, (box.yMin() + box.yMax()) / 2 / microns)


def plain_name(inst):
    return inst.getName().replace("\\", "")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def clock_domain(net, inverted=False, gated=False):
    """The clock port behind a clock pin, through clock gates and buffers, whether the
    clock is inverted on the way, and whether it passes a clock gate."""
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term.getName(), inverted, gated
    for term in net.getITerms():
        if term.isOutputSignal():
            inst = term.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                return clock_domain(inst.findITerm("CLK").getNet(), inverted, True)
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
            if len(inputs) == 1:
                return clock_domain(inputs[0].getNet(), inverted ^ master.startswith("INV"), gated)
    raise RuntimeError(f"clock net {net.getName()} does not lead to a clock port")


def nearest_gate(net):
    """The clock gate nearest above a clock pin, or None for a flop on the bare clock."""
    while True:
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            return inst.getName()
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()


# Chain flops and their clocks
flops = []
for inst in block.getInsts():
    role = odb.dbStringProperty_find(inst, "scan_role")
    if role is None or role.getValue() == "excluded":
        continue
    domain, inverted, gated = clock_domain(inst.findITerm("CLK").getNet())
    assert not inverted, f"{inst.getName()} is clocked on the falling edge"
    flops.append({"inst": inst, "role": role.getValue(), "clock": domain, "gated": gated, "at": center(inst),
                  "gate": nearest_gate(inst.findITerm("CLK").getNet())})
main_clock = Counter(flop["clock"] for flop in flops).most_common(1)[0][0]


# Hilbert curve index on a 1024 grid, turned so that the curve starts in the
# north-west corner and ends in the north-east one, beside the two groups of scan pins
def hilbert_index(point):
    die = block.getDieArea()
    side = 1024
    x = min(side - 1, int(point[0] * microns / die.xMax() * side))
    y = side - 1 - min(side - 1, int(point[1] * microns / die.yMax() * side))
    index = 0
    step = side // 2
    while step:
        right = 1 if x & step else 0
        up = 1 if y & step else 0
        index += step * step * ((3 * right) ^ up)
        if not up:
            if right:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        step //= 2
    return index


# Chain membership. The flops of each other clock form one block, placed whole in
# the chain where its centroid falls on the curve, so that few lockups are needed.
blocks = defaultdict(list)
for flop in flops:
    if flop["clock"] != main_clock:
        blocks[flop["clock"]].append(flop)
items = [(hilbert_index(flop["at"]), [flop]) for flop in flops if flop["clock"] == main_clock]
for group in blocks.values():
    centroid = (sum(flop["at"][0] for flop in group) / len(group), sum(flop["at"][1] for flop in group) / len(group))
    items.append((hilbert_index(centroid), group))
items.sort(key=lambda item: item[0])

chain_count = int(env["SCAN_CHAINS"])
lengths = [len(flops) // chain_count + (1 if chain < len(flops) % chain_count else 0) for chain in range(chain_count)]
members = [[] for _ in range(chain_count)]
chain = 0
waiting = []
for _, group in items:
    if len(group) > 1 and len(members[chain]) + len(group) >= lengths[chain]:
        waiting.append(group)
        continue
    members[chain].extend(group)
    if len(members[chain]) == lengths[chain]:
        chain += 1
        if chain < chain_count:
            for group in waiting:
                members[chain].extend(group)
            waiting = []
assert chain == chain_count and not waiting, "chain lengths do not add up"


# Path through a set of points, nearest neighbour first and then 2-opt on the
# eight nearest neighbours of each point. The start is held, and so is the end if given.
# A step between points of different labels costs a penalty on top of its length.
#
# The labels are the flops' clock gates. Each gate's subtree is balanced against the
# others only to within some 40 ps, and a hop from an early subtree into a late one
# is a hold path of a clock-to-output delay against that skew: in the first full
# rebuild, 3,108 of the 4,893 hold buffers of the tree stage stood on such hops.
def short_path(points, start, end=None, labels=None, penalty=0.0):
    def cost(first, second):
        step = distance(points[first], points[second])
        if labels is not None and labels[first] != labels[second]:
            step += penalty
        return step

    path = [start]
    left = set(range(len(points))) - {start, end}
    while left:
        here = path[-1]
        path.append(min(left, key=lambda index: cost(here, index)))
        left.discard(path[-1])
    if end is not None:
        path.append(end)
    last = len(path) - 1 if end is not None else len(path)
    near = {index: sorted((other for other in range(len(points)) if other != index),
                          key=lambda other: cost(index, other))[:8]
            for index in range(len(points))}
    improved = True
    while improved:
        improved = False
        position = {index: place for place, index in enumerate(path)}
        for i in range(len(path) - 2):
            a, b = path[i], path[i + 1]
            for c in near[a]:
                j = position[c]
                if j <= i + 1 or j >= last:
                    continue
                gain = cost(a, b) - cost(a, c)
                if j + 1 < len(path):
                    d = path[j + 1]
                    gain += cost(c, d) - cost(b, d)
                if gain > 1e-6:
                    path[i + 1:j + 1] = reversed(path[i + 1:j + 1])
                    position = {index: place for place, index in enumerate(path)}
                    improved = True
                    break
    return path


def port_center(name):
    return center(block.findBTerm(name))


def order_chain(chain, group):
    """Main-clock flops from scan_in to scan_out, with each other clock's block inserted whole.

    The first and last flops are the ungated main-clock flops nearest the chain's scan_in
    and scan_out. They are the registers at the scan ports, which must sit within the clock
    check's window of the mean arrival; a gated flop comes late on the tree (chained from
    a rate bank's gated capture register, one began 77.6 ps after the mean at global route,
    against a window of 55.6 ps)."""
    main = [flop for flop in group if flop["clock"] == main_clock]
    ungated = [flop for flop in main if not flop["gated"]]
    scan_in_at, scan_out_at = port_center(f"scan_in[{chain}]"), port_center(f"scan_out[{chain}]")
    first = min(ungated or main, key=lambda flop: distance(flop["at"], scan_in_at))
    ends = [flop for flop in ungated or main if flop is not first and flop["role"] != "chain_not_last"]
    last = min(ends, key=lambda flop: distance(flop["at"], scan_out_at))
    if not ungated:
        print(f"chain {chain}: no ungated flop of {main_clock}, ends on gated flops")
    rest = [flop for flop in main if flop is not first and flop is not last]
    points = [first["at"], last["at"]] + [flop["at"] for flop in rest]
    labels = [first["gate"], last["gate"]] + [flop["gate"] for flop in rest]
    path = short_path(points, 0, 1, labels, gate_penalty)
    order = [first] + [rest[index - 2] for index in path[1:-1]] + [last]
    for domain in sorted({flop["clock"] for flop in group} - {main_clock}):
        block_flops = [flop for flop in group if flop["clock"] == domain]
        points = [flop["at"] for flop in block_flops]
        far = max(range(len(points)), key=lambda index: distance(points[index], points[0]))
        start = max(range(len(points)), key=lambda index: distance(points[index], points[far]))
        inner = [block_flops[index] for index in short_path(points, start)]
        best = None
        for place in range(1, len(order)):
            before, after = order[place - 1]["at"], order[place]["at"]
            for candidate in (inner, inner[::-1]):
                cost = distance(before, candidate[0]["at"]) + distance(candidate[-1]["at"], after) - distance(before, after)
                if best is None or cost < best[0]:
                    best = (cost, place, candidate)
        order[best[1]:best[1]] = best[2]
    return order


hop_limit = float(env["SCAN_HOP_UM"])
gate_penalty = float(env["SCAN_GATE_PENALTY_UM"])


def needs_lockup(before, after):
    return before["clock"] != after["clock"] or distance(before["at"], after["at"]) > hop_limit


# A synchronizer's first stage must neither end a chain nor feed a lockup latch,
# since either would give it a second load outside the scan multiplexer. Such a
# flop moves to the cheapest gap between two flops of its own clock.
def misplaced(order, place):
    flop = order[place]
    return flop["role"] == "chain_not_last" and (place == len(order) - 1 or needs_lockup(flop, order[place + 1]))


def settle_first_stages(order):
    for _ in range(len(order)):
        wrong = [place for place in range(len(order)) if misplaced(order, place)]
        if not wrong:
            return order
        flop = order.pop(wrong[0])
        best = None
        for place in range(1, len(order)):
            before, after = order[place - 1], order[place]
            if before["clock"] != flop["clock"] or after["clock"] != flop["clock"] or needs_lockup(flop, after):
                continue
            if misplaced(order, place):
                continue
            if before["role"] == "chain_not_last" and needs_lockup(before, flop):
                continue
            cost = distance(before["at"], flop["at"]) + distance(flop["at"], after["at"]) - distance(before["at"], after["at"])
            if best is None or cost < best[0]:
                best = (cost, place)
        if best is None:
            raise RuntimeError(f"no place for the first stage {flop['inst'].getName()}")
        order.insert(best[1], flop)
    raise RuntimeError("first stages keep moving")


chains = [settle_first_stages(order_chain(chain, group)) for chain, group in enumerate(members)]
for chain, order in enumerate(chains):
    assert order[0]["clock"] == main_clock and order[-1]["clock"] == main_clock, f"chain {chain} ends off {main_clock}"
    if any(flop["gated"] for flop in (order[0], order[-1])):
        print(f"chain {chain} ends on a gated flop")


# Stitching. A lockup latch on the launching flop's own clock net sits beside that flop.
lockup_master_name = env["SCAN_LOCKUP_CELL"]
lockup_master = db.findMaster(lockup_master_name)
assert lockup_master is not None, f"no master {lockup_master_name}"
definitions = []
lockup_count = 0
longest = (0.0, "")
for chain, order in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    feed = scan_in.getNet()
    cells = []
    lockups = []
    for place, flop in enumerate(order):
        inst = flop["inst"]
        if place:
            before = order[place - 1]
            hop = distance(before["at"], flop["at"])
            if needs_lockup(before, flop):
                lockup_count += 1
                name = f"scan_chain{chain}_lockup{len(lockups)}"
                latch = odb.dbInst_create(block, lockup_master, name)
                x, y = before["inst"].getLocation()
                latch.setLocation(x, y)
                latch.setPlacementStatus("PLACED")
                latch.findITerm("CLK").connect(before["inst"].findITerm("CLK").getNet())
                latch.findITerm("D").connect(feed)
                feed = odb.dbNet_create(block, f"{name}_q")
                latch.findITerm("Q").connect(feed)
                reason = "clock change" if before["clock"] != flop["clock"] else "long hop"
                lockups.append({"instance": name, "clock": before["clock"], "launch": plain_name(before["inst"]),
                                "capture": plain_name(inst), "reason": reason, "hop_um": round(hop, 1)})
                cells.append({"instance": name, "kind": "lockup", "clock": before["clock"], "parity": cells[-1]["parity"]})
            else:
                longest = max(longest, (hop, f"{plain_name(before['inst'])} to {plain_name(inst)}"))
        scan_input = inst.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(feed)
        feed = inst.findITerm("QN").getNet()
        cells.append({"instance": plain_name(inst), "kind": "flop", "clock": flop["clock"], "parity": (place + 1) % 2})

    # Scan output: the RTL ties each port low, through a buffer of its own or straight
    # from the tie net. The port moves to the last flop's output net, and repair
    # buffers it as needed.
    port_net = scan_out.getNet()
    drivers = [term.getInst() for term in port_net.getITerms() if term.isOutputSignal()]
    assert len(drivers) == 1 and drivers[0].getMaster().getName().startswith(("BUF", "TIE")), \
        f"{scan_out.getName()} is not tied off"
    scan_out.disconnect()
    if drivers[0].getMaster().getName().startswith("BUF") and len(port_net.getITerms()) == 1:
        odb.dbInst_destroy(drivers[0])
        odb.dbNet_destroy(port_net)
    scan_out.connect(feed)

    segments = []
    for flop in order:
        if segments and segments[-1]["clock"] == flop["clock"]:
            segments[-1]["flops"] += 1
        else:
            segments.append({"clock": flop["clock"], "first": plain_name(flop["inst"]), "flops": 1})
    definitions.append({"name": f"chain{chain}", "scan_in": scan_in.getName(), "scan_out": scan_out.getName(),
                        "length": len(order), "output_parity": len(order) % 2, "segments": segments,
                        "lockups": lockups, "cells": cells})

# Tie cells left without a load
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIE"):
        net = [term.getNet() for term in inst.getITerms() if term.isOutputSignal()][0]
        if net is None or (len(net.getITerms()) == 1 and not net.getBTerms()):
            if net is not None:
                odb.dbNet_destroy(net)
            odb.dbInst_destroy(inst)
block.globalConnect(False, False)

# Chain definition for the tester and the shift simulation
handoff = {
    "generated_by": "flow/scan_stitch.py from 5_gplace.odb, legalized; flow/scan_lockups.py adds the skew lockups; do not edit",
    "design": block.getName(),
    "style": "mux-D, scan flop SDFH with only QN, so every flop inverts the shifted bit",
    "parity": "1 where a cell holds the complement of the bit that entered at scan_in",
    "lockup_cell": lockup_master_name,
    "lockup": "transparent while its clock is low, clocked by the launching flop's clock net, so it holds "
              "the launched bit through the high phase and the next flop takes it at the following rising edge",
    "shift": {"scan_en": 1, "test_mode": 1, "clocks": ["clk", "hclk", "tck"], "period_ns": 10,
              "clocking": "clk, hclk and tck pulsed together from one tester source",
              "procedure": "scan_in is applied before each rising edge, and scan_out shows that bit after length "
                           "rising edges, complemented where output_parity is 1"},
    "capture": {"scan_en": 0, "test_mode": 1,
                "clocking": "one of clk, hclk and tck pulses in each capture cycle, never two together"},
    "chains": definitions,
}
with open(f"{env['FLOW_BUILD']}/5_stitch_chains.json", "w") as output:
    json.dump(handoff, output, indent=1)

chain_lengths = [definition["length"] for definition in definitions]
gate_changes = sum(1 for order in chains for before, after in zip(order, order[1:]) if before["gate"] != after["gate"])
lines = [f"chains {len(definitions)}",
         f"flops {sum(chain_lengths)} ({min(chain_lengths)} to {max(chain_lengths)} a chain)",
         f"lockups {lockup_count}",
         f"hops between clock gates {gate_changes} (penalty {gate_penalty:g} um)",
         f"longest hop {longest[0]:.1f} um ({longest[1]})"]
for definition in definitions:
    segments = " ".join(f"{segment['clock']}:{segment['flops']}" for segment in definition["segments"])
    lines.append(f"{definition['name']} {definition['length']} flops {len(definition['lockups'])} lockups {segments}")
with open(f"{env['FLOW_BUILD']}/reports/scan_stitch.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

design.writeDb(f"{env['FLOW_BUILD']}/5_stitch.odb")
