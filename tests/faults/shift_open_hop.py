#!/usr/bin/env python3
# Deliberate test fault: a hop in the middle of scan chain 7 is cut and its flop's SI tied low
import json
import re
import sys
from pathlib import Path

from netlist_edit import reconnect

folder = Path(sys.argv[1])
chain = json.loads((folder / "scan_chains.json").read_text())["chains"][7]
flops = [cell["instance"] for cell in chain["cells"] if cell["kind"] == "flop"]
reconnect(folder / "final.v", re.escape(flops[len(flops) // 2]), "SI", "1'b0")
