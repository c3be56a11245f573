#!/usr/bin/env python3
# Abstract LEF of two releases, equal line for line except comment lines. With --pins the
# obstructions are left out of the comparison and their differences only listed, since a
# re-routed release obstructs its occupied layers over a slightly different extent.
#   python3 scripts/lef_compare.py [--pins] OLD.lef NEW.lef
import difflib
import re
import sys

SHOWN = 10


def statements(path):
    with open(path) as stream:
        numbered = [(number, line.rstrip("\n")) for number, line in enumerate(stream, 1)]
    kept = [(number, line) for number, line in numbered if not line.lstrip().startswith("#")]
    if not any(re.match(r"\s*MACRO\s", line) for _, line in kept):
        raise ValueError(f"{path}: no MACRO statement")
    return kept


def context(kept, index):
    for number, line in reversed(kept[:index + 1]):
        if re.match(r"\s*(MACRO|PIN|OBS)\b", line):
            return f"{line.strip()} (line {number})"
    return "file header"


def split_obstructions(kept):
    outside, inside = [], []
    in_obs = False
    for number, line in kept:
        if re.match(r"\s*OBS\b", line):
            in_obs = True
        (inside if in_obs else outside).append((number, line))
        if in_obs and re.match(r"\s*END\s*$", line):
            in_obs = False
    return outside, inside


arguments = sys.argv[1:]
pins_only = "--pins" in arguments
paths = [argument for argument in arguments if argument != "--pins"]
if len(paths) != 2:
    sys.exit("usage: lef_compare.py [--pins] OLD.lef NEW.lef")
try:
    old, new = (statements(path) for path in paths)
except (OSError, UnicodeDecodeError, ValueError) as error:
    print(f"FAIL {error}")
    sys.exit(1)
if pins_only:
    (old, old_obs), (new, new_obs) = split_obstructions(old), split_obstructions(new)
    if not old_obs or not new_obs:
        print("FAIL no OBS section to set aside")
        sys.exit(1)
    changed = [(a, b) for (_, a), (_, b) in zip(old_obs, new_obs) if a != b]
    changed += [("", line) for _, line in new_obs[len(old_obs):]] + [(line, "") for _, line in old_obs[len(new_obs):]]
    print(f"note: obstructions left out; {len(changed)} of {len(old_obs)} OBS lines differ")
    for a, b in changed[:SHOWN]:
        print(f"note:   - {a.strip()}   + {b.strip()}")

matcher = difflib.SequenceMatcher(None, [line for _, line in old], [line for _, line in new], autojunk=False)
change = next((opcode for opcode in matcher.get_opcodes() if opcode[0] != "equal"), None)
if change is None:
    scope = "pins, pin order, outline and the rest" if pins_only else "equal apart from comment lines"
    print(f"PASS {paths[0]} and {paths[1]}: {scope} ({len(old)} lines compared)")
    sys.exit(0)

_, old_start, old_end, new_start, new_end = change
print(f"FAIL {paths[0]} and {paths[1]} differ, first in {context(old, min(old_start, len(old) - 1))}")
for marker, kept, start, end in (("-", old, old_start, old_end), ("+", new, new_start, new_end)):
    for number, line in kept[start:min(end, start + SHOWN)]:
        print(f"{marker} {number:6d}: {line}")
    if end - start > SHOWN:
        print(f"{marker} ... {end - start - SHOWN} more lines")
sys.exit(1)
