# Spare-cell clusters for metal-only ECOs, fixed on a grid before global placement
import os
from collections import Counter

import odb
import openroad

env = os.environ
tech = openroad.Tech()
design = openroad.Design(tech)

tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design.readDb(f"{env['FLOW_BUILD']}/4_pdn.odb")
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def um(value):
    return value / dbu


# Cluster contents, two rows a cluster. Each row lists "MASTER:COUNT" items.
rows_of_cluster = [[item.split(":") for item in row.split()] for row in env["SPARE_ROWS"].split("/")]
cluster_rows = [[db.findMaster(name) for name, count in row for _ in range(int(count))] for row in rows_of_cluster]
missing = [name for row in rows_of_cluster for name, _ in row if db.findMaster(name) is None]
assert not missing, f"spare masters not found: {missing}"
tie_high_master = db.findMaster(env["SPARE_TIE_HIGH"])
tie_low_master = db.findMaster(env["SPARE_TIE_LOW"])
assert any(master == tie_high_master for row in cluster_rows for master in row)
assert any(master == tie_low_master for row in cluster_rows for master in row)

# Free row segments by row origin y, and what already stands in them (taps, endcaps)
segments = {}
for row in block.getRows():
    box = row.getBBox()
    segments.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getOrient()))
row_ys = sorted(segments)
row_height = row_ys[1] - row_ys[0]
site_width = next(iter(block.getRows())).getSite().getWidth()
occupied = {y: [] for y in row_ys}
for inst in block.getInsts():
    if inst.isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for y in row_ys:
        if box.yMin() <= y < box.yMax():
            occupied[y].append((box.xMin(), box.xMax()))

# Soft keep-outs hold the macro pins' hold buffers, so clusters stay out of them too
keep_outs = [blockage.getBBox() for blockage in block.getBlockages()]


def row_fits(y, x_low, x_high):
    if y not in segments:
        return None
    orient = next((orient for low, high, orient in segments[y] if low <= x_low and x_high <= high), None)
    if orient is None:
        return None
    if any(low < x_high and x_low < high for low, high in occupied[y]):
        return None
    if any(box.xMin() < x_high and x_low < box.xMax() and box.yMin() < y + row_height and y < box.yMax()
           for box in keep_outs):
        return None
    return orient


def cluster_fits(x, y):
    orients = []
    for offset, row in enumerate(cluster_rows):
        width = sum(master.getWidth() for master in row)
        orient = row_fits(y + offset * row_height, x, x + width)
        if orient is None:
            return None
        orients.append(orient)
    return orients


# Grid points, each moved to the nearest place where the whole cluster fits. A point
# with no such place within half a pitch and a cluster across, and two rows up or down, is dropped,
# since the neighbouring clusters reach that area.
core = block.getCoreArea()
pitch = to_dbu(float(env["SPARE_PITCH_UM"]))
offset_x, offset_y = (to_dbu(float(value)) for value in env["SPARE_OFFSET_UM"].split())
cluster_width = max(sum(master.getWidth() for master in row) for row in cluster_rows)
reach = (pitch // 2 + cluster_width) // site_width
x_steps = sorted(range(-reach, reach + 1), key=abs)
placed = []
dropped = []
column = 0
for grid_x in range(core.xMin() + offset_x, core.xMax(), pitch):
    line = 0
    for grid_y in range(core.yMin() + offset_y, core.yMax(), pitch):
        base_x = core.xMin() + (grid_x - cluster_width // 2 - core.xMin()) // site_width * site_width
        base_y = min(row_ys, key=lambda y: abs(y - grid_y))
        base_index = row_ys.index(base_y)
        spot = None
        for step in x_steps:
            for row_step in (0, -1, 1, -2, 2):
                index = base_index + row_step
                if not 0 <= index < len(row_ys):
                    continue
                orients = cluster_fits(base_x + step * site_width, row_ys[index])
                if orients:
                    spot = (base_x + step * site_width, row_ys[index], orients)
                    break
            if spot:
                break
        if spot:
            placed.append((f"c{column:02d}_r{line:02d}", grid_x, grid_y, spot))
            for offset, row in enumerate(cluster_rows):
                occupied[spot[1] + offset * row_height].append((spot[0], spot[0] + sum(m.getWidth() for m in row)))
        else:
            dropped.append((um(grid_x), um(grid_y)))
        line += 1
    column += 1

# Cells, tie nets and power. Logic inputs are tied low through the cluster's TIELO, a flop's
# clock too, and the reset flop's SETN high through its TIEHI, with RESETN low so that the
# spare flop holds a known state. Outputs stay open.
vdd = block.findNet("VDD")
vss = block.findNet("VSS")
counts = Counter()
area = 0
for label, grid_x, grid_y, (x, y, orients) in placed:
    tie_low = odb.dbNet_create(block, f"spare_{label}_tie_low")
    tie_high = odb.dbNet_create(block, f"spare_{label}_tie_high")
    number = Counter()
    for offset, row in enumerate(cluster_rows):
        cursor = x
        for master in row:
            kind = master.getName().split("_ASAP7")[0]
            inst = odb.dbInst_create(block, master, f"spare_{label}_{kind}_{number[kind]}")
            number[kind] += 1
            counts[master.getName()] += 1
            area += master.getWidth() * master.getHeight()
            inst.setOrient(orients[offset])
            inst.setLocation(cursor, y + offset * row_height)
            inst.setPlacementStatus("FIRM")
            cursor += master.getWidth()
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() == "POWER":
                    iterm.connect(vdd)
                elif mterm.getSigType() == "GROUND":
                    iterm.connect(vss)
                elif master == tie_high_master:
                    iterm.connect(tie_high)
                elif master == tie_low_master:
                    iterm.connect(tie_low)
                elif mterm.getIoType() == "INPUT":
                    iterm.connect(tie_high if mterm.getName() == "SETN" else tie_low)

            # The tree builder stops on a flop that is dont_touch, so flops are only fixed
            if not master.getName().startswith("DFF"):
                inst.setDoNotTouch(True)
    tie_low.setDoNotTouch(True)
    tie_high.setDoNotTouch(True)

for net in (vdd, vss):
    net.setSpecial()

# Figures
lines = [f"clusters {len(placed)} on a {um(pitch):g} um grid, {len(dropped)} grid points dropped"]
lines += [f"dropped at ({x:.1f}, {y:.1f})" for x, y in dropped]
lines += [f"{name} {count}" for name, count in sorted(counts.items())]
lines.append(f"spare_area_um2 {area / dbu / dbu:.1f}")
os.makedirs(f"{env['FLOW_BUILD']}/reports", exist_ok=True)
with open(f"{env['FLOW_BUILD']}/reports/spares.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

design.writeDb(f"{env['FLOW_BUILD']}/4_spares.odb")
