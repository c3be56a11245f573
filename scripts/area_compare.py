#!/usr/bin/env python3
# Area by class of two databases, from the tables of scripts/area_classes.tcl
#   python3 scripts/area_compare.py "release 1.2=A.tsv" "release 2.0=B.tsv" [--masters 12]
import argparse
import csv
import re
import sys
from collections import defaultdict

CLASSES = ["logic", "register", "clock_tree", "clock_gate", "hold_buffer", "port_buffer", "scan_enable", "spare"]
NAMES = {"logic": "logic", "register": "registers", "clock_tree": "clock tree", "clock_gate": "clock gates",
         "hold_buffer": "hold buffers", "port_buffer": "port buffers", "scan_enable": "scan_en tree",
         "spare": "spares", "tap": "tap cells", "fill": "fill", "macro": "macros"}


def read_table(argument):
    label, _, path = argument.partition("=")
    if not path:
        sys.exit(f"area compare: give LABEL=TABLE, not {argument!r}")
    rows = defaultdict(lambda: [0, 0.0])
    with open(path) as stream:
        reader = csv.reader((line for line in stream if not line.startswith("#")), delimiter="\t")
        if next(reader, None) != ["class", "master", "cells", "area_um2"]:
            sys.exit(f"area compare: {path} is not a table of scripts/area_classes.tcl")
        for number, row in enumerate(reader, 2):
            if len(row) != 4 or row[0] not in NAMES:
                sys.exit(f"area compare: {path} line {number} can't be read: {row}")
            rows[(row[0], row[1])][0] += int(row[2])
            rows[(row[0], row[1])][1] += float(row[3])
    return label, rows


def by_class(rows):
    totals = defaultdict(lambda: [0, 0.0])
    for (cls, _), (count, area) in rows.items():
        totals[cls][0] += count
        totals[cls][1] += area
    return totals


def size_of(master):
    found = re.match(r"^[A-Z0-9]+?(x[0-9p]+[a-zA-Z]*)_ASAP7", master)
    return found.group(1) if found else master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--masters", type=int, default=12, help="masters listed by the change of their area")
    args = parser.parse_args()
    base_label, base = read_table(args.base)
    new_label, new = read_table(args.new)
    base_class = by_class(base)
    new_class = by_class(new)

    print(f"Placed cells by class, {base_label} against {new_label} (scripts/area_compare.py)")
    print("The change of a class's area is split into its count (cells added or removed at the first database's mean"
          " cell area) and its sizing (the change of the mean cell area, over the second database's cells).\n")
    header = f"{'class':<14} {'cells':>8} {'um2':>9} {'cells':>8} {'um2':>9} {'cells':>7} {'um2':>8} {'count':>8} {'sizing':>8}"
    print(f"{'':<14} {base_label:>18} {new_label:>18} {'change':>16} {'of which':>17}")
    print(header)
    sums = [0, 0.0, 0, 0.0]
    for cls in CLASSES:
        count_1, area_1 = base_class[cls]
        count_2, area_2 = new_class[cls]
        mean_1 = area_1 / count_1 if count_1 else 0.0
        mean_2 = area_2 / count_2 if count_2 else 0.0
        count_part = (count_2 - count_1) * mean_1 if count_1 else area_2 - area_1
        sizing_part = count_2 * (mean_2 - mean_1) if count_1 else 0.0
        print(f"{NAMES[cls]:<14} {count_1:>8} {area_1:>9.2f} {count_2:>8} {area_2:>9.2f} {count_2 - count_1:>+7d}"
              f" {area_2 - area_1:>+8.2f} {count_part:>+8.2f} {sizing_part:>+8.2f}")
        for index, value in enumerate((count_1, area_1, count_2, area_2)):
            sums[index] += value
    print(f"{'placed cells':<14} {sums[0]:>8} {sums[1]:>9.2f} {sums[2]:>8} {sums[3]:>9.2f} {sums[2] - sums[0]:>+7d}"
          f" {sums[3] - sums[1]:>+8.2f}")

    for cls in ("hold_buffer", "scan_enable", "clock_tree", "logic", "register"):
        print(f"\n{NAMES[cls]} by master, the {args.masters} largest changes of area")
        print(f"{'master':<28} {'cells':>8} {'um2':>9} {'cells':>8} {'um2':>9} {'um2':>9}")
        masters = {master for (row_class, master) in list(base) + list(new) if row_class == cls}
        changes = []
        for master in masters:
            count_1, area_1 = base.get((cls, master), (0, 0.0))
            count_2, area_2 = new.get((cls, master), (0, 0.0))
            changes.append((abs(area_2 - area_1), master, count_1, area_1, count_2, area_2))
        for _, master, count_1, area_1, count_2, area_2 in sorted(changes, reverse=True)[:args.masters]:
            print(f"{master:<28} {count_1:>8} {area_1:>9.2f} {count_2:>8} {area_2:>9.2f} {area_2 - area_1:>+9.2f}")

    print("\nlogic by drive size (all functions)")
    print(f"{'size':<10} {'cells':>8} {'um2':>9} {'cells':>8} {'um2':>9} {'um2':>9}")
    sizes = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for index, rows in ((0, base), (2, new)):
        for (cls, master), (count, area) in rows.items():
            if cls == "logic":
                sizes[size_of(master)][index] += count
                sizes[size_of(master)][index + 1] += area
    for size, (count_1, area_1, count_2, area_2) in sorted(sizes.items(), key=lambda item: -abs(item[1][3] - item[1][1])):
        print(f"{size:<10} {count_1:>8} {area_1:>9.2f} {count_2:>8} {area_2:>9.2f} {area_2 - area_1:>+9.2f}")


if __name__ == "__main__":
    main()
