#!/usr/bin/env python3
# Abstract LEF of two releases, equal line for line except comment lines
#   python3 scripts/lef_compare.py OLD.lef NEW.lef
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


paths = sys.argv[1:3]
if len(paths) != 2:
    sys.exit("usage: lef_compare.py OLD.lef NEW.lef")
try:
    old, new = (statements(path) for path in paths)
except (OSError, UnicodeDecodeError, ValueError) as error:
    print(f"FAIL {error}")
    sys.exit(1)

matcher = difflib.SequenceMatcher(None, [line for _, line in old], [line for _, line in new], autojunk=False)
change = next((opcode for opcode in matcher.get_opcodes() if opcode[0] != "equal"), None)
if change is None:
    print(f"PASS {paths[0]} and {paths[1]} are equal apart from comment lines ({len(old)} lines compared)")
    sys.exit(0)

_, old_start, old_end, new_start, new_end = change
print(f"FAIL {paths[0]} and {paths[1]} differ, first in {context(old, min(old_start, len(old) - 1))}")
for marker, kept, start, end in (("-", old, old_start, old_end), ("+", new, new_start, new_end)):
    for number, line in kept[start:min(end, start + SHOWN)]:
        print(f"{marker} {number:6d}: {line}")
    if end - start > SHOWN:
        print(f"{marker} ... {end - start - SHOWN} more lines")
sys.exit(1)
