#!/usr/bin/env bash
# Four-state reset check of a netlist in Icarus: scripts/xprop_sim.sh [NETLIST] [OUT_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${1:-}
if [[ -z $netlist ]]; then
  netlist=build/flow/final.v
  [[ -f $netlist ]] || netlist=build/flow/1_synth.v
fi
out=${2:-build/netsim/xprop}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
[[ -f $netlist ]] || { echo "XPROP FAIL: no netlist $netlist"; exit 1; }
mkdir -p "$out"

# Cell models
# The kit has RVT models only, so every flavour maps to its RVT twin. Flop and latch outputs get
# 20 ps, because in a zero-delay run a flop behind a clock gate or clock buffer could otherwise
# see data launched by the same edge.
sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.02) (\2, /' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_cells.v"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"

# Build
# XPROP_PARAMETERS: iverilog -P settings, such as another release's identifiers
iverilog -g2012 ${XPROP_PARAMETERS:-} -o "$out/xprop.vvp" -s xprop_tb \
  tests/cases/xprop_tb.v "$out/netlist.v" "$out/seq_cells.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/empty.v" \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v \
  tb/models/fakeram7_256x32.v 2> "$out/build.log" || { cat "$out/build.log"; echo "XPROP FAIL: build"; exit 1; }

# Run
echo "netlist $netlist"
vvp -n "$out/xprop.vvp" | tee "$out/xprop.log"
grep -q '^XPROP PASS' "$out/xprop.log"
