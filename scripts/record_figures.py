#!/usr/bin/env python3
# Writes runs/signoff.csv, the record that sign-off's record check compares each run against, from
# the main figures of one sign-off run's report.json. The figures kept are the ones the record has
# held since release 1.0.
#   python3 scripts/record_figures.py build/signoff/olivine_cru/report.json runs/signoff.csv
import csv
import json
import sys

FIGURES = [
    "bench_bucket_interval_cycles", "bench_quench_latency_cycles", "bench_record_interval_cycles",
    "bench_release_interval_cycles", "cell_area_um2", "core_area_um2", "die_area_um2",
    "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw",
    "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
]

if len(sys.argv) != 3:
    sys.exit("usage: record_figures.py REPORT.json OUT.csv")
with open(sys.argv[1]) as stream:
    report = json.load(stream)
if report.get("verdict") != "PASS":
    sys.exit(f"{sys.argv[1]}: verdict {report.get('verdict')!r}, not PASS; no record written")
figures = report.get("figures", {})
missing = [name for name in FIGURES if name not in figures]
if missing:
    sys.exit(f"{sys.argv[1]}: figures missing: {', '.join(missing)}")
with open(sys.argv[2], "w", newline="") as stream:
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(["name", "figure", "value"])
    for name in FIGURES:
        value = figures[name]
        text = str(int(value)) if float(value).is_integer() else f"{value:.6g}"
        writer.writerow([report["name"], name, text])
print(f"record: {len(FIGURES)} figures of {report['name']} written to {sys.argv[2]}")
