#!/usr/bin/env python3
# Timing model against the block, port by port: the model must be equal or more pessimistic
import argparse
import fnmatch
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = [("quench, enqueue", ["quench_*", "enqueue_*"]),
          ("release, rate update", ["release_*", "rate_update_*"]),
          ("AHB-Lite", ["ahb_*", "hresetn"]),
          ("TAP", ["tms", "tdi", "tdo", "trst_n"]),
          ("scan", ["scan_*", "test_mode"]),
          ("core reset", ["rst_n"])]
FIGURES = ["setup", "hold", "clock_to_output_max", "clock_to_output_min", "input_to_output"]

parser = argparse.ArgumentParser()
parser.add_argument("block", help="the block's port figures")
parser.add_argument("model", help="the model's port figures")
parser.add_argument("--corner", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="ps the model may be optimistic by")
parser.add_argument("--out", required=True, help="folder for the comparison")
args = parser.parse_args()


def figures(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 7:
            sys.exit(f"views_compare: can't read {line!r} in {path}")
        if fields[0] != "nominal":
            found[tuple(fields[:6])] = float(fields[6])
    if not found:
        sys.exit(f"views_compare: no figures in {path}")
    return found


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return "other"


block = figures(args.block)
model = figures(args.model)
unmatched = [f"block only: {' '.join(key)}" for key in block if key not in model]
unmatched += [f"model only: {' '.join(key)}" for key in model if key not in block]

# Margin: how far the model is on the safe side. An early delay is safe when shorter.
rows = defaultdict(lambda: {"model": None, "block": None, "margin": None, "at": ""})
optimistic = []
out = Path(args.out)
with open(out / f"ports_compare_{args.corner}.tsv", "w") as table:
    table.write("condition\tport\tfigure\tclock\tclock_edge\ttransition\tmodel\tblock\tmargin\n")
    for key in sorted(set(block) & set(model)):
        condition, port, figure = key[:3]
        margin = block[key] - model[key] if figure == "clock_to_output_min" else model[key] - block[key]
        table.write("\t".join(key) + f"\t{model[key]:.3f}\t{block[key]:.3f}\t{margin:.3f}\n")
        if margin < -args.tolerance:
            optimistic.append(f"optimistic by {-margin:.3f} ps: {' '.join(key)}")
        row = rows[(condition, group_of(port), figure)]
        worse = min if figure == "clock_to_output_min" else max
        row["model"] = model[key] if row["model"] is None else worse(row["model"], model[key])
        row["block"] = block[key] if row["block"] is None else worse(row["block"], block[key])
        if row["margin"] is None or margin < row["margin"]:
            row["margin"], row["at"] = margin, f"{port} {key[5]}"

lines = [f"{'inputs':8} {'ports':22} {'figure':20} {'model':>9} {'block':>9} {'least margin':>13}  at port"]
for condition in ("ideal", "driven"):
    for name, _ in GROUPS + [("other", [])]:
        for figure in FIGURES:
            row = rows.get((condition, name, figure))
            if row:
                lines.append(f"{condition:8} {name:22} {figure:20} {row['model']:9.1f} {row['block']:9.1f} "
                             f"{row['margin']:13.1f}  {row['at']}")
lines += unmatched + optimistic
checked = len(set(block) & set(model))
lines.append(f"views_compare: {args.corner}, {checked} figures compared, {len(unmatched)} on one side only, "
             f"{len(optimistic)} optimistic by more than {args.tolerance} ps")
(out / f"compare_{args.corner}.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if unmatched or optimistic:
    sys.exit(1)
