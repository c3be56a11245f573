#!/usr/bin/env python3
# Routing of the patch in rounds: round 0 routes every net that the patch changed, and each
# later round of the patch file routes its nets again on the result of the round before,
# with every other net held. Each round's routes are spliced into the DEF of the round before.
import os
import re
import subprocess
import sys
import tomllib

build = os.environ["ECO_BUILD"]
openroad = os.environ["OPENROAD"].split()
patch = tomllib.loads(open(sys.argv[1]).read())
rounds = [(open(f"{build}/changed_nets.txt").read().split(), [])]
for entry in patch.get("route", {}).get("round", []):
    nets = [re.sub(r"(?<!\\)([\[\]])", r"\\\1", name) for name in entry["nets"]]
    rounds.append((nets, entry.get("keepouts", [])))

for name in os.listdir(build):
    if name.startswith(("12_route_", "13_eco_", "route_")):
        os.remove(f"{build}/{name}")
source = f"{build}/11_patch.def"
routed_all = []
wire_files = []
for number, (nets, keepouts) in enumerate(rounds):
    listing = f"{build}/route_{number}_nets.txt"
    with open(listing, "w") as stream:
        stream.write("\n".join(nets) + "\n")
    # a keep-out is a square of keepout_um about the point that the routing check gave
    half = patch["route"].get("keepout_um", 0.04) / 2 if keepouts else 0
    boxes = f"{build}/route_{number}_keepouts.txt"
    with open(boxes, "w") as stream:
        for layer, x, y in keepouts:
            stream.write(f"{layer} {x - half:.4f} {y - half:.4f} {x + half:.4f} {y + half:.4f}\n")
    output = f"{build}/12_route_{number}.def"
    environment = dict(os.environ, ECO_ROUTE_INPUT=source, ECO_ROUTE_NETS=listing, ECO_ROUTE_OUTPUT=output,
                       ECO_ROUTE_KEEPOUTS=boxes)
    command = openroad + ["-exit", "-python", "-log", f"{build}/12_route_{number}.log", "eco/route.py"]
    if subprocess.run(command, env=environment).returncode:
        sys.exit(f"eco route: round {number} failed")
    wire_files.append(f"{output}.wires.json")
    spliced = f"{build}/13_eco_{number}.def"
    if subprocess.run([sys.executable, "eco/splice.py", source, output, listing, spliced]).returncode:
        sys.exit(f"eco route: splice of round {number} failed")
    routed_all += [name for name in nets if name not in routed_all]
    source = spliced

with open(f"{build}/route_rounds.txt", "w") as stream:
    stream.write("\n".join(wire_files) + "\n")
with open(f"{build}/routed_nets.txt", "w") as stream:
    stream.write("\n".join(routed_all) + "\n")
os.replace(source, f"{build}/13_eco.def")
subprocess.run([sys.executable, "eco/splice.py", f"{build}/13_eco.def", f"{build}/13_eco.def",
                f"{build}/routed_nets.txt", os.devnull, f"{build}/13_changed.def"], check=True)
print(f"eco route: {len(rounds)} rounds, {len(routed_all)} nets routed")
