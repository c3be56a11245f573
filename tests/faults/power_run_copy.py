#!/usr/bin/env python3
# Deliberate test faults: a copy of a sign-off power run's outputs with one of them damaged
#   tests/faults/power_run_copy.py RUN COPY truncated|power_mw|no_check
import json
import os
import shutil
import sys

run, copy, fault = sys.argv[1:4]
if fault not in ("truncated", "power_mw", "no_check"):
    sys.exit(f"unknown fault {fault}")
shutil.rmtree(copy, ignore_errors=True)
for folder in ("parasitics", "activity", "power"):
    os.makedirs(f"{copy}/{folder}")
for path in ("parasitics/SS.spef", "activity/activity.tcl", "power/ports.sdc"):
    os.symlink(os.path.abspath(f"{run}/{path}"), f"{copy}/{path}")
shutil.copy(f"{run}/power/instances.tsv", f"{copy}/power/instances.tsv")
with open(f"{run}/report.json") as stream:
    report = json.load(stream)

# Damage
if fault == "truncated":
    size = os.path.getsize(f"{copy}/power/instances.tsv")
    with open(f"{copy}/power/instances.tsv", "r+b") as stream:
        stream.truncate(size * 3 // 5)
    print(f"{copy}/power/instances.tsv cut from {size} to {size * 3 // 5} bytes")
elif fault == "power_mw":
    before = report["figures"]["power_mw"]
    report["figures"]["power_mw"] = before * 1.03
    print(f"{copy}/report.json: power_mw {before:.3f} made {before * 1.03:.3f} mW")
else:
    del report["checks"]["power"]
    print(f"{copy}/report.json: the power check removed")
with open(f"{copy}/report.json", "w") as stream:
    json.dump(report, stream, indent=1)
