#!/usr/bin/env python3
# Deliberate test fault: the first VDD feed point of the committed power file moves 2 um east
import re
import sys
from pathlib import Path

path = Path(sys.argv[1] if len(sys.argv) > 1 else "signoff/olivine_cru.power.toml")
text = path.read_text()
point = re.search(r'sources\.VDD = \[\s*\["M9", ([\d.]+), ([\d.]+)\]', text)
if point is None:
    sys.exit(f"{path}: no VDD feed point")
moved = f"{float(point[1]) + 2.0:.3f}"
path.write_text(text[:point.start(1)] + moved + text[point.end(1):])
print(f"{path}: VDD feed point at ({point[1]}, {point[2]}) moved to ({moved}, {point[2]})")
