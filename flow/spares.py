# Spare-cell clusters for metal-only ECOs, fixed on a grid before global placement
import os
from collections import Counter

import numpy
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


# Grid points on a triangular lattice: columns a pitch apart, points down each column a
# second pitch apart, every other column shifted by half of it. At the square grid's density
# this brings the farthest point of the core from about 0.71 to 0.62 of the square pitch.
# A point is moved to the nearest place where the whole cluster fits, within half a column
# pitch and a cluster across, and two rows up or down. A point on a macro column gets the
# nearest place on each side of it instead, within a column pitch.
core = block.getCoreArea()
pitch_x, pitch_y = (to_dbu(float(value)) for value in env["SPARE_PITCH_UM"].split())
offset_x, offset_y = (to_dbu(float(value)) for value in env["SPARE_OFFSET_UM"].split())
cluster_width = max(sum(master.getWidth() for master in row) for row in cluster_rows)
reach = (pitch_x // 2 + cluster_width) // site_width
wide_reach = (pitch_x + cluster_width) // site_width


def find_spot(base_x, base_index, steps):
    for step in steps:
        for row_step in (0, -1, 1, -2, 2):
            index = base_index + row_step
            if not 0 <= index < len(row_ys):
                continue
            orients = cluster_fits(base_x + step * site_width, row_ys[index])
            if orients:
                return (base_x + step * site_width, row_ys[index], orients)
    return None


def take(spot):
    for offset, row in enumerate(cluster_rows):
        occupied[spot[1] + offset * row_height].append((spot[0], spot[0] + sum(m.getWidth() for m in row)))


placed = []
split = []
dropped = []
for column, grid_x in enumerate(range(core.xMin() + offset_x, core.xMax(), pitch_x)):
    first_y = core.yMin() + offset_y + (pitch_y // 2 if column % 2 else 0)
    grid_ys = list(range(first_y, core.yMax(), pitch_y))
    extra = len(grid_ys)
    for line, grid_y in enumerate(grid_ys):
        base_x = core.xMin() + (grid_x - cluster_width // 2 - core.xMin()) // site_width * site_width
        base_index = row_ys.index(min(row_ys, key=lambda y: abs(y - grid_y)))
        spot = find_spot(base_x, base_index, sorted(range(-reach, reach + 1), key=abs))
        if spot:
            placed.append((f"c{column:02d}_r{line:02d}", grid_x, grid_y, spot))
            take(spot)
            continue
        sides = [find_spot(base_x, base_index, range(-reach, -wide_reach - 1, -1)),
                 find_spot(base_x, base_index, range(reach, wide_reach + 1))]
        sides = [spot for spot in sides if spot]
        if not sides:
            dropped.append((um(grid_x), um(grid_y)))
            continue
        split.append((um(grid_x), um(grid_y), len(sides)))
        for spot in sides:
            placed.append((f"c{column:02d}_r{extra:02d}", grid_x, grid_y, spot))
            take(spot)
            extra += 1

# Reach. Cell sites are sampled every micron along each row, and while a sample lies
# farther than SPARE_REACH_UM from the nearest spare of some type, a further cluster goes
# in at the nearest place to the farthest sample. The lattice alone leaves gaps beside the
# macro columns, which are wider than its pitch.
target = float(env["SPARE_REACH_UM"])
kinds = sorted({master.getName() for row in cluster_rows for master in row})
cluster_offsets = {}
for offset, row in enumerate(cluster_rows):
    cursor = 0
    for master in row:
        cluster_offsets.setdefault(master.getName(), []).append(
            (um(cursor + master.getWidth() / 2), um(offset * row_height + row_height / 2)))
        cursor += master.getWidth()
samples = []
for y in row_ys:
    for low, high, _ in segments[y]:
        x = low + dbu // 2
        while x < high:
            if not any(box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax() for box in keep_outs):
                samples.append((um(x), um(y + row_height / 2)))
            x += dbu
sample_x = numpy.array([x for x, _ in samples])
sample_y = numpy.array([y for _, y in samples])
nearest = {kind: numpy.full(len(samples), numpy.inf) for kind in kinds}


def cover(spot):
    for kind in kinds:
        for cell_x, cell_y in cluster_offsets[kind]:
            distance = numpy.hypot(sample_x - (um(spot[0]) + cell_x), sample_y - (um(spot[1]) + cell_y))
            numpy.minimum(nearest[kind], distance, out=nearest[kind])


for label, grid_x, grid_y, spot in placed:
    cover(spot)
added = []
while True:
    farthest = numpy.max([nearest[kind] for kind in kinds], axis=0)
    worst = int(numpy.argmax(farthest))
    reach_now = float(farthest[worst])
    if reach_now <= target:
        break
    x, y = samples[worst]
    base_x = core.xMin() + (to_dbu(x) - cluster_width // 2 - core.xMin()) // site_width * site_width
    base_index = row_ys.index(min(row_ys, key=lambda row_y: abs(row_y - to_dbu(y))))
    spot = find_spot(base_x, base_index, sorted(range(-wide_reach, wide_reach + 1), key=abs))
    assert spot, f"no place for a spare cluster near ({x:.1f}, {y:.1f})"
    placed.append((f"c99_r{len(added):02d}", to_dbu(x), to_dbu(y), spot))
    added.append((x, y, reach_now))
    take(spot)
    cover(spot)
    assert max(nearest[kind][worst] for kind in kinds) < reach_now, f"a cluster at ({x:.1f}, {y:.1f}) does not reach it"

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
lines = [f"clusters {len(placed)} on a {um(pitch_x):g} by {um(pitch_y):g} um staggered grid, "
         f"{len(split)} grid points split to both sides of a macro, {len(dropped)} dropped"]
lines += [f"split at ({x:.1f}, {y:.1f}) into {count}" for x, y, count in split]
lines += [f"dropped at ({x:.1f}, {y:.1f})" for x, y in dropped]
lines += [f"added at ({x:.1f}, {y:.1f}), {reach:.1f} um from a spare" for x, y, reach in added]
lines.append(f"reach_um {max(float(nearest[kind].max()) for kind in kinds):.1f} (row sites every micron, target {target:g})")
lines += [f"{name} {count}" for name, count in sorted(counts.items())]
lines.append(f"spare_area_um2 {area / dbu / dbu:.1f}")
os.makedirs(f"{env['FLOW_BUILD']}/reports", exist_ok=True)
with open(f"{env['FLOW_BUILD']}/reports/spares.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

design.writeDb(f"{env['FLOW_BUILD']}/4_spares.odb")
