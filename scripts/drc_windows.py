# Where the sign-off drc check's sampled windows lie, estimated from its window GDS files
#
# Each window file keeps the die outline but only the shapes near its window, so the
# extent of the layers that stay under 50 um gives the window. Shapes of cells that
# cross a window's edge widen it, so two neighbouring windows can read as one.
#   $PYTHON_EXE scripts/drc_windows.py SIGNOFF_OUT...
import glob
import re
import sys

import klayout.db as db

for out in sys.argv[1:]:
    paths = glob.glob(f"{out}/drc/window*.gds")
    if not paths:
        sys.exit(f"no window GDS under {out}/drc")
    windows = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        extent = db.DBox()
        for index in layout.layer_indexes():
            box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if not box.empty() and box.width() < 50 and box.height() < 50:
                extent += box
        if extent.empty():
            sys.exit(f"{path}: no shapes to place the window")
        centre = extent.center()
        windows.append((int(re.search(r"window(\d+)", path).group(1)), int(centre.x // 10) * 10, int(centre.y // 10) * 10))
    windows.sort()
    places = sorted({(x, y) for _, x, y in windows})
    print(f"{out}: {len(windows)} windows at {len(places)} distinct places (lower-left corners, um):")
    print("  " + " ".join(f"({x},{y})" for x, y in places))
