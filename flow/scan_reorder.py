# Scan chain order by clock arrival, on the built trees
import json
import math
import os
import statistics
from collections import defaultdict

import odb
import openroad

env = os.environ
tech = openroad.Tech()
design = openroad.Design(tech)
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design.readDb(f"{env['FLOW_BUILD']}/7_tree.odb")
block = design.getBlock()
db = block.getDataBase()
microns = block.getDbUnitsPerMicron()
hop_limit = float(env["SCAN_HOP_UM"])
weight = float(env["SCAN_SKEW_WEIGHT_UM"])
margin = float(env["SCAN_HOLD_MARGIN_PS"])
lockup_need = float(env["SCAN_LOCKUP_NEED_PS"])


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / microns, (box.yMin() + box.yMax()) / 2 / microns)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def plain(name):
    return name.replace("\\", "")


# Arrivals and the hold paths of the present hops
arrival = {}
paths = defaultdict(list)
with open(f"{env['FLOW_BUILD']}/scan_arrivals.tsv") as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "arrival" and len(fields) == 4:
            arrival[plain(fields[1])] = {"ss": float(fields[2]), "ff": float(fields[3])}
        elif fields[0] == "hop" and len(fields) == 5:
            corner, start, end = fields[1], plain(fields[2]), plain(fields[3])
            paths[corner].append((start.rsplit("/", 1)[0], end.rsplit("/", 1)[0], float(fields[4])))
        else:
            raise SystemExit(f"scan_arrivals.tsv: unread line: {line.strip()}")
assert arrival and paths["ss"] and paths["ff"], "scan_arrivals.tsv holds no arrivals or hold paths"

definition = json.load(open(f"{env['FLOW_BUILD']}/5_stitch_chains.json"))
insts = {plain(inst.getName()): inst for inst in block.getInsts()}
at = {}
for chain in definition["chains"]:
    for cell in chain["cells"]:
        at[cell["instance"]] = center(insts[cell["instance"]])


def gate_above(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        if driver.getMaster().getName().startswith("ICG"):
            return driver.getName()
        inputs = [term for term in driver.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


gate = {name: gate_above(insts[name]) for name in at}


def fit(rows):
    """Least squares of y on the hop length and the arrival difference."""
    count = len(rows)
    mean = [statistics.fmean(row[index] for row in rows) for index in range(3)]
    sxx = sum((row[0] - mean[0]) ** 2 for row in rows)
    szz = sum((row[1] - mean[1]) ** 2 for row in rows)
    sxz = sum((row[0] - mean[0]) * (row[1] - mean[1]) for row in rows)
    sxy = sum((row[0] - mean[0]) * (row[2] - mean[2]) for row in rows)
    szy = sum((row[1] - mean[1]) * (row[2] - mean[2]) for row in rows)
    determinant = sxx * szz - sxz * sxz
    slope_length = (sxy * szz - szy * sxz) / determinant
    slope_skew = (szy * sxx - sxy * sxz) / determinant
    return mean[2] - slope_length * mean[0] - slope_skew * mean[1], slope_length, slope_skew, count


# Hold slack of a hop at each corner, fitted on the present hops between clk flops as a plane
# in the hop's length and the difference of the nominal clock arrivals, apart for hops within
# one gated subtree and hops between subtrees, whose common clock paths and so their
# pessimism removal differ
model = {}
for corner in ("ss", "ff"):
    for same in (True, False):
        rows = [(distance(at[start], at[end]), arrival[end][corner] - arrival[start][corner], slack)
                for start, end, slack in paths[corner]
                if start in at and end in at and start in arrival and end in arrival and (gate[start] == gate[end]) == same]
        model[corner, same] = fit(rows)


def need(first, second):
    """Delay that a hop would need for the repair margin at the worse corner, in ps."""
    worst = 0.0
    length = distance(at[first], at[second])
    for corner in ("ss", "ff"):
        base, slope_length, slope_skew, _ = model[corner, gate[first] == gate[second]]
        slack = base + slope_length * length + slope_skew * (arrival[second][corner] - arrival[first][corner])
        worst = max(worst, margin - slack)
    return worst


def cost(first, second):
    length = distance(at[first], at[second])
    if length > hop_limit:
        return 1e6
    return length + weight * need(first, second)


# Order of each run of clk flops between fixed ends: asymmetric 2-opt with prefix sums of the
# forward and backward hop costs, then single moves, on each flop's twelve nearest
def improve(run):
    order = list(run)
    near = {name: sorted((other for other in run if other != name), key=lambda other: distance(at[name], at[other]))[:12]
            for name in run}

    def sums():
        forward = [cost(order[k], order[k + 1]) for k in range(len(order) - 1)]
        backward = [cost(order[k + 1], order[k]) for k in range(len(order) - 1)]
        sum_forward, sum_backward = [0.0], [0.0]
        for k in range(len(order) - 1):
            sum_forward.append(sum_forward[-1] + forward[k])
            sum_backward.append(sum_backward[-1] + backward[k])
        return forward, sum_forward, sum_backward, {name: place for place, name in enumerate(order)}

    for _ in range(200):
        changed = False
        forward, sum_forward, sum_backward, position = sums()
        for i in range(len(order) - 2):
            a, b = order[i], order[i + 1]
            for c in near[a]:
                j = position[c]
                if j <= i + 1 or j >= len(order) - 1:
                    continue
                d = order[j + 1]
                inside_before = sum_forward[j] - sum_forward[i + 1]
                inside_after = sum_backward[j] - sum_backward[i + 1]
                if forward[i] + forward[j] + inside_before - cost(a, c) - cost(b, d) - inside_after > 1e-6:
                    order[i + 1:j + 1] = reversed(order[i + 1:j + 1])
                    forward, sum_forward, sum_backward, position = sums()
                    changed = True
                    break
        position = {name: place for place, name in enumerate(order)}
        for k in range(1, len(order) - 1):
            name = order[k]
            before, after = order[k - 1], order[k + 1]
            removed = cost(before, name) + cost(name, after) - cost(before, after)
            best = None
            for other in near[name]:
                m = position[other]
                for left in (m - 1, m):
                    right = left + 1
                    if left < 0 or right > len(order) - 1 or k in (left, right):
                        continue
                    added = cost(order[left], name) + cost(name, order[right]) - cost(order[left], order[right])
                    if removed - added > 1e-6 and (best is None or removed - added > best[0]):
                        best = (removed - added, right)
            if best:
                right = best[1]
                order.insert(right, name)
                order.pop(k + 1 if right <= k else k)
                position = {name: place for place, name in enumerate(order)}
                changed = True
        if not changed:
            break
    return order


def hops_summary(runs):
    hops = [(first, second) for run in runs for first, second in zip(run, run[1:])]
    needs = [need(first, second) for first, second in hops]
    return (sum(distance(at[first], at[second]) for first, second in hops), sum(1 for value in needs if value > 0),
            sum(value for value in needs if value > 0), max(needs))


# Runs of clk flops in each chain; lockups, other clocks and chain ends stay where they are
lines = []
before_total = [0.0, 0, 0.0, 0.0]
after_total = [0.0, 0, 0.0, 0.0]
new_orders = []
for chain in definition["chains"]:
    cells = chain["cells"]
    runs, run = [], []
    for cell in cells:
        if cell["kind"] == "flop" and cell["clock"] == "clk" and cell["instance"] in arrival:
            run.append(cell["instance"])
        else:
            if run:
                runs.append(run)
            run = []
    if run:
        runs.append(run)
    improved = []
    for run in runs:
        if len(run) < 4:
            improved.append(run)
            continue
        middle = improve(run)
        assert middle[0] == run[0] and middle[-1] == run[-1] and sorted(middle) == sorted(run)
        improved.append(middle)
    before, after = hops_summary(runs), hops_summary(improved)
    for index in range(3):
        before_total[index] += before[index]
        after_total[index] += after[index]
    before_total[3] = max(before_total[3], before[3])
    after_total[3] = max(after_total[3], after[3])
    lines.append(f"{chain['name']}: wire {before[0]:.0f} -> {after[0]:.0f} um, hops needing delay {before[1]} -> {after[1]}, "
                 f"their need {before[2]:.0f} -> {after[2]:.0f} ps, worst {before[3]:.1f} -> {after[3]:.1f} ps")
    new_orders.append(improved)


# Stitching in the new order. A hop that still needs more than SCAN_LOCKUP_NEED_PS gets a lockup
# latch on the launching flop's clock net, as the stitch gives a long hop, since one latch holds
# the bit for half a period where a string of buffers would be needed.
lockup_master = db.findMaster(env["SCAN_LOCKUP_CELL"])
added_lockups = []
for chain, runs in zip(definition["chains"], new_orders):
    replacement = {}
    for run in runs:
        for first, second in zip(run, run[1:]):
            replacement[second] = first
    new_cells = []
    run_of = {run[0]: run for run in runs}
    position = 0
    cells = chain["cells"]
    while position < len(cells):
        cell = cells[position]
        if cell["instance"] in run_of:
            run = run_of[cell["instance"]]
            for offset, name in enumerate(run):
                new_cells.append(dict(cells[position + offset], instance=name))
            position += len(run)
        else:
            new_cells.append(cell)
            position += 1
    assert [cell["kind"] for cell in new_cells] == [cell["kind"] for cell in cells]

    feeds = {}
    for name, previous in replacement.items():
        capture = insts[name]
        launch = insts[previous]
        feed = launch.findITerm("QN").getNet()
        if need(previous, name) > lockup_need:
            label = f"scan_{chain['name']}_skew_lockup{len([item for item in added_lockups if item['chain'] == chain['name']])}"
            latch = odb.dbInst_create(block, lockup_master, label)
            x, y = launch.getLocation()
            latch.setLocation(x, y)
            latch.setPlacementStatus("PLACED")
            latch.findITerm("CLK").connect(launch.findITerm("CLK").getNet())
            latch.findITerm("D").connect(feed)
            feed = odb.dbNet_create(block, f"{label}_q")
            latch.findITerm("Q").connect(feed)
            added_lockups.append({"chain": chain["name"], "instance": label, "clock": "clk", "launch": previous,
                                  "capture": name, "reason": "clock skew", "need_ps": round(need(previous, name), 1),
                                  "hop_um": round(distance(at[previous], at[name]), 1)})
        feeds[name] = feed

    # Old scan nets that lose their last load lose their buffers too
    old_nets = set()
    for name, feed in feeds.items():
        scan_input = insts[name].findITerm("SI")
        old_nets.add(scan_input.getNet())
        scan_input.disconnect()
        scan_input.connect(feed)
    while old_nets:
        net = old_nets.pop()
        if net is None or net.getBTerms():
            continue
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if loads or len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            continue
        buffer = drivers[0].getInst()
        old_nets.add(buffer.findITerm("A").getNet())
        odb.dbInst_destroy(buffer)
        odb.dbNet_destroy(net)

    # Chain definition with the lockups in place
    cells_out = []
    lockups = [item for item in added_lockups if item["chain"] == chain["name"]]
    by_capture = {item["capture"]: item for item in lockups}
    for cell in new_cells:
        if cell["instance"] in by_capture:
            item = by_capture[cell["instance"]]
            cells_out.append({"instance": item["instance"], "kind": "lockup", "clock": "clk",
                              "parity": cells_out[-1]["parity"]})
        cells_out.append(cell)
    for place, cell in enumerate(item for item in cells_out if item["kind"] == "flop"):
        cell["parity"] = (place + 1) % 2
    for place, cell in enumerate(cells_out):
        if cell["kind"] == "lockup":
            cell["parity"] = cells_out[place - 1]["parity"]
    chain["cells"] = cells_out
    chain["lockups"] = chain["lockups"] + [{key: item[key] for key in ("instance", "clock", "launch", "capture", "reason", "hop_um")}
                                           for item in lockups]
block.globalConnect(False, False)

definition["generated_by"] = "flow/scan_reorder.py from 7_tree.odb and the stitch's definition; do not edit"
with open(f"{env['FLOW_BUILD']}/scan_chains.json", "w") as output:
    json.dump(definition, output, indent=1)

lines = [f"slack {corner} {'within' if same else 'between'} subtrees: {model[corner, same][0]:.1f} ps "
         f"{model[corner, same][1]:+.2f} ps/um {model[corner, same][2]:+.2f} x arrival difference, "
         f"over {model[corner, same][3]} hops" for corner in ("ss", "ff") for same in (True, False)] + \
    [f"margin {margin:g} ps"] + lines
lines.append(f"all: wire {before_total[0]:.0f} -> {after_total[0]:.0f} um, hops needing delay {before_total[1]} -> "
             f"{after_total[1]}, their need {before_total[2]:.0f} -> {after_total[2]:.0f} ps, "
             f"worst {before_total[3]:.1f} -> {after_total[3]:.1f} ps")
lines.append(f"lockups for skew {len(added_lockups)} (need over {lockup_need:g} ps)")
lines += [f"lockup {item['instance']}: {item['launch']} to {item['capture']}, {item['need_ps']} ps, {item['hop_um']} um"
          for item in added_lockups]
os.makedirs(f"{env['FLOW_BUILD']}/reports", exist_ok=True)
with open(f"{env['FLOW_BUILD']}/reports/scan_reorder.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

design.writeDb(f"{env['FLOW_BUILD']}/7_reorder.odb")
