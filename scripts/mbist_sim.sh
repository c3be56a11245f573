#!/usr/bin/env bash
# MBIST from the TAP on a netlist in Icarus, clean and with a planted stuck bit:
# scripts/mbist_sim.sh [NETLIST] [OUT_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${1:-}
if [[ -z $netlist ]]; then
  netlist=build/flow/final.v
  [[ -f $netlist ]] || netlist=build/flow/1_synth.v
fi
out=${2:-build/netsim/mbist}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
[[ -f $netlist ]] || { echo "MBIST FAIL: no netlist $netlist"; exit 1; }
mkdir -p "$out"

# Cell models
# The kit has RVT models only, so every flavour maps to its RVT twin. Flop and latch outputs get
# 20 ps, because in a zero-delay run a flop behind a clock gate or clock buffer could otherwise
# see data launched by the same edge.
sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.02) (\2, /' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_cells.v"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"
sources=(tests/cases/mbist_tb.v "$out/netlist.v" "$out/seq_cells.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/empty.v"
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v
  tb/models/fakeram7_256x32.v)

# Build both runs
iverilog -g2012 -o "$out/clean.vvp" -s mbist_tb "${sources[@]}" 2> "$out/clean_build.log" \
  || { cat "$out/clean_build.log"; echo "MBIST FAIL: build"; exit 1; }
iverilog -g2012 -DPLANT_STUCK -Pmbist_tb.EXPECT_FAIL_ID=5 -o "$out/stuck.vvp" -s mbist_tb "${sources[@]}" \
  2> "$out/stuck_build.log" || { cat "$out/stuck_build.log"; echo "MBIST FAIL: build"; exit 1; }

# Run both at once
echo "netlist $netlist"
vvp -n "$out/clean.vvp" > "$out/clean.log" &
clean_job=$!
vvp -n "$out/stuck.vvp" > "$out/stuck.log" &
stuck_job=$!
wait $clean_job || true
wait $stuck_job || true

# Verdict
failed=()
for run in clean stuck; do
  echo "--- $run"
  cat "$out/$run.log"
  grep -q '^MBIST PASS' "$out/$run.log" || failed+=("$run")
done
if [[ ${#failed[@]} == 0 ]]; then
  echo "MBIST SIM PASS"
else
  echo "MBIST SIM FAIL: ${failed[*]}"
  exit 1
fi
