#!/usr/bin/env python3
# Power by class from a sign-off power run's instances.tsv and the classes of scripts/power_classes.tcl
#   python3 scripts/power_breakdown.py --signoff build/signoff/olivine_cru --classes power_classes.tsv
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASS_HEADER = ["instance", "class", "master", "vt", "session_internal_w", "clock_pin_internal_w"]
CLASSES = {"logic", "register", "clock_tree", "clock_gate", "hold_buffer", "port_buffer", "scan_enable",
           "spare", "tap", "fill", "macro"}
PARTS = ("internal", "switching", "leakage", "total")


def fail(message):
    sys.exit(f"POWER BREAKDOWN FAIL: {message}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")
    if not math.isfinite(value) or value < 0:
        fail(f"{where}: {text!r} is not a power")
    return value


def read_rows(path, header):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        fail(f"{path}: the last line is cut short")
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: the header is not {' '.join(header)}")
    rows = {}
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[0]:
            fail(f"{path} line {number_} can't be read: {line[:120]!r}")
        if fields[0] in rows:
            fail(f"{path} line {number_}: {fields[0]} again")
        rows[fields[0]] = (number_, fields[1:])
    return rows


def macro_adders(config):
    """power.macro_mw of a sign-off configuration and the files it includes, in mW by macro master"""
    adders = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        try:
            with open(path, "rb") as stream:
                data = tomllib.load(stream)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"{path}: {error}")
        include = data.get("include", [])
        pending.extend(Path(name) for name in ([include] if isinstance(include, str) else include))
        adders.update(data.get("power", {}).get("macro_mw", {}))
    return adders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--classes", required=True, help="table of scripts/power_classes.tcl")
    parser.add_argument("--config", default="signoff/olivine_cru.toml", help="the run's sign-off configuration")
    parser.add_argument("--corner", default="SS", help="the corner of the session's libraries and parasitics")
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    parser.add_argument("--session-tolerance-pct", type=float, default=1.0)
    parser.add_argument("--label", default="", help="the database, as the report names it")
    parser.add_argument("--run", default="", help="the sign-off run, as the report names it")
    args = parser.parse_args()

    # Sign-off's power check
    report_path = f"{args.signoff}/report.json"
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{report_path}: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail(f"{report_path}: no power check")
    if check.get("status") != "pass":
        fail(f"{report_path}: the power check's status is {check.get('status')!r}, not pass")
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"{report_path}: no power_mw figure")
    power_mw = float(figures["power_mw"])
    total_item = next((item for item in check.get("items", []) if item.get("name") == "total"), None)
    found = re.match(r"^[0-9.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", (total_item or {}).get("text", ""))
    if not found:
        fail(f"{report_path}: the power check's total item does not name its run, mode and corner")
    workload, mode, corner = found.groups()
    if corner != args.corner:
        fail(f"sign-off's power corner is {corner}, the session's {args.corner}")

    # Instances: sign-off's power, and our class
    power = read_rows(f"{args.signoff}/power/instances.tsv", INSTANCE_HEADER)
    classes = read_rows(args.classes, CLASS_HEADER)
    missing = [name for name in classes if name not in power]
    extra = [name for name in power if name not in classes]
    if missing:
        fail(f"{len(missing)} instances of the database are not in instances.tsv, first {missing[0]}")
    if extra:
        fail(f"{len(extra)} instances of instances.tsv are not in the database, first {extra[0]}")

    sums = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    leakage_by_vt = defaultdict(lambda: [0, 0.0])
    session_internal = 0.0
    run_register_internal = 0.0
    for name, (line, fields) in power.items():
        cell = fields[0]
        where = f"instances.tsv line {line}"
        internal, switching, leakage, total = (number(text, where) for text in fields[1:])
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, total) + 1e-15:
            fail(f"{where}: {name}'s parts do not add up to its total")
        class_line, (cls, master, vt, full, clock_pin) = classes[name]
        if cls not in CLASSES:
            fail(f"{args.classes} line {class_line}: class {cls!r}")
        if master != cell:
            fail(f"{name} is {cell} in instances.tsv and {master} in the database")
        counts[cls] += 1
        for part, value in zip(PARTS, (internal, switching, leakage, total)):
            sums[cls][part] += value
        if cls == "register":
            clock_pin = number(clock_pin, f"{args.classes} line {class_line}")
            session_internal += number(full, f"{args.classes} line {class_line}")
            run_register_internal += internal
            sums["clock_pin"]["internal"] += clock_pin
            sums["clock_pin"]["total"] += clock_pin
            sums["register"]["internal"] -= clock_pin
            sums["register"]["total"] -= clock_pin
        if cls not in ("macro", "tap", "fill"):
            if vt not in ("L", "R", "SL"):
                fail(f"{args.classes} line {class_line}: {name} has no threshold voltage")
            leakage_by_vt[vt][0] += 1
            leakage_by_vt[vt][1] += leakage
    counts["clock_pin"] = counts["register"]

    # Sign-off adds power.macro_mw of its configuration to each macro instance, beyond its Liberty power
    adders = macro_adders(args.config)
    adder_w = sum(1e-3 * float(adders.get(fields[1], 0.0)) for _, fields in classes.values() if fields[0] == "macro")
    sums["macro_mw"]["total"] = adder_w
    counted = sorted(CLASSES) + ["clock_pin", "macro_mw"]

    total_w = sum(sums[cls]["total"] for cls in counted)
    apart = 100.0 * (1e3 * total_w - power_mw) / power_mw
    if abs(apart) > args.tolerance_pct:
        fail(f"instances.tsv and power.macro_mw add up to {1e3 * total_w:.3f} mW, sign-off's power_mw is "
             f"{power_mw:.3f} mW ({apart:+.2f}%, limit {args.tolerance_pct:g}%)")
    session_apart = 100.0 * (session_internal - run_register_internal) / run_register_internal
    if abs(session_apart) > args.session_tolerance_pct:
        fail(f"the session's register internal power is {1e3 * session_internal:.4f} mW, instances.tsv's "
             f"{1e3 * run_register_internal:.4f} mW ({session_apart:+.2f}%), so its clock-pin split does not hold")

    def group(members):
        parts = defaultdict(float)
        for member in members:
            for part in PARTS:
                parts[part] += sums[member][part]
        return parts

    macro_w = group(["macro", "macro_mw"])["total"]
    standard_w = total_w - macro_w

    def row(title, parts, count, standard=True):
        values = " ".join(f"{1e3 * parts[part]:>9.4f}" for part in PARTS)
        share = f"{100.0 * parts['total'] / standard_w:>9.2f}" if standard else " " * 9
        print(f"{title:<34} {count:>7} {values} {100.0 * parts['total'] / total_w:>7.2f} {share}")

    print(f"Power by class of {args.label or 'the database'}, from {args.run or args.signoff}"
          f" (scripts/power_breakdown.py)")
    print(f"Workload {workload}, mode {mode}, corner {corner}, as sign-off's power check names them.")
    print(f"Sign-off's power_mw is {power_mw:.3f} mW. instances.tsv adds up to {1e3 * (total_w - adder_w):.3f} mW,"
          f" and power.macro_mw of the configuration adds {1e3 * adder_w:.3f} mW for the macros:"
          f" {1e3 * total_w:.3f} mW in all ({apart:+.3f}%, limit {args.tolerance_pct:g}%).\n")
    print(f"{'class':<34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'% total':>7}"
          f" {'% std cell':>9}")
    row("clock network", group(["clock_tree", "clock_gate", "clock_pin"]), counts["clock_tree"] + counts["clock_gate"])
    row("  clock-tree buffers and inverters", sums["clock_tree"], counts["clock_tree"])
    row("  clock gates", sums["clock_gate"], counts["clock_gate"])
    row("  register clock pins (internal)", sums["clock_pin"], counts["register"])
    row("hold buffers", sums["hold_buffer"], counts["hold_buffer"])
    row("registers, clock pins aside", sums["register"], counts["register"])
    others = ["logic", "port_buffer", "scan_enable", "spare"]
    row("logic", group(others), sum(counts[cls] for cls in others))
    for cls, title in (("logic", "gates and buffers"), ("port_buffer", "port buffers"), ("scan_enable", "scan_en tree"),
                       ("spare", "spares")):
        row(f"  {title}", sums[cls], counts[cls])
    row("tap cells and fill", group(["tap", "fill"]), counts["tap"] + counts["fill"])
    row("standard cells", group([cls for cls in counted if cls not in ("macro", "macro_mw")]),
        sum(counts[cls] for cls in CLASSES if cls != "macro"))
    row("macros", group(["macro", "macro_mw"]), counts["macro"], False)
    row("  Liberty", sums["macro"], counts["macro"], False)
    row("  power.macro_mw", sums["macro_mw"], counts["macro"], False)
    row("total", group(counted), sum(counts[cls] for cls in CLASSES), False)
    print(f"\nstandard-cell power (total less macros): {1e3 * standard_w:.4f} mW, "
          f"{100.0 * standard_w / total_w:.2f}% of the total\n")

    standard_leakage = sum(value for _, value in leakage_by_vt.values())
    print("leakage of the standard cells by threshold voltage (tap cells and fill have no Liberty view)")
    print(f"{'VT':<6} {'cells':>7} {'leakage mW':>11} {'% of std-cell leakage':>22}")
    for vt in ("L", "R", "SL"):
        count, value = leakage_by_vt[vt]
        print(f"{vt:<6} {count:>7} {1e3 * value:>11.4f} {100.0 * value / standard_leakage:>22.2f}")
    print(f"{'all':<6} {sum(count for count, _ in leakage_by_vt.values()):>7} {1e3 * standard_leakage:>11.4f}")

    print(f"\nThe register clock pins are the internal power of each register's CLK pin. An OpenSTA session"
          f" (scripts/power_classes.tcl) with the run's {corner} parasitics, port loads and activity gives each"
          f" register's internal power once as the run does and once with every pin but CLK still, and the second"
          f" figure moves from the registers to the clock network. The session's register internal power is"
          f" {1e3 * session_internal:.4f} mW against {1e3 * run_register_internal:.4f} mW in instances.tsv"
          f" ({session_apart:+.3f}%). The switching power of a clock net, the CLK pins' capacitance included, is"
          f" counted with the buffer or clock gate that drives it, as in instances.tsv. power.macro_mw is a total"
          f" with no parts.")

if __name__ == "__main__":
    main()
