# Picture of the scan_en buffer tree over the macros, drawn by KLayout without a display
# Usage: klayout -zz -rd map_file=FILE -rd png_file=FILE -r scripts/scan_enable_image.py
import colorsys
import json
import os

import pya

with open(map_file) as source:
    data = json.load(source)
width_um, height_um = data["die"]
drivers = data["drivers"]
totals = data["totals"]
deepest = totals["deepest_level"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("scan_enable")


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))


def segment(layer, x0, y0, x1, y1, width):
    top.shapes(layer).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], width))


# Colour and width by level, dark and thick at the root, light and thin towards the loads
def shade(level):
    position = level / max(deepest, 1)
    red, green, blue = colorsys.hsv_to_rgb(0.02 + 0.62 * position, 0.95, 0.55 + 0.35 * position)
    return (round(red * 255) << 16) | (round(green * 255) << 8) | round(blue * 255)


def lighter(color, share):
    parts = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    parts = [round(part + (255 - part) * share) for part in parts]
    return (parts[0] << 16) | (parts[1] << 8) | parts[2]


def thickness(level):
    return 1.6 - 1.2 * level / max(deepest, 1)


die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
port_layer = layout.layer(3, 0)
text_layer = layout.layer(4, 0)
box(die_layer, 0, 0, width_um, height_um)
for macro in data["macros"]:
    box(macro_layer, *macro)

# Segments to the loads, segments between buffers and the buffers themselves, one layer each per level
leaf_layers = {}
trunk_layers = {}
buffer_layers = {}
for level in range(deepest + 1):
    leaf_layers[level] = layout.layer(100 + level, 0)
    trunk_layers[level] = layout.layer(100 + level, 1)
    buffer_layers[level] = layout.layer(100 + level, 2)
for driver in drivers:
    level = driver["level"]
    for x0, y0, x1, y1, kind in driver["segments"]:
        if kind == "buffer":
            segment(trunk_layers[level], x0, y0, x1, y1, thickness(level))
        else:
            segment(leaf_layers[level], x0, y0, x1, y1, 0.12)
    x, y = driver["at"]
    size = 0.5 + 1.0 * (1 - level / max(deepest, 1))
    box(buffer_layers[level], x - size, y - size, x + size, y + size)

port = data["port"]
for x0, y0, x1, y1, kind in port["segments"]:
    segment(port_layer, x0, y0, x1, y1, 1.6)
x, y = port["at"]
box(port_layer, x - 2, y - 2, x + 2, y + 2)

# Legend below the die, with a colour bar over the driver levels
counts = [str(count) for count in totals["buffers_by_level"]]
if len(counts) > 16:
    counts = counts[:12] + ["..."] + counts[-3:]
source = "/".join(data["database"].split("/")[-3:])
legend = [
    f"scan_en tree of {source}",
    f"{totals['buffers']} buffers, {totals['loads']} loads, deepest driver level {deepest}",
    f"buffers by level: {' '.join(counts)}",
    "driver level 0",
]
for row, line in enumerate(legend):
    top.shapes(text_layer).insert(pya.DText(line, pya.DTrans(pya.DVector(2, -6 - 6 * row))))
bar_y = -6 - 6 * (len(legend) - 1)
step = 80 / (deepest + 1)
for level in range(deepest + 1):
    box(trunk_layers[level], 36 + step * level, bar_y + 0.3, 36 + step * (level + 1), bar_y + 3)
top.shapes(text_layer).insert(pya.DText(f"{deepest}  (load lines paler)", pya.DTrans(pya.DVector(118, bar_y))))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, False)
view.clear_layers()
styles = [(die_layer, 0x000000, 0xffffff, True), (macro_layer, 0x808080, 0xc8c8c8, False)]
styles += [(leaf_layers[level], lighter(shade(level), 0.55), lighter(shade(level), 0.55), False)
           for level in range(deepest, -1, -1)]
styles += [(trunk_layers[level], shade(level), shade(level), False) for level in range(deepest, -1, -1)]
styles += [(buffer_layers[level], 0x000000, shade(level), False) for level in range(deepest, -1, -1)]
styles += [(port_layer, 0x000000, 0x000000, False), (text_layer, 0x000000, 0x000000, False)]
for layer, frame, fill, hollow in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if hollow else 0
    properties.transparent = hollow
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(-5, -6 - 6 * len(legend), width_um + 5, height_um + 5))
view.save_image(png_file, 700, 820)
