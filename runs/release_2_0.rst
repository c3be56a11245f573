=====================================================
Release 2.0: a base-layer revision for timing margin
=====================================================

Release 2.0 carries the function of release 1.2 in the RTL (EVENTS at 0x030, ID 0x0C2A_0200,
IDCODE 0x3C2A_0001) and rebuilds every layer on the same outline, pins and pin order. It closes
the three items that the metal change of release 1.2 could not reach: the ``scan_en`` string of
53 repair buffers, setup of +9.3 ps on a lane multiplier path, and hold of +3.6 ps at FF on an SRAM
address pin. Its own sign-off configuration now asks for 15 ps of setup and 10 ps of hold as goals.

The run ``release_2_0`` is ``make release THREADS=8`` in the development build of commit
790abcf (stages rebuilt by their content stamps). The run ``release_2_0_clean`` is the same command
in a fresh clone of the release commit 155c7b2, whose flow and design files equal 790abcf's; it
gave the same databases (section Fresh-clone release run).

Setup: the multiplier path
==========================

``scripts/multiplier_paths.tcl`` on release 1.2 with sign-off's SS parasitics
(release_2_0/multiplier_paths_release_1_2.txt) gives the worst path from lane 1's
``multiply_bank[2]`` to ``u_rate_multiplier.sum_q[34]`` at +9.3 ps. Its data path is 972 ps: 64 ps
clock to output, 84 ps fanning the bank select out to 49 loads, 150 ps through the bank select's
AND-OR, 108 ps fanning the operand out to the partial products, and 567 ps through the AND array
and six carry-save levels. The launching register is clocked 91 ps after the capturing one (444
against 353 ps): it sits behind the multiply stage's clock gate, under a delay buffer of the tree
and three levels of the gate's own subtree, while the carry-save register's gate has two.

The second stage, from ``sum_q`` and ``carry_q`` through the final add and the floor clamp into the
rate banks' write data, has +36.6 ps at its worst. One carry-save level is two XOR2 levels, about
100 ps, so moving it into the second stage would move the miss there. The RTL therefore stays as it
is. The flow had repaired setup to 10 ps on estimated parasitics and, after routing, only below
zero. Release 2.0 repairs to 20 ps at the clock trees and global route, and the post-route ECO stage
repairs every endpoint to 30 ps whenever setup is under 18 ps.

.. list-table:: Post-route ECO stage (flow extraction, SS, TT and FF loaded)
   :header-rows: 1

   * - Check
     - Setup SS (ps)
     - Hold SS / TT / FF (ps)
     - Action
   * - after detailed route
     - -21.2
     - +1.6 / +8.0 / +3.0
     - repair 85 endpoints (the first try repaired 8, the 10% of the earlier stages, and was stopped)
   * - after round 1, routed again
     - +9.2
     - +26.9 / +21.1 / +13.3
     - repair 111 endpoints
   * - after round 2, routed again
     - +23.3
     - +23.3 / +20.8 / +14.8
     - none

The worst path after detailed route was ``u_config.sweep_active`` into the rate banks' write
data, where an x1 gate drove 18 fF of routed wire. The worst after the first round was lane 0's
``queue_count[0]`` into an entry's ``shifted_payload``, launched from the ungated register tree
about 100 ps after the capturing gate's branch.

Hold
====

The first sign-off of this layout (before the hold stage) read hold at +6.7 ps at FF, +7.0 ps at
SS and +9.8 ps at TT, where the flow's own check had read +14.8, +23.3 and +20.8 ps. Every path
under 10 ps began at an input port (``quench_data``, ``enqueue_data``, ``scan_in``). The port
budgets count from the register nearest the clock's mean arrival (``at_mean_arrival``). Sign-off
loads one corner a session and picks that register for the corner; the ECO stage loads SS, TT and
FF together and picks the register nearest the mean over all three, whose FF arrival was 8.3 ps
later (213.8 against 205.5 ps). A one-corner session of the flow on the same database reproduced
sign-off's +6.70 ps exactly.

The hold ECO stage (``flow/hold_check.tcl``, ``flow/hold_eco.tcl``, ``flow/hold_route.tcl``)
therefore times every mode at every corner in a session of its own, puts a BUFx2 ahead of each
endpoint under 12 ps, and routes only the changed nets, with every other net's wires and slack
left as they are. A buffer can sharpen the slew at its load and raise the hold time: one SI pin went
from +9.8 to +8.0 ps with a buffer, so the stage runs in passes.

The first pass buffered 56 endpoints and the second 16; the third pass's sessions found none
under 12 ps (reports/10_hold.txt): hold +12.01 ps at FF, +23.40 ps at SS and +17.94 ps at TT, setup
+24.01 ps at SS. The router met 41 and 24 markers in its first iteration of each pass and none at
the end. The stage adds 72 buffers, and every other net keeps its wires.

Before and after
================

.. list-table:: Release 1.2 (run release_1_2) against release 2.0 (run release_2_0)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Setup slack at SS, worst mode (sign-off)
     - +9.3 ps
     - +24.0 ps
   * - Worst lane-multiplier path (stage 1, scripts/multiplier_paths.tcl)
     - +9.3 ps
     - +26.2 ps
   * - Hold slack at SS / TT / FF, worst mode (sign-off)
     - +6.6 / +6.0 / +3.6 ps
     - +23.4 / +17.9 / +12.0 ps
   * - Hold buffers in the final database, by the endpoint class that each chain feeds
       (``make hold-census``)
     - 2,719: scan_in 464, flop_d 255, sram 136, logic 1,748, mixed 116
     - 5,387: scan_in 2,961, flop_d 235, sram 178, logic 1,830, mixed 179, lockup 3
   * - scan_en buffer levels, buffers
     - 4 to 53, 594
     - 5, 614 (port buffer, root, 8, 64 and 540)
   * - scan_en arrival after the port at SS, earliest to latest
     - 139.9 to 2,415.4 ps
     - 424.0 to 515.8 ps
   * - scan_en arrival after the port at FF, earliest to latest
     - 70.7 to 1,373.9 ps
     - 221.6 to 289.7 ps
   * - scan_en worst slew SS / FF, worst hold slack SS / FF
     - 114.1 / 113.8 ps, +74.9 / +26.1 ps
     - 96.5 / 52.6 ps, +250.7 / +132.7 ps
   * - Clock latency, skew, port skew (sign-off, SS)
     - 395.8, 117.3, 64.7 ps
     - 386.0, 114.9, 57.6 ps
   * - Clock slew at TT (limit 60 ps)
     - 50.3 ps
     - 41.9 ps
   * - Power, IR drop (VDD)
     - 65.42 mW, 1.296%
     - 65.32 mW, 1.301%
   * - Placed cells, cell area
     - 66,922, 8,493 um2
     - 68,849, 8,511 um2
   * - SLVT share (targets script)
     - 8.2%
     - 6.1% (4,153 of 67,587)
   * - Wire length
     - 422,587 um
     - 419,929 um
   * - Spares
     - 29 of 1,260 used, farthest cell 28.5 um from a NAND2 or NOR2
     - 0 of 1,260 used, 1.83% of the area, every type within 16.1 um
   * - Chains
     - 451 to 453 flops, 16 lockups
     - 451 and 452 flops, longest hop 35.0 um, 20 lockups

Sign-off figures are from each run's report; the release 1.2 column is the ECO's sign-off of run
release_1_2. The scan_en figures are scripts/test_pin_trees.tcl on sign-off's
parasitics (release 1.2: the same script on that run's database).

The ``scan_en`` tree
====================

flow/scan_enable_tree.tcl removed the 591 buffers that placement had strung on the net and
bisected the 7,344 loads (7,226 SE pins of scan flops and 118 of clock gates) into 540 leaves of up
to 24 loads within 40 um, then 64 and 8 buffers of up to 12 loads each, and a root. Hold in
capture had 162 ps of room at FF before routing, so no delay cell went in. The tree's cells are
listed in the build (scan_enable_tree.txt), and make test-pin-trees found every buffer of
the routed tree in that list, so no later repair put one inside it. The picture
(release_2_0/scan_enable_tree.png) is drawn by scripts/scan_enable_map.py and
scripts/scan_enable_image.py; release_2_0/scan_enable_tree_release_1_2.png is release 1.2's
string for comparison.

The hold buffers doubled, almost all of them on scan hops (SI pins), which the post-route stage
now repairs to 16 ps at TT and FF as well. A hop is one clock-to-output delay, so every hop from an
early into a late gated subtree needs buffers once the margin rises. Sign-off's cell area is
nevertheless only 18 um2 above release 1.2's; where the difference went was not traced.

Own scripts and views
=====================

After sign-off, ``make own-scripts`` ran on the final database (release_2_0/own_scripts.txt): shift
simulation 16 of 16 chains on the final netlist and on the hand-off netlist, four-state check
XPROP PASS, MBIST 0x00003 clean and 0x28101 with the planted stuck bit on both netlists, targets 26
of 26, spares PASS and SPARES FROZEN PASS, the tree check PASS, and the mode SDCs read back within
1 ps of sign-off (0 problems). ``make abstract-compare`` first failed: it compared the whole LEF,
and the obstructions of 15 layers begin at y = 2.137 um instead of 2.005 um, since they follow the
routing. It now compares pins, pin order and outline and lists the obstructions (PASS, run again
by hand after the change).

What failed on the way
======================

* The first try of the flow kept the die sized from the netlist's area, which release 2.0's
  smaller netlist made 0.43 um narrower. The targets script failed ``outline/frozen`` on the placed
  database, and the run was stopped. The core size is now a setting.
* The ECO stage first repaired 10% of the endpoints under its margin; it was stopped and the
  stage repairs every endpoint.
* The first hold ECO routed its changed nets with guides from an incremental global route, which
  made none for three nets of the second pass. Sign-off's lvs found them open and the parasitics
  check unextracted. The stage now takes guides from a global route of its own and fails if a
  changed net has no guides or no wire.

Fresh-clone release run
=======================

Run ``release_2_0_clean`` (release_2_0/fresh_clone.txt): a clone of the repository at 155c7b2 in a
new folder, ``build/`` a link to an empty folder, then ``make release THREADS=8``. It took 3 h 8 min
of wall time (12.9 GB at most) and exited 0:

* ``SIGNOFF PASS olivine_cru: 30 passed; not applicable: frozen, antenna, rebuilt, levels`` with the
  release bars: setup +24.0 ps, hold +23.4 / +17.9 / +12.0 ps at SS / TT / FF over the four modes,
  goals 6 of 6, faults 8 of 8, record 19 of 19.
* The project's own scripts: shift simulation 16 of 16 chains on the final and on the hand-off
  netlist, XPROP PASS, MBIST 0x00003 clean and 0x28101 with the planted stuck bit on both netlists,
  targets 26 of 26, SPARES PASS and SPARES FROZEN PASS, TEST PIN TREES PASS, the Liberty read-back
  with 0 optimistic figures at SS and FF, the mode SDCs' read-back with 0 problems, and the abstract's
  pins, pin order and outline equal to release 1.2's.
* Against the development build of run ``release_2_0``: the netlist and every stage database from
  synthesis to final.odb, and the abstract LEF, have the same md5; the 137 figures of sign-off's
  report are equal but the bench's run time; the GDS differs only in the dates of its BGNLIB and
  BGNSTR records, and scripts/mask_diff.py finds 0 of 43 layers different.

runs/signoff.csv now holds this run's main figures (scripts/record_figures.py, which writes nothing
from a report whose verdict is not PASS or that lacks a figure; seen on two such copies of the
report).

Checks of this release seen to fail
===================================

release_2_0/hold_route_fault.txt, on the development build of the release commit:

* ``make hold-route-fault`` clears the guides of one changed net of pass 1
  (tests/faults/hold_route_guard.py) and runs the routing session on it: it stops with "changed
  net _36345_ has no guides" before routing, the failure of the stage's first trial.
* The guard after routing was aimed at twice by hand, with the same net marked special and then
  given the signal type POWER. The detailed router stopped on both (DRT-0053, DRT-0305) before the
  guard was reached, so the guard has not been seen to fail; a net that the router silently leaves
  open has only been seen without guides, which the first guard catches.
* ``scripts/lef_compare.py --pins`` against the committed release 1.2 abstract fails (exit status
  1) on a copy of the 2.0 abstract with one pin moved by 0.048 um and on one with two pins swapped
  in order.

What was not run
================

* The hold stage's guard after routing (a changed net left without a wire) has not been seen to
  fail on a bad input of its own; see Checks of this release seen to fail.
* own_scripts.txt holds the development run's own scripts as far as it had reached when it was
  written; the fresh-clone run ran all of them (fresh_clone.txt), and its hold census equals
  release_2_0/hold_census.txt line for line.
* The metal-ECO flow of eco/ was not run on release 2.0 beyond its planted faults.
