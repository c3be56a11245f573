# Picture of a metal-only patch: the changed nets' wires over the cell outlines, zoomed
# to the patch, drawn by KLayout without a display
import os

import pya

env = os.environ
technology = pya.Technology()
technology.load(env["KLAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.special_routing_suffix = ".SPECIAL"
lefdef.special_routing_datatype = 5

view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()

# Cell outlines, then the patch's wires and vias by layer
styles = [
    ("cells", "235/0", 0xd0d0d0, 0xf8f8f8, 0),
    ("M1", "19/0", 0x909090, 0x909090, 1),
    ("M2", "20/0", 0x2060d0, 0x2060d0, 1),
    ("M3", "30/0", 0x20a040, 0x20a040, 1),
    ("M4", "40/0", 0xd08020, 0xd08020, 1),
    ("M5", "50/0", 0xc02060, 0xc02060, 1),
]
for name, source, frame, fill, filled in styles:
    properties = pya.LayerPropertiesNode()
    properties.name = name
    properties.source = f"{source}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0 if filled else 1
    properties.transparent = True
    properties.width = 1 if name == "cells" else 3
    view.insert_layer(view.end_layers(), properties)

layout = view.cellview(0).layout()
top = view.cellview(0).cell
box = pya.Box()
for layer, datatype in ((20, 0), (30, 0), (40, 0), (50, 0)):
    index = layout.find_layer(layer, datatype)
    if index is not None:
        box += top.bbox_per_layer(index)
if box.empty():
    raise RuntimeError("the patch DEF has no wires on M2 to M5")
margin = int(6 / layout.dbu)
view.max_hier()
view.zoom_box(box.enlarged(margin, margin).to_dtype(layout.dbu))
view.save_image(png_file, 1200, 1200)
