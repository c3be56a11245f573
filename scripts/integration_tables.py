#!/usr/bin/env python3
# Clock and pin tables of the integration notes, from one run's reports and hand-off views
import argparse
import fnmatch
import re
import sys
from pathlib import Path

PIN_GROUPS = [
    ("``quench_*``", ["quench_*"]),
    ("``enqueue_*``", ["enqueue_*"]),
    ("``rate_update_*``", ["rate_update_*"]),
    ("``release_*``", ["release_*"]),
    ("``scan_in`` and ``scan_out`` of chains 0 to 7", [f"scan_{way}[{chain}]" for chain in range(8) for way in ("in", "out")]),
    ("``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, ``scan_en``",
     ["trst_n", "tck", "tms", "tdi", "tdo", "test_mode", "scan_en"]),
    ("``clk``, ``rst_n``", ["clk", "rst_n"]),
    ("``hclk``, ``hresetn``, ``ahb_*``", ["hclk", "hresetn", "ahb_*"]),
    ("``scan_in`` and ``scan_out`` of chains 8 to 15",
     [f"scan_{way}[{chain}]" for chain in range(8, 16) for way in ("in", "out")]),
]
EDGES = ["west", "east", "north", "south"]

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="name of the run, as the notes cite it")
parser.add_argument("--build", required=True, help="the run's flow folder, with reports/ and views/")
parser.add_argument("--top", default="olivine_cru")
parser.add_argument("--out", default="doc/integration_tables.rst")
args = parser.parse_args()
build = Path(args.build)


def fail(message):
    sys.exit(f"integration_tables: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} missing")
    return path.read_text()


def table(caption, widths, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


# Clock trees, from the report of the ECO stage
eco = read(build / "reports" / "10_eco.txt")
periods = {name: float(period) for name, period in
           re.findall(r"^create_clock -name (\S+) -period (\S+)", read(build / "views" / "sdc" / "func.sdc"), re.M)}
if not periods:
    fail("no clock in the hand-off func.sdc")
trees = []
for clock, period in periods.items():
    found = {}
    for corner in ("ss", "ff"):
        arrival = re.search(rf"^{clock}_arrival_{corner}\s+mean (\S+), min (\S+), max (\S+) ps over (\d+) sinks", eco, re.M)
        offset = re.search(rf"^{clock}_port_offset_{corner}\s+(\S+) ps \(window (\S+)\)", eco, re.M)
        if not arrival or not offset:
            fail(f"no arrival or port offset of {clock} at {corner} in {build / 'reports' / '10_eco.txt'}")
        found[corner] = arrival.groups() + offset.groups()
    if found["ss"][3] != found["ff"][3] or found["ss"][5] != found["ff"][5]:
        fail(f"{clock} has different sinks or windows at SS and FF")
    trees.append([f"``{clock}``", f"{1e6 / period:.0f} MHz", f"{int(found['ss'][3]):,}",
                  f"{found['ss'][0]}, {found['ss'][1]} to {found['ss'][2]}",
                  f"{found['ff'][0]}, {found['ff'][1]} to {found['ff'][2]}",
                  f"{found['ss'][4]} / {found['ff'][4]} ({found['ss'][5]})"])

# The arrivals that the port delays of the hand-off constraints count from
references = []
for clock, mean_ss, mean_ff, register, at_ss, at_ff in re.findall(
        r"^#\s+(\S+)\s+mean SS (\S+), FF (\S+); register (\S+) at SS (\S+), FF (\S+)$",
        read(build / "views" / "sdc" / "func.sdc"), re.M):
    references.append([f"``{clock}``", mean_ss, mean_ff, f"``{register}``", f"{at_ss} / {at_ff}"])
if sorted(row[0] for row in references) != sorted(f"``{clock}``" for clock in periods):
    fail("the hand-off func.sdc does not give the mean arrival of every clock")

# Pins, from the abstract LEF
lef = read(build / "views" / f"{args.top}.lef")
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M)
core = re.search(r"^core_um (\S+) x (\S+)", read(build / "reports" / "floorplan.txt"), re.M)
if not size or not core:
    fail("no die size in the LEF or no core size in the floorplan report")
die = tuple(map(float, size.groups()))
core_size = tuple(map(float, core.groups()))
margin = ((die[0] - core_size[0]) / 2, (die[1] - core_size[1]) / 2)
pins = {}
for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s", lef, re.M | re.S):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    layer = re.search(r"LAYER (\S+) ;", body)
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
    if not layer or not rect:
        fail(f"pin {name} has no shape in the LEF")
    x0, y0, x1, y1 = map(float, rect.groups())
    edge = "west" if x0 == 0 else "east" if x1 == die[0] else "north" if y1 == die[1] else "south" if y0 == 0 else None
    if edge is None:
        fail(f"pin {name} is not on an edge")
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    pins[name] = (edge, layer[1], along)

placed = []
unassigned = set(pins)
for label, patterns in PIN_GROUPS:
    members = [name for name in sorted(unassigned) if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))
                                                          for pattern in patterns)]
    if not members:
        fail(f"no pin in the group {label}")
    unassigned -= set(members)
    edges = {pins[name][0] for name in members}
    layers = {pins[name][1] for name in members}
    if len(edges) != 1 or len(layers) != 1:
        fail(f"the group {label} spans edges {edges} or layers {layers}")
    edge = edges.pop()
    low, length = (margin[1], core_size[1]) if edge in ("west", "east") else (margin[0], core_size[0])
    first = min(pins[name][2] for name in members)
    last = max(pins[name][2] for name in members)
    placed.append((EDGES.index(edge), first, [edge, layers.pop(), label, str(len(members)), f"{first:.3f} to {last:.3f}",
                                              f"{100 * (first - low) / length:.1f}% to {100 * (last - low) / length:.1f}%"]))
if unassigned:
    fail(f"pins in no group: {' '.join(sorted(unassigned))}")
placed.sort(key=lambda entry: entry[:2])

lines = [f".. Generated by scripts/integration_tables.py from the reports and hand-off views of run {args.run}.",
         "   Do not edit; run the script again on the run that the notes name.", ""]
lines += [".. clock-trees-start", ""]
lines += table(f"Clock trees, run ``{args.run}``", [9, 11, 8, 24, 24, 24],
               ["Clock", "Frequency", "Sinks", "SS mean, min to max (ps)", "FF mean, min to max (ps)",
                "Port offset SS / FF (window), ps"], trees)
lines += ["", ".. clock-trees-end", "", ".. mean-arrival-start", ""]
lines += table(f"Mean register arrival behind each clock pin, run ``{args.run}``", [10, 14, 14, 44, 18],
               ["Clock", "SS (ps)", "FF (ps)", "Reference register of the port delays", "Its arrival SS / FF (ps)"],
               references)
lines += ["", ".. mean-arrival-end", "", ".. pins-start", ""]
lines += table(f"Signal pins, run ``{args.run}``", [8, 8, 36, 8, 20, 20],
               ["Edge", "Layer", "Ports", "Pins", "Pin centres from the south or west end (um)", "Share of the core edge"],
               [entry[2] for entry in placed])
lines += ["", ".. pins-end"]
Path(args.out).write_text("\n".join(lines) + "\n")
print(f"integration_tables: {args.out} written from run {args.run} ({len(trees)} clocks, {len(pins)} signal pins)")
