# Floorplan of olivine_cru: outline, rows, macro columns, keep-outs and pins
import math
import os
import re

import odb
import openroad

env = os.environ
tech = openroad.Tech()
design = openroad.Design(tech)

# Libraries and netlist
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(env["NETLIST"])
design.link(env["TOP"])
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap(value, grid):
    return int(math.ceil(value / grid - 1e-9)) * grid


def nearest(value, grid):
    return round(value / grid) * grid


def plain_name(item):
    return item.getName().replace("\\", "")


# Cell area after the scan swap: the synthesized cells and the scan flops that will
# replace the plain ones
macros = [inst for inst in block.getInsts() if inst.isBlock()]
cells = [inst for inst in block.getInsts() if not inst.isBlock()]


def master_area(master):
    return um(master.getWidth()) * um(master.getHeight())


cell_area = sum(master_area(inst.getMaster()) for inst in cells)
scan_growth = 0.0
for inst in cells:
    name = inst.getMaster().getName()
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", name)
    if match:
        scan_master = db.findMaster(f"SDFHx{match[1]}_ASAP7_75t_{match[2]}")
        scan_growth += master_area(scan_master) - master_area(inst.getMaster())
scanned_area = cell_area + scan_growth
macro_area = sum(master_area(inst.getMaster()) for inst in macros)


# Macros by type; rate bank b is lane b mod LANES, slot b div LANES
def find_macros(master_name):
    found = [inst for inst in macros if inst.getMaster().getName() == master_name]
    return sorted(found, key=plain_name)


lanes = int(env["LANES"])
banks = {}
for inst in find_macros("fakeram_256x64"):
    lane, slot = map(int, re.search(r"gen_lane\[(\d+)\].*gen_bank\[(\d+)\]", plain_name(inst)).groups())
    banks[slot * lanes + lane] = inst
assert sorted(banks) == list(range(8)), f"rate banks found: {sorted(banks)}"

index = find_macros("fakeram_256x128")
flow_table = find_macros("fakeram7_2048x39")
calendar = find_macros("fakeram7_256x32")
assert len(index) == 2 and len(flow_table) == 1 and len(calendar) == 1

# Outline at the starting utilization, 1.2 times as tall as wide. The width is kept on
# the site and M5 grids (0.432 um) and the height on the row and M4 grids (2.16 um), so
# that every macro placed on those grids has its pins on track.
x_grid = 0.432
y_grid = 2.16
utilization = float(env["CORE_UTILIZATION"])
aspect = float(env["ASPECT_RATIO"])
core_area = (scanned_area + macro_area) / utilization
core_width = nearest(math.sqrt(core_area / aspect), x_grid)
core_height = nearest(core_width * aspect, y_grid)
column_height = sum(um(inst.getMaster().getHeight()) for inst in index)
north_band = float(env["NORTH_BAND_UM"])
core_height = max(core_height, snap(column_height + north_band, y_grid))

# The outline was frozen at RTL freeze, so a later netlist keeps it whatever its area
if env.get("CORE_SIZE_UM"):
    core_width, core_height = (float(size) for size in env["CORE_SIZE_UM"].split())
margin = float(env["CORE_MARGIN_UM"])
die = odb.Rect(0, 0, to_dbu(core_width + 2 * margin), to_dbu(core_height + 2 * margin))
core = odb.Rect(to_dbu(margin), to_dbu(margin), to_dbu(margin + core_width), to_dbu(margin + core_height))

floorplan = design.getFloorplan()
site = floorplan.findSite("asap7sc7p5t")
floorplan.initFloorplan(die, core, site)
design.evalTclString(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# Macro columns. The plan gives each column's west edge on a 160 um wide core, and
# the columns are spread in proportion to the real width.
scale = core_width / 160.0


def column_x(plan_x):
    return margin + snap(plan_x * scale, x_grid)


# Stacked macros stand apart by at least a micron, on the next row and M4 grid line. Abutted,
# each macro's lowest M4 pin (rd_out[0], 48 nm above its edge) breaks M4 spacing to the
# obstruction of the macro below, which the router can't repair.
stack_gap = 1.0


def place_stack(stack, x, orient, y=margin):
    for inst in stack:
        inst.setOrient(orient)
        inst.setLocation(to_dbu(x), to_dbu(y))
        inst.setPlacementStatus("FIRM")
        y = margin + snap(y - margin + um(inst.getMaster().getHeight()) + stack_gap, y_grid)


# Pins face east (MY) in the index, west bank and flow table columns, and west (R0)
# in the east bank column, so that each lane sits between its two bank columns.
place_stack(index, column_x(12), "MY")
place_stack([banks[b] for b in (0, 2, 1, 3)], column_x(52), "MY")
place_stack([banks[b] for b in (4, 6, 5, 7)], column_x(96), "R0")

# The flow table stands back to back with the east bank column, as neither has pins
# on the shared face
bank_width = um(banks[4].getMaster().getWidth())
place_stack(flow_table, column_x(96) + snap(bank_width, x_grid), "MY")

# The calendar stands in the south-east corner of the pacer strip, pins west toward
# the pacer logic, so that the east pins above it stay free.
calendar_width = um(calendar[0].getMaster().getWidth())
calendar_x = margin + core_width - snap(calendar_width, x_grid)
place_stack(calendar, calendar_x, "R0")

# Keep-outs. Rows stop a halo short of every macro face (cut when the taps go in).
# Each pin face also gets a soft blockage beyond the halo that global placement leaves
# empty, with room at half density for five hold buffers on every input; detailed
# placement and repair may still fill it.
row_halo = float(env["MACRO_ROW_HALO_UM"])
hold_buffer = db.findMaster("BUFx2_ASAP7_75t_L")
hold_area = 5 * master_area(hold_buffer) / 0.5
macro_lines = []
for inst in macros:
    outline = inst.getBBox()
    inputs = sum(1 for mterm in inst.getMaster().getMTerms()
                 if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL")
    depth = snap(row_halo + inputs * hold_area / um(outline.getDY()), x_grid)
    if inst.getOrient() == "MY":
        soft = (outline.xMax(), min(outline.xMax() + to_dbu(depth), core.xMax()))
    else:
        soft = (max(outline.xMin() - to_dbu(depth), core.xMin()), outline.xMin())
    odb.dbBlockage_create(block, soft[0], outline.yMin(), soft[1], outline.yMax()).setSoft()
    macro_lines.append(f"macro {plain_name(inst)} {inst.getOrient()} at ({um(outline.xMin()):.3f}, "
                       f"{um(outline.yMin()):.3f}) pin-face keep-out {depth:.3f} um for {inputs} inputs")

# Pins by edge. Each group is spread evenly over its share of the edge, counted from
# the south-west corner, in bus order.
def scan_pairs(chains):
    return [name for i in chains for name in (f"scan_in[{i}]", f"scan_out[{i}]")]


pin_groups = {
    "west": [
        (["quench_*"], 0.04, 0.80),
        (["enqueue_*"], 0.84, 0.98),
    ],
    "east": [
        (["rate_update_*"], 0.26, 0.58),
        (["release_*"], 0.62, 0.96),
    ],
    "north": [
        (scan_pairs(range(8)), 0.02, 0.18),
        (["trst_n", "tck", "tms", "tdi", "tdo", "test_mode", "scan_en"], 0.20, 0.30),
        (["clk", "rst_n"], 0.48, 0.50),
        (["hclk", "hresetn", "ahb_*"], 0.54, 0.80),
        (scan_pairs(range(8, 16)), 0.82, 0.98),
    ],
}


def name_matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def bus_order(term):
    match = re.fullmatch(r"(.*)\[(\d+)\]", plain_name(term))
    return (match[1], int(match[2])) if match else (plain_name(term), -1)


def pin_box(edge, center, width, length):
    if edge == "west":
        return die.xMin(), center - width // 2, die.xMin() + length, center + width // 2
    if edge == "east":
        return die.xMax() - length, center - width // 2, die.xMax(), center + width // 2
    return center - width // 2, die.yMax() - length, center + width // 2, die.yMax()


pin_layers = {"west": "M4", "east": "M4", "north": "M5"}
pin_length = to_dbu(0.3)
unassigned = list(block.getBTerms())
for edge, groups in pin_groups.items():
    layer = db.getTech().findLayer(pin_layers[edge])
    grid = block.findTrackGrid(layer)
    if edge == "north":
        tracks, low, length = grid.getGridX(), core.xMin(), core.dx()
    else:
        tracks, low, length = grid.getGridY(), core.yMin(), core.dy()
    for patterns, start, end in groups:
        terms = []
        for pattern in patterns:
            matches = [term for term in unassigned if name_matches(plain_name(term), pattern)]
            terms += sorted(matches, key=bus_order)
            unassigned = [term for term in unassigned if term not in matches]
        usable = [track for track in tracks if low + start * length <= track <= low + end * length]
        step = len(usable) / max(len(terms), 1)
        assert step >= 2, f"{edge} section {start}-{end} too short for {len(terms)} pins"
        for n, term in enumerate(terms):
            pin = odb.dbBPin_create(term)
            odb.dbBox_create(pin, layer, *pin_box(edge, usable[int((n + 0.5) * step)], layer.getWidth(), pin_length))
            pin.setPlacementStatus("FIRM")
assert not unassigned, f"ports without an edge: {[plain_name(term) for term in unassigned]}"

# Figures
figures = [
    f"cell_area_um2 {cell_area:.1f}",
    f"scan_growth_um2 {scan_growth:.1f}",
    f"scanned_cell_area_um2 {scanned_area:.1f}",
    f"macro_area_um2 {macro_area:.1f}",
    f"core_um {core_width:.3f} x {core_height:.3f}",
    f"core_area_um2 {core_width * core_height:.1f}",
    f"height_over_width {core_height / core_width:.3f}",
    f"die_um {um(die.dx()):.3f} x {um(die.dy()):.3f}",
    f"north_band_um {core_height - column_height:.2f}",
    f"utilization_after_scan_pct {100 * (scanned_area + macro_area) / (core_width * core_height):.1f}",
    f"utilization_as_synthesized_pct {100 * (cell_area + macro_area) / (core_width * core_height):.1f}",
]
os.makedirs(f"{env['FLOW_BUILD']}/reports", exist_ok=True)
with open(f"{env['FLOW_BUILD']}/reports/floorplan.txt", "w") as report:
    report.write("\n".join(macro_lines + figures) + "\n")
print("\n".join(figures))

design.writeDb(f"{env['FLOW_BUILD']}/2_floorplan.odb")
