#!/usr/bin/env python3
# Stand-alone mode constraints read back in plain OpenSTA, against the sign-off run
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="hand-off folder")
parser.add_argument("--readback", required=True, help="folder of the OpenSTA sessions, one subfolder a Liberty set")
parser.add_argument("--effective", required=True, help="folder of the constraints as the views session held them")
parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="ps a slack may differ from sign-off's")
args = parser.parse_args()

problems = []
notes = []
lines = []
readback = Path(args.readback)

# The files themselves: no helper, no procedure of it, no path of this machine
HELPER = re.compile(r"^\s*source\b|\[\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival::|"
                    r"(^|[\s{\[\"])(/|~/)|\$(::)?env\b")
for mode in args.modes:
    path = Path(args.views) / "sdc" / f"{mode}.sdc"
    if not path.is_file():
        problems.append(f"{path} missing")
        continue
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.lstrip().startswith("#") and HELPER.search(text):
            problems.append(f"{path}:{number} is not stand-alone: {text.strip()[:100]}")


def session(variant, mode, corner):
    found = {}
    log = readback / variant / f"{mode}_{corner}.log"
    table = readback / variant / f"{mode}_{corner}.tsv"
    if not log.is_file() or not table.is_file():
        problems.append(f"{variant} {mode} {corner}: no session output in {readback / variant}")
        return None
    for text in log.read_text().splitlines():
        if re.search(r"warning|error", text, re.I):
            problems.append(f"{variant} {mode} {corner}: {text.strip()}")
    for text in table.read_text().splitlines():
        name, value = text.split("\t")
        found[name] = float(value)
    # The reference registers are read from the copy of the Liberty only. With the kit's
    # clock gates in shift, every reference register may sit behind a gate and get no clock.
    references = [name for name in found if name.startswith("reference_")]
    if set(found) - set(references) != {"setup_ps", "hold_ps", "unclocked_registers"} \
            or (not references and variant != "kit"):
        problems.append(f"{variant} {mode} {corner}: can't read {table}")
        return None
    return found


# How far the two runs' reference registers lie apart, late (setup) or early (hold), with
# the copy of the Liberty, which clocks every register
def reference_offset(found, side, clocks):
    offsets = []
    for clock in clocks:
        names = [f"reference_{side}_{owner}_{clock}" for owner in ("handoff", "signoff")]
        if any(name not in found for name in names):
            problems.append(f"no arrival at a reference register of {clock}")
            continue
        offsets.append(abs(found[names[1]] - found[names[0]]))
    return max(offsets, default=0.0)


def unique_lines(path):
    return set(Path(path).read_text().splitlines()) if Path(path).is_file() else None


report = json.loads(Path(args.signoff).read_text())
figures = report.get("figures", {})
lines.append(f"{'mode':8} {'corner':6} {'check':6} {'kit':>9} {'gates':>9} {'sign-off':>9} {'difference':>11} "
             f"{'references':>11}  unclocked registers (kit, gates)")
for mode in args.modes:
    # The constraints as OpenSTA holds them must be those of the session that read the
    # signed-off file with the helper
    generated = unique_lines(Path(args.effective) / f"effective_{mode}.sdc")
    clocks = re.findall(r"^create_clock -name (\S+)", (Path(args.views) / "sdc" / f"{mode}.sdc").read_text()
                        if (Path(args.views) / "sdc" / f"{mode}.sdc").is_file() else "", re.M)
    for corner in ("ss", "ff"):
        held = unique_lines(readback / "kit" / f"{mode}_{corner}.effective.sdc")
        if generated is None or held is None:
            problems.append(f"{mode} {corner}: constraints as held are missing")
        elif generated != held:
            extra = sorted(held - generated)[:3] + sorted(generated - held)[:3]
            problems.append(f"{mode} {corner}: {len(held ^ generated)} constraint lines differ from the views "
                            f"session's, e.g. {extra}")

        kit = session("kit", mode, corner)
        gates = session("gates", mode, corner)
        if kit is None or gates is None:
            continue
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner.upper()}_ns"
            if key not in figures:
                problems.append(f"{mode} {corner}: sign-off report has no {key}")
                continue
            signed = 1000 * figures[key]
            difference = gates[f"{check}_ps"] - signed
            offset = reference_offset(gates, "max" if check == "setup" else "min", clocks)
            lines.append(f"{mode:8} {corner:6} {check:6} {kit[check + '_ps']:9.2f} {gates[check + '_ps']:9.2f} "
                         f"{signed:9.2f} {difference:11.2f} {offset:11.2f}  {kit['unclocked_registers']:.0f}, "
                         f"{gates['unclocked_registers']:.0f}")
            if abs(difference) > args.tolerance + offset:
                problems.append(f"{mode} {corner} {check}: {gates[check + '_ps']:.2f} ps against sign-off's "
                                f"{signed:.2f} ps, with the reference registers {offset:.2f} ps apart")
            if kit["unclocked_registers"] != gates["unclocked_registers"] and check == "setup":
                notes.append(f"{mode} {corner}: with the kit's Liberty {kit['unclocked_registers']:.0f} registers "
                             f"get no clock edge through their clock gates, so its slacks are not sign-off's")
            if kit["unclocked_registers"] == gates["unclocked_registers"] \
                    and abs(kit[check + "_ps"] - gates[check + "_ps"]) > 0.01:
                problems.append(f"{mode} {corner} {check}: the kit's Liberty and the copy differ with the same "
                                f"registers clocked")

lines += notes + problems
lines.append(f"views_sdc_compare: {len(args.modes)} modes at SS and FF, {len(problems)} problems "
             f"(tolerance {args.tolerance} ps against sign-off)")
(readback / "compare.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if problems:
    sys.exit(1)
