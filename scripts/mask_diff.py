# Masks that differ between two releases of the block GDS, by layer XOR of the flat top cell
#   klayout -zz -rd base=OLD.gds -rd new=NEW.gds -rd report=REPORT.txt [-rd threads=4] -r scripts/mask_diff.py
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

for setting in ("base", "new", "report"):
    if setting not in globals():
        print(f"mask_diff: -rd {setting}=... is missing", file=sys.stderr)
        sys.exit(1)
thread_count = int(globals().get("threads", 4))
started = time.time()
lines = ["Mask difference report, written by scripts/mask_diff.py", f"base {base}", f"new  {new}"]

# Paths in the report
# Reports are committed with run records, so every absolute path is cut back to the folder that
# holds the kit's platforms/, the working folder, or the folder that holds both layouts.
working_folder = os.getcwd()
layout_folders = [os.path.dirname(os.path.abspath(path)) for path in (base, new)
                  if not os.path.abspath(path).startswith(working_folder + os.sep)]
if layout_folders:
    layout_root = os.path.commonpath(layout_folders)
    roots = layout_folders if layout_root == os.sep else [layout_root]
else:
    roots = []
roots.append(working_folder)


def finish(passed):
    lines.append(f"run time {time.time() - started:.0f} s")
    text = "\n".join(lines) + "\n"
    for root in sorted(set(roots) - {os.sep}, key=len, reverse=True):
        text = text.replace(root + os.sep, "")
    with open(report, "w") as stream:
        stream.write(text)
    print(text, end="")
    sys.exit(0 if passed else 1)


def stop(message):
    lines.append(f"FAIL {message}")
    finish(False)


# Kit layer names
# The layer properties give the names and the order of the metal stack. The LEF/DEF layer
# map of the technology file names the few layers that the properties leave unnamed (DIEAREA).
if "PLATFORM_DIR" in os.environ:
    platform = os.environ["PLATFORM_DIR"]
elif "FLOW_HOME" in os.environ:
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
else:
    stop("layer names: neither PLATFORM_DIR nor FLOW_HOME is set")
roots.append(os.path.dirname(os.path.dirname(os.path.abspath(platform))))
properties_path = os.path.join(platform, "KLayout/asap7.lyp")
technology_path = os.path.join(platform, "KLayout/asap7.lyt")
kit_names = {}
try:
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        if source and name:
            kit_names.setdefault((int(source[1]), int(source[2])), name)
    with open(technology_path) as stream:
        layer_map = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", stream.read(), re.S)
except (OSError, ElementTree.ParseError) as error:
    stop(f"layer names: {error}")
if not layer_map:
    stop(f"layer names: no LEF/DEF layer map in {technology_path}")
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map[1]):
    kit_names.setdefault((int(layer), int(datatype)), name)
lines.append(f"layer names from {properties_path} and {technology_path}")

stack = list(kit_names)


def base_name(key):
    return re.split(r"[ .]", kit_names[key])[0] if key in kit_names else f"{key[0]}/{key[1]}"


first_via = next((position for position, key in enumerate(stack) if base_name(key) == "V1"), None)
if first_via is None:
    stop(f"layer names: no V1 in {properties_path}")


# Only metal and via layers from M1 up may change. Every other layer, including one the
# kit does not name, counts as a base layer because it can't be placed in the stack.
# M1 may change only where a V1 cut was added or removed, since the cut brings its own
# M1 landing pad, and every datatype of M1 is held to that.
def is_base_layer(key):
    if key not in kit_names:
        return True
    if base_name(key) == "M1":
        return False
    return stack.index(key) < first_via or not re.fullmatch(r"[MV]\d+", base_name(key))


def stack_order(key):
    return (not is_base_layer(key), stack.index(key) if key in kit_names else len(stack), key)


cut_key = stack[first_via]
landing_keys = [key for key in stack if base_name(key) == "M1"]
landing_reach = 0.05
listed_pads = 40


# Both layouts
layouts = {}
for label, path in (("base", base), ("new", new)):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {label} {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{label} {path} has {len(tops)} top cells, expected one")
    if tops[0].bbox().empty():
        stop(f"{label} {path}: top cell {tops[0].name} is empty")
    layouts[label] = layout
base_layout = layouts["base"]
new_layout = layouts["new"]
base_top = base_layout.top_cell()
new_top = new_layout.top_cell()
if base_top.name != new_top.name:
    stop(f"top cells differ: {base_top.name} in base, {new_top.name} in new")
if base_layout.dbu != new_layout.dbu:
    stop(f"database units differ: {base_layout.dbu} um in base, {new_layout.dbu} um in new")
dbu = base_layout.dbu

# Layer XOR in tiles
# One tiling pass runs every layer, so the two files are walked once per tile. Tile
# outputs are clipped at tile edges, so each result is merged again before counting.
keys = sorted({(info.layer, info.datatype) for layout in layouts.values()
               for info in (layout.get_info(index) for index in layout.layer_indexes())}, key=stack_order)
processor = pya.TilingProcessor()
processor.threads = thread_count
processor.tile_size(20.0, 20.0)
processor.dbu = dbu
results = {}
added_cuts = pya.Region()
removed_cuts = pya.Region()
script = []
for number, key in enumerate(keys):
    info = pya.LayerInfo(*key)
    processor.input(f"base{number}", base_top.begin_shapes_rec(base_layout.layer(info)))
    processor.input(f"new{number}", new_top.begin_shapes_rec(new_layout.layer(info)))
    results[key] = pya.Region()
    processor.output(f"xor{number}", results[key])
    script.append(f"_output(xor{number}, base{number} ^ new{number})")
    if key == cut_key:
        processor.output("added_cuts", added_cuts)
        processor.output("removed_cuts", removed_cuts)
        script.append(f"_output(added_cuts, new{number} - base{number})")
        script.append(f"_output(removed_cuts, base{number} - new{number})")
processor.queue(";\n".join(script))
processor.execute("mask XOR")
lines.append(f"top cell {base_top.name}, {len(keys)} GDS layers compared (polygons only, texts are not compared), "
             f"{thread_count} threads")


def shape_count(region):
    return f"{region.count()} shape" + ("s" if region.count() != 1 else "")


def um(point):
    return f"({point.x * dbu:.3f}, {point.y * dbu:.3f})"


# Layer report
changed = []
for key in keys:
    shapes = results[key].merged()
    if shapes.is_empty():
        continue
    box = shapes.bbox()
    name = kit_names.get(key, "not named by the kit")
    lines.append(f"DIFF {key[0]}/{key[1]} {name}: {shape_count(shapes)}, bbox {um(box.p1)} to {um(box.p2)} um")
    changed.append((key, shapes))
lines.append(f"{len(changed)} of {len(keys)} layers differ")

masks = list(dict.fromkeys(base_name(key) for key, _ in changed))
lines.append(f"MASKS TO RECUT: {' '.join(masks) if masks else 'none'}")

# Base layers must match
verdicts = []
for key, shapes in changed:
    if not is_base_layer(key):
        continue
    centres = sorted((polygon.bbox().center() for polygon in shapes.each()), key=lambda point: (point.y, point.x))
    verdicts.append(f"FAIL {key[0]}/{key[1]} {kit_names.get(key, 'not named by the kit')} differs in "
                    f"{shape_count(shapes)}, at (um) {' '.join(um(point) for point in centres[:10])}")

# M1 landing pads
# Every M1 difference must lie wholly within landing_reach of a V1 cut that only one of the
# two files has, so that only pads pass and not M1 wire. The cut tells whether the pad was
# added or removed.
reach = round(landing_reach / dbu)
beside_added = added_cuts.merged().sized(reach)
beside_removed = removed_cuts.merged().sized(reach)
pads = []
for key, shapes in changed:
    if key not in landing_keys:
        continue
    name = f"{key[0]}/{key[1]} {kit_names[key]}"
    added_side = set(shapes.inside(beside_added).each())
    removed_side = set(shapes.inside(beside_removed).each())
    either_side = set(shapes.inside(beside_added + beside_removed).each())
    loose = pya.Region()
    for polygon in shapes.each():
        if polygon in added_side and polygon in removed_side:
            pads.append((name, polygon, "of a new and a removed V1 cut"))
        elif polygon in added_side:
            pads.append((name, polygon, "of a new V1 cut"))
        elif polygon in removed_side:
            pads.append((name, polygon, "of a removed V1 cut"))
        elif polygon in either_side:
            pads.append((name, polygon, "of a new and a removed V1 cut"))
        else:
            loose.insert(polygon)
    if loose.is_empty():
        continue
    centres = sorted((polygon.bbox().center() for polygon in loose.each()), key=lambda point: (point.y, point.x))
    verdicts.append(f"FAIL {name} differs in {shape_count(loose)} not wholly within {landing_reach} um of a new "
                    f"or removed V1 cut, at (um) {' '.join(um(point) for point in centres[:10])}")

pads.sort(key=lambda pad: (pad[0], pad[1].bbox().center().y, pad[1].bbox().center().x))
if pads:
    lines.append(f"M1 differs in {len(pads)} landing pad{'s' if len(pads) != 1 else ''} of new or removed V1 cuts "
                 f"(M1 within {landing_reach} um of the cut)")
for name, polygon, cause in pads[:listed_pads]:
    box = polygon.bbox()
    lines.append(f"PAD {name} at {um(box.center())} um, {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um: "
                 f"landing pad {cause}")
if len(pads) > listed_pads:
    lines.append(f"PAD ... {len(pads) - listed_pads} more not listed")

lines.extend(verdicts)
if not verdicts and pads:
    lines.append("PASS no layer below M1 differs, and every M1 difference is the landing pad of a new or removed V1 cut")
elif not verdicts:
    lines.append("PASS no layer below V1 differs")
finish(not verdicts)
