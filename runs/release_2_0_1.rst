===========================================================
Release 2.0.1: the configuration bridge's core reset answer
===========================================================

Release 2.0.1 is release 2.0 with one function correction in ``cru_config``: the bridge takes the
asynchronously asserted core and fabric resets through one flop each (``core_in_reset``, which
STATUS also reads, and ``fabric_reset_seen``), so that the acknowledge, the response and the request
copy take a reset on the same ``clk`` edge (*Olivine-CRU specification*, section Resets). The
layout is built again from the RTL with the flow of this commit, which also carries the hold-ECO
and clock-tree work done for release 2.1 (runs/release_2_1.rst).

The RTL change and its test
===========================

In release 2.0, ``respond = core_rst ? pending : finish`` and ``accept`` read the core reset, which
asserts asynchronously, as data for the acknowledge flop (ungated), the response register (behind
its clock gate) and the request copy (behind its gate). A reset that falls after the response
gate's latch has closed and before the acknowledge flop samples toggles the acknowledge without
loading the response, so the AHB transfer ends with OKAY and the previous access's data, and the
access is not performed.

``make bridge-reset`` (scripts/bridge_reset_sim.sh, tests/cases/bridge_reset_tb.v) runs both halves
of the bridge and the core reset synchronizer in Verilator, with a clock-gate model whose latch
closes 150 ps ahead of the flops' edge. ``rst_n`` falls at 20, 60, 100, 140, 200, 400, 700 and 1050 ps
before each of the three edges ahead of a register write's and a register read's last cycle, twice
inside the last cycle, and in the second and fifth cycles of an INDEX_CMD write that waits for the
index port: 71 trials with the three references. Each answer must agree with what the block did
(OKAY only with the write done or the read's own data, ERROR only with the register unchanged), and
a reset before the last cycle must give ERROR.

* On the corrected RTL: ``BRIDGE RESET PASS: 71 trials`` (release_2_0_1/bridge_reset.log).
* ``make bridge-reset-fault`` runs the same bench on a copy of ``cru_config`` with the three old
  lines put back (tests/faults/bridge_async_reset.py): 18 of 71 trials miss, among them OKAY with
  ID's data and DEPTH_SHIFT unchanged at 20 to 140 ps before the accept edge, which is the reported
  case, and OKAY on an INDEX_CMD wait (release_2_0_1/bridge_reset_fault.log).
* Both are in ``make ci``. Icarus 13 can't run the bench: it does not re-evaluate ``written()``
  calls in port connections, so the gates' enables read as unknown.
* The locked bench, mutants and coverage pass on the new RTL (``make bench``): mutants 29 of 30 and
  19 of 20 (survivors 20 and 108, the earlier 20 and 106 under the new numbering).

Not tested: the fabric-reset half of the change (``fabric_reset_seen``), which only a reading of the
RTL covers; a reset inside a flop's setup window, which a zero-delay run can't show.

Run release_2_0_1a
==================

``make gds THREADS=8`` from an empty build folder at 4fa6399, then ``make power-sources``, ``make
views`` and ``signoff run signoff/olivine_cru.toml -j 8 -D flow=build/flow --record``
(release_2_0_1/signoff_release_2_0_1a.txt, figures in release_2_0_1/signoff_release_2_0_1a.csv).
SIGNOFF FAIL on three checks:

* crossings: the request synchronizer is now cleared by ``fabric_reset_seen``, a flop of the core
  half, which the crossing entry did not name. The entry now lists it under ``gated_by``, and
  ``signoff run --only crossings`` on the same build passed.
* electrical: 26 loads of one net in lane 1 at 340 ps of slew at FF against 320 ps. ECO round 2's
  ``repair_design`` put a BUFx24 at the south corner of the net's 67 loads, on estimated wires (42
  ps); after routing, the far loads saw 6.25 kohm of low-metal trunk
  (release_2_0_1/slew_release_2_0_1a.txt). ECO_ROUNDS went from 2 to 3, and the hold ECO passes now
  also buffer loads that their extraction shows over the limit.
* faults: the pending row of build_2_1a had nothing left under it (the ``scan_en`` tree was clean,
  so the ECO stage's dont_touch on its nets works); the row is removed.

Everything else passed: setup +28.0 ps at SS, hold +12.0 ps at FF, power 64.41 mW, cell area 8,211
um2, goals 7 of 7. The ECO rounds upsized two clock leaf buffers over 55 ps at TT to BUFx12f (the
sink-only count). Own scripts on its final database: shift simulation 16 of 16 chains, XPROP, MBIST
clean and with the planted bit, targets, spare report. ``make hold-census``: 2,266 hold buffers,
527 on scan hops (release_2_0_1/hold_census_release_2_0_1a.txt).

Run release_2_0_1
=================

The same development build, with the crossing entry's ``gated_by``, ECO_ROUNDS 3 and the hold ECO's
slew step (6d6db3b): ``make gds THREADS=8`` ran again from the ECO stage, whose inputs had changed,
then ``make power-sources`` (the feed points equal the committed ones), ``make views`` and ``signoff
run signoff/olivine_cru.toml -j 8 -D flow=build/flow --record``.

* ECO rounds 1 and 2 repeated release_2_0_1a's exactly (same reports). Round 3 found the 26 loads;
  ``repair_design`` made no move on them, and after the round's routing the final check found no
  load over its limit (worst at sign-off: 263 ps at FF). The round also added 6 hold buffers.
* The hold ECO's slew step found no load over its limit (0 buffers); pass 1 added 10 hold buffers
  and routed them in one round with 0 markers; the stage ended with hold at +12.0 ps at FF.
* ``SIGNOFF PASS olivine_cru: 29 passed`` (release_2_0_1/signoff_release_2_0_1.txt), record not
  applicable under ``--record``, which wrote runs/signoff.csv.
* Then ``signoff run signoff/olivine_cru.toml -j 8 -D flow=build/flow --release`` on the same
  build: ``SIGNOFF PASS olivine_cru: 30 passed``, the record check comparing with that file
  (release_2_0_1/signoff_release_2_0_1_release.txt). No fresh-clone ``make release`` was run.
* ``.ci/run`` on a clean clone of bdaf609 with an empty HOME and THREADS=4: 6 passed, 0 failed.

.. list-table:: Release 2.0 (run release_2_0_clean) against release 2.0.1 (run release_2_0_1)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.0.1
   * - Setup at SS, worst over modes
     - +24.0 ps
     - +24.7 ps
   * - Hold at SS, TT, FF
     - +23.4, +17.9, +12.0 ps
     - +20.0, +17.3, +12.0 ps
   * - Clock slew at TT
     - 41.9 ps
     - 50.7 ps
   * - ``clk`` port registers from the mean arrival at SS
     - 39.6 ps
     - 27.7 ps
   * - power_mw (storm workload, SS)
     - 65.32 mW
     - 64.41 mW
   * - Standard-cell power
     - 7.63 mW
     - 6.71 mW (clock network 3.46, hold buffers 0.05, registers 0.75, logic 2.45)
   * - Standard-cell leakage by threshold voltage
     - (runs/release_2_1.rst)
     - L 0.380, R 0.057, SL 0.258 mW
   * - Placed cells, cell area
     - 68,849, 8,511.1 um2
     - 66,027, 8,211.6 um2
   * - Hold buffers (scan hops)
     - 5,387 (2,961)
     - 2,275 (535)
   * - SLVT share
     - 6.1%
     - 5.3%
   * - IR drop, VDD
     - 1.30%
     - 1.29%
   * - Wire length
     - 419,929 um
     - 419,239 um
   * - Spares: clusters, share, reach
     - 90, 1.83%, 16.1 um
     - 98, 2.07%, 14.2 um
   * - Chains, longest hop, lockups
     - 451 and 452 flops, 35.0 um, 20
     - 451 and 452 flops, 39.3 um, 84
   * - ``scan_en`` tree
     - 5 levels, 614 buffers
     - 5 levels, 606 buffers

Release 2.0's figures are those of its records (runs/release_2_0.rst and runs/release_2_1.rst).
The project's own scripts on the final database and views (release_2_0_1/own_scripts.txt): shift
simulation 16 of 16 chains, XPROP, MBIST clean (0x00003) and with the planted bit (0x28101) on the
final netlist, and shift and MBIST on the hand-off netlist; targets 26 of 26; spare report; ``make
test-pin-trees`` (5 levels, no buffer outside the tree stage's list); the Liberty views read back
with 0 figures optimistic by more than 0.1 ps at SS and FF; ``make abstract-compare`` equal to
release 1.2's abstract; the four mode SDCs timed in plain OpenSTA with 0 problems against sign-off
(``make views-sdc-readback``); ``make power-breakdown`` within 0.0% of power_mw
(release_2_0_1/power_breakdown.txt); ``make area-classes``.

The routed layout: release_2_0_1/routed_small.png.
