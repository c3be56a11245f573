#!/usr/bin/env python3
# Deliberate test fault: the BIST compare of rate bank 3 (macro 5, the one with the planted
# stuck bit) is disabled by tying the D pin of its fail flop low
import sys
from pathlib import Path

from netlist_edit import reconnect

reconnect(Path(sys.argv[1]) / "final.v", r"gen_lane\[1\]\.u_lane\.gen_bank\[1\]\.u_bank\.bist_fail\$\S*", "D", "1'b0")
