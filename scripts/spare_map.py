# Picture of the spare-cell clusters over the macros, drawn by KLayout without a display
# Usage: klayout -zz -rd map_file=FILE -rd png_file=FILE -r scripts/spare_map.py
import json
import math

import pya

with open(map_file) as source:
    data = json.load(source)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))


die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
reach_layer = layout.layer(3, 0)
flop_layer = layout.layer(4, 0)
gate_layer = layout.layer(5, 0)
box(die_layer, 0, 0, *data["die"])
for macro in data["macros"]:
    box(macro_layer, *macro)

# Each cluster's reach as a circle, its flops and its gates as dots
reach = data["reach_um"]
for name, points in data["spares"].items():
    for x, y in points:
        if name.startswith("DFFHQN"):
            circle = [pya.DPoint(x + reach * math.cos(a * math.pi / 32), y + reach * math.sin(a * math.pi / 32))
                      for a in range(64)]
            top.shapes(reach_layer).insert(pya.DPolygon(circle))
            box(flop_layer, x - 1.2, y - 1.2, x + 1.2, y + 1.2)
        elif name.startswith("NAND2"):
            box(gate_layer, x - 0.8, y - 0.8, x + 0.8, y + 0.8)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
styles = [
    (die_layer, 0x000000, 0xffffff, 1),
    (macro_layer, 0x404040, 0xb0b0b0, 0),
    (reach_layer, 0x3060c0, 0xd8e4f8, 1),
    (flop_layer, 0xd02020, 0xd02020, 0),
    (gate_layer, 0x30a050, 0x30a050, 0),
]
for layer, frame, fill, hollow in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if hollow else 0
    properties.transparent = bool(hollow)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(-5, -5, data["die"][0] + 5, data["die"][1] + 5))
view.save_image(png_file, 700, 820)
