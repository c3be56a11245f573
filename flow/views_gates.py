#!/usr/bin/env python3
# Run-time copies of the kit's Liberty in which the clock gates pass the clock with SE at 1
#
# The kit's ICG cells give CLK -> GCLK the condition "(ENA) + (!ENA * SE)". With SE held at 1
# by case analysis (shift, capture), OpenSTA then passes no clock edge through the gate and
# leaves every register behind it untimed. The copies drop that condition and nothing else.
import argparse
import gzip
from pathlib import Path

CONDITION = 'when : "(ENA) + (!ENA * SE)";'

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="folder for the copies")
parser.add_argument("libs", nargs="+", help="Liberty files of one corner")
args = parser.parse_args()

folder = Path(args.folder)
folder.mkdir(parents=True, exist_ok=True)
paths = []
dropped = 0
for lib in map(Path, args.libs):
    opener = gzip.open if lib.suffix == ".gz" else open
    with opener(lib, "rt") as source:
        lines = source.readlines()
    kept = [line for line in lines if line.strip() != CONDITION]
    if len(kept) == len(lines):
        paths.append(str(lib))
        continue
    dropped += len(lines) - len(kept)
    copy = folder / lib.name.removesuffix(".gz")
    copy.write_text("".join(kept))
    paths.append(str(copy))

if not dropped:
    raise SystemExit(f"views_gates: no clock gate condition found in {' '.join(args.libs)}")
print(" ".join(paths))
