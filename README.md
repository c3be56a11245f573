# Olivine-CRU

Olivine-CRU is the congestion reaction unit of one port of an AI-fabric NIC, in ASAP7 at 900 MHz.
Switches send source-quench notifications naming a switch, an egress port and a queue depth. The block
hashes switch and port into a reverse index of 512 buckets, walks the bucket chain that lists the flows
behind that port, cuts each flow's rate by a factor chosen from the queue depth, and reports every cut
on a 64-bit rate-update stream. A pacer releases backlogged flows to the transmit scheduler no faster
than their rates allow and recovers each rate additively as it releases. The block holds 2,048 flows in
twelve SRAM macros, has an AHB-Lite configuration port, full scan with clock gating, and March C- memory
BIST started from an IEEE 1149.1 TAP.

<img src="runs/release_1_1/routed_small.png" width="300" alt="routed layout"> <img src="runs/release_1_1/spares_map.png" width="250" alt="spare-cell clusters">

The pictures are the routed layout of run `release_1_1` and its spare-cell clusters (dots, with a
15 um circle round each spare flop) between the macros. The index column is on the west, the two
rate-bank columns and the flow table in the middle, and the pacer strip with the calendar on the east.

**Release 1.1** is commit 4a094e5. From a fresh clone with an empty build folder and eight flow
threads, `make release` (run `release_1_1`) rebuilt the block to GDS and gave
`SIGNOFF PASS olivine_cru: 30 passed` with the release bars, in all four modes (`func`, `shift`,
`capture`, `bist`) at both corners. The project's own scripts, the spare-cell report, `make views` and
both view read-backs followed, and the whole command took 5,502 s (92 minutes) at eight threads. `signoff/pending` is empty.
See runs/release_1_1.rst.

| release | commit | what changed | sign-off run |
|---|---|---|---|
| 1.0 | 2d0656b | first signed-off layout | `release_1_0` |
| 1.1 | 4a094e5 | 90 spare-cell clusters for metal-only ECOs; stand-alone mode SDCs and non-optimistic Liberty views; `scan_en` and `test_mode` timed in capture; no hold buffers for unselected scan-flop D pins in shift; SRAM activity checks in the testbench; narrower clock leaf clusters | `release_1_1` |

Release 1.0 stays buildable at its commit.

What is open, each written down in the records:

- The SRAMs have typical-only timing views and estimated power, so SRAM paths, power and IR drop are estimates.
- Equivalence is proved with `scan_en` and `test_mode` at 0 only.
- The drc deck runs on sampled windows of the die, and markers of rules that stock ASAP7 blocks break are not judged.
- Mutants 20 and 106 survive (run `release_1_1`: 29 of 30 and 19 of 20). Both only add clock pulses behind a clock gate, which the testbench can't see without reaching inside the design. Mutant 20 is set aside by the mutant check's own rule only when its proof finishes in time (runs/mutant_survivors.rst).
- Hold at FF is met by +2.8 ps, on `tms` into the TAP, less than the flow's 10 ps margin.
- The spare cells were never used in an ECO, and the scan multiplexer built from a cluster's gates was not simulated.
- The hand-off views were read back in OpenSTA only.

The integration notes for the chip team are in doc/integration.rst.

## Targets and results

Sign-off figures are from run `release_1_1` (runs/signoff.csv holds the same figures, recorded from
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
database, and `scripts/check_targets.py` on it. `.ci/run` installs what is missing and runs the same
steps. `make place` builds synthesis through detailed placement into `build/flow/`, and `make gds` goes on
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

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | the top-level testbench, its vectors and our own SRAM models |
| model/ | the Python reference model and the vector generator |
| constraints/ | one SDC per mode (`func`, `shift`, `capture`, `bist`) |
| flow/ | synthesis, floorplan, scan swap, power grid, spare cells, placement, routing, ECO and view scripts |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| scripts/ | the project's own checks: targets, shift, four-state and MBIST simulations, feed points, spare cells, hold census, scan-enable trees, IR map, integration tables |
| tests/ | the netlist simulation benches and the planted faults of the own scripts |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table and a record of each run that decided something |
