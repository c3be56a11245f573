# Static IR drop map of VDD and VSS, drawn by KLayout from sign-off's ir results
#
# Each square micron takes the largest drop of any supply pin in it (ir/NET.voltage.csv,
# one row for each cell pin), and each macro is filled with the drop of its own supply
# terminal, which the solver places at the macro's centre. Bump pads of the net (16 um,
# from the 50 um array) and the feed points of signoff/olivine_cru.power.toml are drawn
# over the map, with macro outlines and the worst point.
#
# Usage: klayout -zz -rd ir_dir=DIR -rd def_file=FILE -rd png_file=FILE -r scripts/ir_map.py
#   ir_dir is the ir folder of a sign-off run, def_file the DEF it judged (macro
#   placement and die), and the macro LEFs come from $FLOW_HOME/platforms/asap7/lef.
import csv
import math
import os
import re
import tomllib

import pya

supply = 0.63
pad = 16.0
bump_pitch = 50.0
first_bump = 25.0
bin_size = 1.0
step_mv = 1.0
colours = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# Die and macros from the DEF
die = None
macros = []
with open(def_file) as text:
    for line in text:
        if line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / 1000.0, numbers[3] / 1000.0)
        match = re.match(r"\s*- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            macros.append((name.replace("\\", ""), master, int(x) / 1000.0, int(y) / 1000.0, orient))
        if line.startswith("END COMPONENTS"):
            break

sizes = {}
for master in {macro[1] for macro in macros}:
    with open(os.path.join(lef_dir, master + ".lef")) as text:
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text.read()).groups()
    sizes[master] = (float(width), float(height))

with open("signoff/olivine_cru.power.toml", "rb") as text:
    sources = tomllib.load(text)["power"]["sources"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")


def box(layer, x0, y0, x1, y1, offset):
    top.shapes(layer).insert(pya.DBox(x0 + offset, y0, x1 + offset, y1))


def text(layer, string, x, y, offset):
    top.shapes(layer).insert(pya.DText(string, x + offset, y))


level_layers = [layout.layer(100 + i, 0) for i in range(len(colours))]
outline_layer = layout.layer(1, 0)
pad_layer = layout.layer(2, 0)
feed_layer = layout.layer(3, 0)
worst_layer = layout.layer(4, 0)
label_layer = layout.layer(5, 0)


def level(drop_mv):
    return min(int(drop_mv / step_mv), len(colours) - 1)


# One panel for each net, side by side
gap = 30.0
for panel, net in enumerate(["VDD", "VSS"]):
    offset = panel * (die[0] + gap)
    worst_bin = {}
    terminals = {}
    with open(os.path.join(ir_dir, f"{net}.voltage.csv")) as table:
        rows = csv.reader(table)
        next(rows)
        for instance, _, _, x, y, volts in rows:
            drop = 1000.0 * ((supply - float(volts)) if net == "VDD" else float(volts))
            instance = instance.replace("\\", "")
            if instance.endswith("u_macro"):
                terminals[instance] = (drop, float(x), float(y))
                continue
            key = (math.floor(float(x) / bin_size), math.floor(float(y) / bin_size))
            worst_bin[key] = max(drop, worst_bin.get(key, 0.0))

    regions = [pya.Region() for _ in colours]
    for (i, j), drop in worst_bin.items():
        regions[level(drop)].insert(pya.DBox(i * bin_size, j * bin_size, (i + 1) * bin_size, (j + 1) * bin_size).to_itype(layout.dbu))
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        regions[level(terminals[name][0])].insert(pya.DBox(x, y, x + width, y + height).to_itype(layout.dbu))
        box(outline_layer, x, y, x + width, y + height, offset)
    for index, region in enumerate(regions):
        top.shapes(level_layers[index]).insert(region.merged().moved(int(round(offset / layout.dbu)), 0))

    # Bump pads of this net whose centre lies over the die, and their feed points
    for i in range(int((die[0] - first_bump) // bump_pitch) + 1):
        for j in range(int((die[1] - first_bump) // bump_pitch) + 1):
            if ("VDD" if (i + j) % 2 == 0 else "VSS") != net:
                continue
            x = first_bump + i * bump_pitch
            y = first_bump + j * bump_pitch
            box(pad_layer, x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2, offset)
    for _, x, y in sources[net]:
        box(feed_layer, x - 0.3, y - 0.3, x + 0.3, y + 0.3, offset)

    # Worst point and title
    name, (drop, x, y) = max(terminals.items(), key=lambda item: item[1][0])
    if max(worst_bin.values()) > drop:
        (i, j), drop = max(worst_bin.items(), key=lambda item: item[1])
        name, x, y = "cells", (i + 0.5) * bin_size, (j + 0.5) * bin_size
    box(worst_layer, x - 2.0, y - 2.0, x + 2.0, y + 2.0, offset)
    text(label_layer, f"{drop:.2f} mV", x - 30.0, y + 4.0, offset)
    text(label_layer, f"{net}: worst {drop:.2f} mV ({100 * drop / 1000 / supply:.2f}%)", 0.0, die[1] + 6.0, offset)
    box(outline_layer, 0.0, 0.0, die[0], die[1], offset)

# Colour key
key_x = 2 * die[0] + gap + 12.0
for index, colour in enumerate(colours):
    y = 10.0 + index * 12.0
    box(level_layers[index], key_x, y, key_x + 8.0, y + 8.0, 0.0)
    if index < len(colours) - 1:
        label = f"{index * step_mv:.0f} to {(index + 1) * step_mv:.0f} mV"
    else:
        label = f"over {index * step_mv:.0f} mV"
    text(label_layer, label, key_x + 11.0, y + 1.0, 0.0)
text(label_layer, "squares: bump pads", key_x, 150.0, 0.0)
text(label_layer, "dots: feed points", key_x, 141.0, 0.0)
text(label_layer, "magenta: worst", key_x, 132.0, 0.0)
text(label_layer, "drawn by scripts/ir_map.py from sign-off's ir results", 0.0, -9.0, 0.0)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "5")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.clear_layers()
styles = [(level_layers[i], colours[i], colours[i], 0) for i in range(len(colours))]
styles += [
    (outline_layer, 0x000000, 0x000000, 1),
    (pad_layer, 0x000000, 0x000000, 1),
    (feed_layer, 0x000000, 0x000000, 0),
    (worst_layer, 0xff00ff, 0xff00ff, 1),
    (label_layer, 0x000000, 0x000000, 1),
]
for layer, frame, fill, dither in styles:
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = 2 if layer in (pad_layer, worst_layer) else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(-5.0, -14.0, key_x + 62.0, die[1] + 15.0))
view.save_image(png_file, 1400, 760)
