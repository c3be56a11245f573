# Spare cells of a database: count by type, area share and reach from every standard cell
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]])

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--map", required=True, help="JSON of the die, macros and spares, for the picture")
    parser.add_argument("--reach-um", type=float, default=15.0, help="planned distance to the nearest spare of each type")
    parser.add_argument("--min-share-pct", type=float, default=1.5)
    parser.add_argument("--used", help="an ECO's patch report, whose spares_used are left out of the tie-off check and the reach")
    args = parser.parse_args()
    used = json.load(open(args.used))["spares_used"] if args.used else {}

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    if database.getChip() is None:
        sys.exit(f"spares: {args.odb} holds no design")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def center(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu

    def area(inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / dbu / dbu

    # Standard cells and spares
    spares = defaultdict(list)
    spare_area = 0.0
    cell_area = 0.0
    cells = []
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            macros.append([value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
            continue
        if PHYSICAL.match(master.getName()):
            continue
        cell_area += area(inst)
        if inst.getName().startswith("spare_"):
            spare_area += area(inst)
            if inst.getName() not in used:
                spares[master.getName()].append(center(inst))
        else:
            cells.append(center(inst))
    if not spares or not cells:
        sys.exit(f"spares: {len(spares)} spare types and {len(cells)} standard cells in {args.odb}")

    # Tie-off: every spare input on a tie net, every spare output open
    faults = []
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_") or inst.getMaster().getName().startswith("TIE"):
            continue
        if inst.getName() in used:
            if inst.getMaster().getName().split("_ASAP7")[0] != used[inst.getName()]:
                faults.append(f"{inst.getName()} is not the {used[inst.getName()]} that the patch used")
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.isInputSignal() and (net is None or not net.getName().startswith("spare_")):
                faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is not tied")
            if iterm.isOutputSignal() and net is not None:
                faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives {net.getName()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")

    # Distance from each standard cell to the nearest spare of each type, on a coarse bucket grid
    lines = [f"spares in {args.odb}", ""]
    if used:
        missing = sorted(set(used) - {inst.getName() for inst in block.getInsts()})
        faults += [f"{name} used by the patch is not in the database" for name in missing]
        lines.append(f"used by the ECO ({len(used)}):")
        lines += [f"  {name} {kind}" for name, kind in sorted(used.items())]
        counts = defaultdict(int)
        for kind in used.values():
            counts[kind] += 1
        lines.append("used by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
        lines += ["", "unused spares:"]
    lines.append(f"{'type':28s} {'count':>6s} {'reach_um':>9s}  farthest cell at")
    worst_reach = 0.0
    for name in sorted(spares):
        points = spares[name]
        buckets = defaultdict(list)
        size = 10.0
        for x, y in points:
            buckets[(int(x // size), int(y // size))].append((x, y))
        reach = 0.0
        farthest = None
        for x, y in cells:
            best = math.inf
            ring = 0
            while True:
                bx, by = int(x // size), int(y // size)
                for i in range(bx - ring, bx + ring + 1):
                    for j in range(by - ring, by + ring + 1):
                        if max(abs(i - bx), abs(j - by)) != ring:
                            continue
                        for px, py in buckets.get((i, j), ()):
                            best = min(best, math.hypot(px - x, py - y))
                if best <= ring * size:
                    break
                ring += 1
            if best > reach:
                reach, farthest = best, (x, y)
        worst_reach = max(worst_reach, reach)
        lines.append(f"{name:28s} {len(points):6d} {reach:9.1f}  ({farthest[0]:.1f}, {farthest[1]:.1f})")
    share = 100 * spare_area / cell_area
    clusters = len({re.match(r"spare_(c\d+_r\d+)_", inst.getName())[1] for inst in block.getInsts()
                    if inst.getName().startswith("spare_")})
    lines += [
        "",
        f"clusters {clusters}",
        f"spare_cells {sum(len(points) for points in spares.values()) + len(used)} ({len(used)} used)",
        f"spare_area_um2 {spare_area:.1f}",
        f"standard_cell_area_um2 {cell_area:.1f} (taps and fill left out, spares counted)",
        f"spare_share_pct {share:.2f}",
        f"reach_um {worst_reach:.1f} (largest over all types, {len(cells)} standard cells)",
        f"tie_off_faults {len(faults)}",
    ]
    lines += [f"  {fault}" for fault in faults[:20]]
    # After an ECO the used spares leave gaps, so the reach of the rest is given, not judged
    reach_met = worst_reach <= args.reach_um or bool(used)
    verdict = not faults and share >= args.min_share_pct and reach_met
    bar = f"reach of unused spares given only" if used else f"reach at most {args.reach_um:.1f} um"
    lines.append(f"SPARES {'PASS' if verdict else 'FAIL'} ({bar}, share at least {args.min_share_pct}%)")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    die = block.getDieArea()
    with open(args.map, "w") as picture:
        json.dump({"die": [die.xMax() / dbu, die.yMax() / dbu], "macros": macros,
                   "spares": {name: points for name, points in spares.items()}, "reach_um": args.reach_um}, picture)
    sys.exit(0 if verdict else 1)


main()
