#!/usr/bin/env python3
# Points the patched copy's design.json at the copy's own RTL, testbench and model
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
path = copy / "design.json"
design = json.loads(path.read_text())


def moved(name):
    return str(copy / name) if (copy / name).exists() else name


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench[key]]
design["model"] = moved(design["model"])
path.write_text(json.dumps(design, indent=2) + "\n")
