#!/usr/bin/env python3
# Deliberate test fault: the D pin of the release port's valid flop is left open, so the flop
# never takes its reset value
import sys
from pathlib import Path

from netlist_edit import reconnect

reconnect(Path(sys.argv[1]) / "final.v", r"u_pacer\.u_output\.port_valid\$\S*", "D", "")
