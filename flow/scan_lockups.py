# Lockup latches on the scan hops that the built trees leave far short of hold
import json
import os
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
margin = float(env["SCAN_HOLD_MARGIN_PS"])
lockup_need = float(env["SCAN_LOCKUP_NEED_PS"])
lockup_master = db.findMaster(env["SCAN_LOCKUP_CELL"])


def plain(name):
    return name.replace("\\", "")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / microns, (box.yMin() + box.yMax()) / 2 / microns)


# Worst hold slack of each hop over SS and FF, keyed by launching and capturing instance
slack = defaultdict(lambda: float("inf"))
with open(f"{env['FLOW_BUILD']}/scan_hops.tsv") as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[0] not in ("ss", "ff"):
            raise SystemExit(f"scan_hops.tsv: unread line: {line.strip()}")
        key = (plain(fields[1]).rsplit("/", 1)[0], plain(fields[2]).rsplit("/", 1)[0])
        slack[key] = min(slack[key], float(fields[3]))
assert slack, "scan_hops.tsv holds no hold paths"

definition = json.load(open(f"{env['FLOW_BUILD']}/5_stitch_chains.json"))
insts = {plain(inst.getName()): inst for inst in block.getInsts()}

lines = [f"margin {margin:g} ps, lockup where a hop is short of it by more than {lockup_need:g} ps"]
short_total, need_total, added = 0, 0.0, []
for chain in definition["chains"]:
    cells = chain["cells"]
    clock_of = {cell["instance"]: cell["clock"] for cell in cells}
    hops = [(first["instance"], second["instance"]) for first, second in zip(cells, cells[1:])
            if first["kind"] == "flop" and second["kind"] == "flop" and first["clock"] == second["clock"]]
    missing = [hop for hop in hops if hop not in slack]
    assert not missing, f"{chain['name']}: no hold path for the hop {missing[0][0]} to {missing[0][1]}"
    needs = {hop: margin - slack[hop] for hop in hops}
    short = [hop for hop in hops if needs[hop] > 0]
    chosen = [hop for hop in hops if needs[hop] > lockup_need]
    short_total += len(short)
    need_total += sum(needs[hop] for hop in short)
    lines.append(f"{chain['name']}: {len(hops)} hops, {len(short)} short by {sum(needs[hop] for hop in short):.0f} ps in all, "
                 f"worst {max(needs.values()):.1f} ps, {len(chosen)} lockups")

    # A latch transparent while its clock is low, on the launching flop's own clock net
    lockups = []
    for launch_name, capture_name in chosen:
        launch = insts[launch_name]
        name = f"scan_{chain['name']}_skew_lockup{len(lockups)}"
        latch = odb.dbInst_create(block, lockup_master, name)
        latch.setLocation(*launch.getLocation())
        latch.setPlacementStatus("PLACED")
        latch.findITerm("CLK").connect(launch.findITerm("CLK").getNet())
        scan_input = insts[capture_name].findITerm("SI")
        latch.findITerm("D").connect(scan_input.getNet())
        scan_input.disconnect()
        output = odb.dbNet_create(block, f"{name}_q")
        latch.findITerm("Q").connect(output)
        scan_input.connect(output)
        (x0, y0), (x1, y1) = center(launch), center(insts[capture_name])
        lockups.append({"instance": name, "clock": clock_of[launch_name], "launch": launch_name,
                        "capture": capture_name, "reason": "clock skew", "hop_um": round(abs(x0 - x1) + abs(y0 - y1), 1),
                        "short_ps": round(needs[launch_name, capture_name], 1)})

    # Chain definition with the latches in place; a latch passes its flop's bit on unchanged
    by_capture = {item["capture"]: item for item in lockups}
    cells_out = []
    for cell in cells:
        if cell["instance"] in by_capture:
            item = by_capture[cell["instance"]]
            cells_out.append({"instance": item["instance"], "kind": "lockup", "clock": item["clock"],
                              "parity": cells_out[-1]["parity"]})
        cells_out.append(cell)
    chain["cells"] = cells_out
    chain["lockups"] += [{key: value for key, value in item.items() if key != "short_ps"} for item in lockups]
    added += lockups
block.globalConnect(False, False)

definition["generated_by"] = "flow/scan_lockups.py from 7_tree.odb and the stitch's definition; do not edit"
with open(f"{env['FLOW_BUILD']}/scan_chains.json", "w") as output:
    json.dump(definition, output, indent=1)

lines.append(f"all: {short_total} hops short by {need_total:.0f} ps in all, {len(added)} lockups")
lines += [f"lockup {item['instance']}: {item['launch']} to {item['capture']}, short by {item['short_ps']} ps, {item['hop_um']} um"
          for item in added]
os.makedirs(f"{env['FLOW_BUILD']}/reports", exist_ok=True)
with open(f"{env['FLOW_BUILD']}/reports/scan_lockups.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith("lockup ")))

design.writeDb(f"{env['FLOW_BUILD']}/7_lockups.odb")
