# Olivine-CRU

Olivine-CRU is the congestion reaction unit of one port of an AI-fabric NIC, in ASAP7 at 900 MHz.
Switches send source-quench notifications naming a switch, an egress port and a queue depth. The block
hashes switch and port into a reverse index of 512 buckets, walks the bucket chain that lists the flows
behind that port, cuts each flow's rate by a factor chosen from the queue depth, and reports every cut
on a 64-bit rate-update stream. A pacer releases backlogged flows to the transmit scheduler no faster
than their rates allow and recovers each rate additively as it releases. The block holds 2,048 flows in
twelve SRAM macros, has an AHB-Lite configuration port, full scan with clock gating, and March C- memory
BIST started from an IEEE 1149.1 TAP.

<img src="runs/release_1_1/routed_small.png" width="300" alt="routed layout"> <img src="runs/release_1_2/patch_small.png" width="250" alt="release 1.2 patch">

The pictures are the routed layout of run `release_1_1` and the wires of the release 1.2 patch in
the north-west, between the configuration block and the TAP (run `release_1_2`). The index column is
on the west, the two rate-bank columns and the flow table in the middle, and the pacer strip with the
calendar on the east.

**Release 1.2** is commit 7077316, a metal-only change of release 1.1. It adds the EVENTS
register at 0x030, whose bit 0 tells a driver of a chain error in one poll, and new identifiers
(ID 0x0C2A_0101, IDCODE 0x2C2A_0001), all in 29 of the 1,260 spare cells and in the masks M1 to M5.
`make release` rebuilds release 1.1 from the unchanged RTL and scripts, shows its final DEF and
netlist equal to release 1.1's by their hashes, and applies the ECO (eco/). From a fresh clone with
an empty build folder, run `release_1_2` gave `SIGNOFF PASS olivine_cru: 30 passed` for release 1.1
and `SIGNOFF PASS olivine_cru_eco: 31 passed` for release 1.2, both with the release bars, in all four
modes (`func`, `shift`, `capture`, `bist`) at both corners, and the project's own scripts passed on
both. The whole command took 4,570 s (76 minutes) at eight threads. The ECO adds, removes, resizes and moves no cell, routes
91 nets again and leaves every layer below M1 and above M5 as it was. `signoff/pending` is empty.
See runs/release_1_2.rst.

| release | commit | what changed | sign-off run |
|---|---|---|---|
| 1.0 | 2d0656b | first signed-off layout | `release_1_0` |
| 1.1 | 4a094e5 | 90 spare-cell clusters for metal-only ECOs; stand-alone mode SDCs and non-optimistic Liberty views; `scan_en` and `test_mode` timed in capture; no hold buffers for unselected scan-flop D pins in shift; SRAM activity checks in the testbench; narrower clock leaf clusters | `release_1_1` |
| 1.2 | 7077316 | metal-only ECO on the 1.1 base layers: EVENTS register, ID and IDCODE revision fields, a spare buffer on `tms` (hold at FF from +2.8 to +18.2 ps on that pin) | `release_1_2` |

Releases 1.0 and 1.1 stay buildable at their commits, and `make` at this commit rebuilds the 1.1
database that release 1.2 is made from.

What is open, each written down in the records:

- The SRAMs have typical-only timing views and estimated power, so SRAM paths, power and IR drop are estimates.
- Equivalence is proved with `scan_en` and `test_mode` at 0 only.
- The drc deck runs on sampled windows of the die, and markers of rules that stock ASAP7 blocks break are not judged.
- Mutants 20 and 106 survive (run `release_1_1`: 29 of 30 and 19 of 20; run `release_1_2`: 30 of 30 and 19 of 20 for release 1.1, where mutant 20's proof finished and set it aside, and 29 of 30 and 19 of 20 for the patched RTL of release 1.2). Both only add clock pulses behind a clock gate, which the testbench can't see without reaching inside the design. Mutant 20 is set aside by the mutant check's own rule only when its proof finishes in time (runs/mutant_survivors.rst).
- Hold at FF is +3.6 ps in release 1.2, on an SRAM address path of lane 0 (an estimate), and below the flow's 10 ps margin on about 30 other paths. The ECO raised only the `tms` paths above it.
- The `scan_en` tree is a string of repair buffers up to 53 levels deep, and setup slack is +9.3 ps on a lane multiplier path. A metal-only change can't reach either (review rows E9 and E10).
- The ECO router does not check corner spacing against held wiring, so the routing was repeated in rounds on the sign-off routing check's markers (runs/release_1_2.rst).
- The hand-off views were read back in OpenSTA only.

The integration notes for the chip team are in doc/integration.rst.

## Targets and results

The table gives release 1.1, whose figures run `release_1_2` repeated exactly for the rebuilt
database. Release 1.2 keeps every figure within 0.01 ps or 0.01 mW but hold at FF (+3.6 ps, on an
SRAM address path, an estimate) and the ECO's own figures (runs/release_1_2.rst). Sign-off figures are from run `release_1_1` (runs/signoff.csv holds the same figures, recorded from
run `route_spares2` of the same flow); flow figures are from that build's reports.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps | 1.111 ns | setup slack +9.3 ps over every mode and corner (estimate at SRAM paths: the SRAMs have a typical-only view) | sign-off, `release_1_1`, 4a094e5 |
| fabric clock, TCK | 2.222 ns, 20 ns | met in the same sign-off run | sign-off, `release_1_1` |
| hold at SS and FF, 8 ps | no violation | hold slack +2.8 ps at FF (`tms` into the TAP), +6.6 ps at SS | sign-off, `release_1_1` |
| clock slew, port-register window | 60 ps; 55.6 ps for `clk` | 50.3 ps at TT; `clk` port registers within 29.0 ps of the mean arrival | sign-off, `release_1_1` |
| quench-to-first-cut latency, no contention | at most 11 cycles | 11 | sign-off bench, `release_1_1` |
| release interval in the storm workload | at most 4.0 cycles | 4.000 | sign-off bench, `release_1_1` |
| placed instances (standard cells without taps, fill, decap) | about 50,000 (estimate) | 57,667 at synthesis, 66,922 with clock, hold and port buffers and 1,260 spare cells, at LANES = 2 | `release_1_1` |
| spare cells | about 2% of the standard-cell area, each type within about 15 um | 90 clusters, 1.84% of the area, every type within 15.5 um of every cell | `make spare-report`, `release_1_1` |
| starting utilization | 54% | 54.2% (check: 54% within 1 point) | scripts/check_targets.py, `release_1_1` |
| outline (frozen at RTL freeze) | die area 37,580 to 37,590 um2 | die 177.552 x 211.680 um (37,584 um2), core 173.232 x 207.360 um (35,921 um2), ratio 1.200 | sign-off goals, `release_1_1` |
| pin edges | streams west and east, AHB, TAP and scan north | every one of 455 ports on its edge, pins on M4 and M5 | scripts/check_targets.py, `release_1_1` |
| SLVT share | at most 25% of cells | 8.2% (5,371 of 65,660) on the final database, spares left out | scripts/check_targets.py, `release_1_1` |
| clock-gated flops | three quarters (plan) | 92.8% (6,727 of 7,251) | scripts/check_targets.py, `release_1_1` |
| 16 scan chains within 1%, hops up to 40 um | lockup latch at clock changes | 16 chains of 451 and 452 flops (0.22%), longest hop 39.2 um, 16 lockup latches; shift simulation 16 of 16 on the final database | `release_1_1` |
| signal routing M1 to M7, power on M8 and M9 | | routed on M2 to M7, no overflow; sign-off drc, lvs and routing pass (0 opens, 0 shorts) | sign-off, `release_1_1` |
| static IR drop | at most 2.4% at the storm workload's power | VDD 1.30% (8.16 mV) at the calendar SRAM, VSS 0.92%; power 65.4 mW | sign-off, `release_1_1` |
| MBIST from the TAP | pass clean, catch a planted stuck bit | on the final netlist: 0x00003 clean, and 0x28101 (mask bit 5, macro 5 first) with a stuck bit planted | `release_1_1` |
| bench on RTL | every run passes | every run passes, with the SRAM activity checks | sign-off, `release_1_1` |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 19 of 20 | sign-off, `release_1_1` |
| coverage | 90% of lines and branches | 98.7% of lines, 95.5% of branches | sign-off, `release_1_1` |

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
database, `scripts/check_targets.py` on it, and the release 1.2 testbench on the patched copy
(`make eco-bench`). `.ci/run` installs what is missing and runs the same steps. `make place` builds synthesis through detailed placement into `build/flow/`, and `make gds` goes on
through the clock trees, routing, the ECO stage and fill to the GDS. `make signoff` rebuilds to the GDS,
runs `signoff run signoff/olivine_cru.toml` with every check, then the project's own scripts on the
final database (scan shift simulation, four-state reset simulation, MBIST from the TAP, the targets
script, the spare-cell report), writes the hand-off views (`make views`: GDS, abstract LEF, late and
early Liberty and SPEF per corner, netlist, chain definitions, stand-alone mode SDCs) into
`build/flow/views/`, and reads them back (`make views-readback` compares the Liberty views under a
wrapper with the block's own timing, and `make views-sdc-readback` times each mode's SDC in plain
OpenSTA against the sign-off run). `make release` does the same with the sign-off run's release bars.
`make handoff-shift-sim` and `make handoff-mbist-sim` run the shift and MBIST simulations on the
hand-off netlist. The flow from an empty build folder to the GDS took about 70 minutes at eight
threads alone, and the sign-off run about 17 minutes (runs `route_lanes2c` and `route_lanes2d`).

Release 1.2 is built by eco/eco.mk on top of that. `make eco-src` applies eco/release_1_2.patch to a
copy of the RTL, model and testbench in `build/eco/src`, and `make eco-synth` synthesizes the copy for
the equivalence proof. `make eco-gds` checks the rebuilt release 1.1 database against
eco/release_1_1.sha256, patches it in spare cells as eco/patch.toml lists (eco/patch.py), routes the
changed nets in rounds with every other net held (eco/route_rounds.py) and writes
`build/eco/final.gds`. `make eco-signoff` runs `signoff run signoff/olivine_cru_eco.toml` and the
project's own scripts on the ECO database: shift, four-state and MBIST simulations, targets, the
spare-cell report with the spares used (`make eco-spare-report`), the mask-change report against
release 1.1 (`make eco-masks`), the picture of the patch and the hand-off views in `build/eco/views/`.
`make signoff` and `make release` run both releases side by side once release 1.1 is built, and then
show the two abstract LEFs equal (`make eco-lef`).

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | the top-level testbench, its vectors and our own SRAM models |
| model/ | the Python reference model and the vector generator |
| constraints/ | one SDC per mode (`func`, `shift`, `capture`, `bist`) |
| flow/ | synthesis, floorplan, scan swap, power grid, spare cells, placement, routing, ECO and view scripts |
| signoff/ | the sign-off configurations of releases 1.1 and 1.2, the locked limits and the pending list |
| eco/ | release 1.2: the RTL, model and testbench patch, the netlist patch in spare cells, the ECO's routing and final stage, the hashes of release 1.1 |
| scripts/ | the project's own checks: targets, shift, four-state and MBIST simulations, feed points, spare cells, hold census, scan-enable trees, IR map, integration tables |
| tests/ | the netlist simulation benches and the planted faults of the own scripts |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table and a record of each run that decided something |
