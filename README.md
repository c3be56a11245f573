# Olivine-CRU

Olivine-CRU is the congestion reaction unit of one port of an AI-fabric NIC, in ASAP7 at 900 MHz.
Switches send source-quench notifications naming a switch, an egress port and a queue depth. The block
hashes switch and port into a reverse index of 512 buckets, walks the bucket chain that lists the flows
behind that port, cuts each flow's rate by a factor chosen from the queue depth, and reports every cut
on a 64-bit rate-update stream. A pacer releases backlogged flows to the transmit scheduler no faster
than their rates allow and recovers each rate additively as it releases. The block holds 2,048 flows in
twelve SRAM macros, has an AHB-Lite configuration port, full scan with clock gating, and March C- memory
BIST started from an IEEE 1149.1 TAP.

<img src="runs/release_1_0/routed_small.png" width="300" alt="routed layout">

The picture is the routed layout of run `release_1_0`. The index column is on the west, the two
rate-bank columns and the flow table in the middle, and the pacer strip with the calendar on the east.

**Release 1.0** is commit 2d0656b. At that commit, from a fresh clone with an empty build folder and
eight flow threads, `make release` (run `release_1_0`) rebuilt the block to GDS and gave
`SIGNOFF PASS olivine_cru: 30 passed` with the release bars, in all four modes (`func`, `shift`,
`capture`, `bist`) at both corners, and the project's own scripts and the hand-off views followed. A
second fresh clone at the same commit ran `make signoff` (run `clean_signoff`) with the same result.
`signoff/pending` is empty. See runs/release_1_0.rst.

What is open, each written down in the records:

- The SRAMs have typical-only timing views and estimated power, so SRAM paths, power and IR drop are estimates.
- Equivalence is proved with `scan_en` and `test_mode` at 0 only.
- The drc deck runs on sampled windows of the die, and markers of rules that stock ASAP7 blocks break are not judged.
- Two mutants survive (23 and 106), because no port or register shows them (runs/mutant_survivors.rst).
- The clock slew at TT (57.5 ps against 60) and the `clk` port registers (52.8 ps from the mean against a 55.6 ps window) have little margin left.

The integration notes for the chip team are in doc/integration.rst.

## Targets and results

Sign-off figures are from run `release_1_0` (runs/signoff.csv holds the same figures, recorded from
run `route_lanes2d` of the same flow); flow figures are from that build's reports.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps | 1.111 ns | setup slack +16.9 ps over every mode and corner (estimate at SRAM paths: the SRAMs have a typical-only view) | sign-off, `release_1_0`, 2d0656b |
| fabric clock, TCK | 2.222 ns, 20 ns | met in the same sign-off run (slack: 84 of 84 items) | sign-off, `release_1_0` |
| hold at SS and FF, 8 ps | no violation | hold slack +8.5 ps; the flow's own extraction after the ECO: +14.5 ps SS, +9.4 ps FF | sign-off, `release_1_0` |
| clock slew, port-register window | 60 ps; 55.6 ps for `clk` | clocks: 44 of 44 items; `clk` port registers within 52.8 ps of the mean arrival (flow's extraction) | sign-off, `release_1_0` |
| quench-to-first-cut latency, no contention | at most 11 cycles | 11 (second bucket), 9 (head bucket) | sign-off bench, `release_1_0` |
| release interval in the storm workload | at most 4.0 cycles | 4.000 | sign-off bench, `release_1_0` |
| placed instances (standard cells without taps, fill, decap) | about 50,000 (estimate) | 57,667 at synthesis, 66,044 with clock, hold and port buffers, at LANES = 2 | `release_1_0` |
| starting utilization | 54% | 54.0% | scripts/check_targets.py, `release_1_0` |
| outline (frozen at RTL freeze) | die area 37,580 to 37,590 um2 | die 177.552 x 211.680 um (37,584 um2), core 173.232 x 207.360 um (35,921 um2), ratio 1.200 | sign-off goals, `release_1_0` |
| pin edges | streams west and east, AHB, TAP and scan north | every one of 455 ports on its edge, pins on M4 and M5 | scripts/check_targets.py, `release_1_0` |
| SLVT share | at most 25% of cells | 5.7% (3,741 of 66,042) on the final database | scripts/check_targets.py, `release_1_0` |
| clock-gated flops | three quarters (plan) | 92.8% (6,727 of 7,251) | scripts/check_targets.py, `release_1_0` |
| 16 scan chains within 1%, hops up to 40 um | lockup latch at clock changes | 16 chains of 451 and 452 flops (0.22%), longest hop 38.1 um, 15 lockup latches; shift simulation 16 of 16 on the final database | `release_1_0` |
| signal routing M1 to M7, power on M8 and M9 | | routed on M2 to M7, no overflow; sign-off drc, lvs and routing pass (0 opens, 0 shorts) | sign-off, `release_1_0` |
| static IR drop | at most 2.4% at the storm workload's power | VDD 1.30% (8.17 mV) at the calendar SRAM, VSS 0.92%; power 65.5 mW | sign-off, `release_1_0` |
| MBIST from the TAP | pass clean, catch a planted stuck bit | on the final netlist: 0x00003 clean, and 0x28101 (mask bit 5, macro 5 first) with a stuck bit planted; on RTL also mask 0xFFF with a stuck bit in every model | `release_1_0`; bench `+test=mbist_stuck` |
| bench on RTL | every run passes | 17 of 17 items | sign-off, `release_1_0` |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 19 of 20 | sign-off, `release_1_0` |
| coverage | 90% of lines and branches | 98.7% of lines, 95.5% of branches | sign-off, `release_1_0` |

RTL freeze: the RTL is frozen at commit f8d2601, with the outline above fixed (specification,
section RTL freeze). The chain order that keeps each clock gate's flops together halved the hold
buffers against run `route_lanes2c` (runs/route_lanes2d.rst).

## Using the repository

The sign-off is the machine's `signoff` command, which this project needs but does not contain. The
flow also needs OpenROAD, Yosys (with its built-in `read_slang`), OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of the OpenROAD flow scripts at `$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

which runs the reference model's own test, `signoff run signoff/olivine_cru.toml --only
lock,design,bench,mutants,coverage`, the flow through detailed placement, `signoff run --early` on the placed
database, and `scripts/check_targets.py` on it. `.ci/run` installs what is missing and runs the same
steps. `make place` builds synthesis through detailed placement into `build/flow/`, and `make gds` goes on
through the clock trees, routing, the ECO stage and fill to the GDS. `make signoff` rebuilds to the GDS,
runs `signoff run signoff/olivine_cru.toml` with every check, then the project's own scripts on the
final database (scan shift simulation, four-state reset simulation, MBIST from the TAP, the targets
script) and writes the hand-off views (`make views`: GDS, abstract LEF, Liberty and SPEF per corner,
netlist, chain definitions, mode SDCs) into `build/flow/views/`. `make release` does the same with the
sign-off run's release bars. `make views-readback` reads the views back under a wrapper and compares
them with the block, and `make handoff-shift-sim` and `make handoff-mbist-sim` run the shift and MBIST
simulations on the hand-off netlist. The flow from an empty build folder to the GDS took about
70 minutes at eight threads alone, and the sign-off run about 17 minutes (runs `route_lanes2c` and
`route_lanes2d`).

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | the top-level testbench, its vectors and our own SRAM models |
| model/ | the Python reference model and the vector generator |
| constraints/ | one SDC per mode (`func`, `shift`, `capture`, `bist`) |
| flow/ | synthesis, floorplan, scan swap, power grid and placement scripts |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| scripts/ | the project's own checks: targets, shift, four-state and MBIST simulations, feed points, hold census, IR map |
| tests/ | the netlist simulation benches and the planted faults of the own scripts |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table and a record of each run that decided something |
