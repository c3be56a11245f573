# Olivine-CRU

Olivine-CRU is the congestion reaction unit of one port of an AI-fabric NIC, in ASAP7 at 900 MHz.
Switches send source-quench notifications naming a switch, an egress port and a queue depth. The block
hashes switch and port into a reverse index of 512 buckets, walks the bucket chain that lists the flows
behind that port, cuts each flow's rate by a factor chosen from the queue depth, and reports every cut
on a 64-bit rate-update stream. A pacer releases backlogged flows to the transmit scheduler no faster
than their rates allow and recovers each rate additively as it releases. The block holds 2,048 flows in
twelve SRAM macros, has an AHB-Lite configuration port, full scan with clock gating, and March C- memory
BIST started from an IEEE 1149.1 TAP.

<img src="runs/route_lanes2c/routed_small.png" width="300" alt="routed layout">

The picture is the routed layout of run `route_lanes2c`. The index column is on the west, the two
rate-bank columns and the flow table in the middle, and the pacer strip with the calendar on the east.

**Signed off**: run `route_lanes2c` (flow of commit eba6ace, RTL frozen at f8d2601) gave
`SIGNOFF PASS olivine_cru: 28 passed` in all four modes (`func`, `shift`, `capture`, `bist`) at both
corners, and `signoff/pending` is empty. See runs/route_lanes2c.rst.

## Targets and results

Sign-off figures are from `signoff run signoff/olivine_cru.toml -D flow=build/flow --record` on run
`route_lanes2c` (runs/signoff.csv); flow figures are from that build's reports.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps | 1.111 ns | setup slack +13.7 ps over every mode and corner (estimate at SRAM paths: the SRAMs have a typical-only view) | sign-off, `route_lanes2c`, eba6ace |
| fabric clock, TCK | 2.222 ns, 20 ns | met in the same sign-off run (slack: 84 of 84 items) | sign-off, `route_lanes2c` |
| hold at SS and FF, 8 ps | no violation | hold slack +5.7 ps; the flow's own extraction after the ECO: +15.0 ps SS, +9.4 ps FF | sign-off, `route_lanes2c` |
| clock slew, port-register window | 60 ps; 55.6 ps for `clk` | clocks: 44 of 44 items; `clk` port registers within 44.3 ps of the mean arrival | sign-off, `route_lanes2c` |
| quench-to-first-cut latency, no contention | at most 11 cycles | 11 (second bucket), 9 (head bucket) | sign-off bench, `route_lanes2c` |
| release interval in the storm workload | at most 4.0 cycles | 4.000 | sign-off bench, `route_lanes2c` |
| placed instances (standard cells without taps, fill, decap) | about 50,000 (estimate) | 57,667 at synthesis, 69,050 with clock, hold and port buffers, at LANES = 2 | `route_lanes2c` |
| starting utilization | 54% | 54.0% | scripts/check_targets.py, `route_lanes2c` |
| outline (frozen at RTL freeze) | about 1.2 times as tall as wide | die 177.552 x 211.680 um (37,584 um2), core 173.232 x 207.360 um (35,921 um2), ratio 1.200 | `route_lanes2c` |
| pin edges | streams west and east, AHB, TAP and scan north | every one of 455 ports on its edge, pins on M4 and M5 | scripts/check_targets.py, `route_lanes2c` |
| SLVT share | at most 25% of cells | 4.9% (3,389 of 69,048) on the final database | scripts/check_targets.py, `route_lanes2c` |
| clock-gated flops | three quarters (plan) | 92.8% (6,727 of 7,251) | scripts/check_targets.py, `route_lanes2c` |
| 16 scan chains within 1%, hops up to 40 um | lockup latch at clock changes | 16 chains of 451 and 452 flops (0.22%), longest hop 39.0 um, 18 lockup latches; shift simulation 16 of 16 on the final database | `route_lanes2c` |
| signal routing M1 to M7, power on M8 and M9 | | routed on M2 to M7, no overflow; sign-off drc, lvs and routing pass (0 opens, 0 shorts) | sign-off, `route_lanes2c` |
| static IR drop | at most 2.4% at the storm workload's power | VDD 1.30% (8.17 mV) at the calendar SRAM, VSS 0.92%; power 65.5 mW | sign-off, `route_lanes2c` |
| MBIST from the TAP | pass clean, catch a planted stuck bit | on the final netlist: 0x00003 clean, and 0x28101 (mask bit 5, macro 5 first) with a stuck bit planted; on RTL also mask 0xFFF with a stuck bit in every model | `route_lanes2c`; bench `+test=mbist_stuck`, b08468c |
| bench on RTL | every run passes | 17 of 17 items | sign-off, `route_lanes2c` |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20 | sign-off, `route_lanes2c` |
| coverage | 90% of lines and branches | 98.7% of lines, 95.5% of branches | sign-off, `route_lanes2c` |

RTL freeze: the RTL is frozen at commit f8d2601, with the outline above fixed (specification,
section RTL freeze).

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
netlist, mode SDCs) into `build/flow/views/`. The flow from an empty build folder to the GDS took
about 70 minutes at eight threads, and the sign-off run about 17 minutes (run `route_lanes2c`).

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | the top-level testbench, its vectors and our own SRAM models |
| model/ | the Python reference model and the vector generator |
| constraints/ | one SDC per mode (`func`, `shift`, `capture`, `bist`) |
| flow/ | synthesis, floorplan, scan swap, power grid and placement scripts |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| scripts/ | the project's own checks of the floorplan and scan targets |
| doc/ | specification, interface and design review |
| runs/ | the run table and a record of each run that decided something |
