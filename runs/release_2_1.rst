==========================================================
Release 2.1 trial: power and hold buffers on the 2.0 outline
==========================================================

Release 2.1 keeps the function, identifiers, outline, pins and pin order of release 2.0 and goes
after the cells that release 2.0 spent on its margins. We measured release 2.0 first, found the
causes in the reports, and put every fix that they justified into one trial build (run
``trial_2_1``, ``make gds THREADS=8`` in a development build of this branch, then ``make release``
on it). The fresh-clone release run at a named commit has not been made yet, so release 2.1 is not
declared.

Release 2.0 measured
====================

Release 2.0 was rebuilt on this machine from commit 095dd48 (run ``release_2_0_rebuild``). Its
stage databases have the md5 sums recorded for run ``release_2_0_clean`` (1_synth.v to
10_hold_patch_1.odb), so every figure below is release 2.0's.

Power, from a power-only sign-off run on its final database (``make power-breakdown``,
release_2_1/power_breakdown_release_2_0.txt): 65.32 mW, of which the macros draw 57.70 mW and the
standard cells 7.63 mW. The clock network is 55% of the standard-cell power (tree buffers 2.80 mW,
the registers' clock pins 1.33 mW, clock gates 0.06 mW), logic 34%, the registers' other pins 10%
and the 5,387 hold buffers only 1.3%. So the saving has to come from the clock tree, whose 1,194
buffers were all BUFx12.

Area (``make area-classes``, release_2_1/area_compare.txt): release 2.0's 2,668 extra hold buffers
(all BUFx2_R, +194.5 um2) were paid back by the ``scan_en`` tree, which went from BUFx16f and
BUFx12f strings to BUFx4f leaves (-92.7 um2), and by logic that synthesis mapped smaller in
``u_config`` and lane 1 (-90.5 um2). That is why the cell area rose by only 17.8 um2.

Hold census, with the census corrected (below): the scan hops under the 10 ps margin at FF with the
hold buffers removed number 378, with 58.6 ps of adverse skew on average. The flow-to-sign-off
correlation (``make hold-correlation``, release_2_1/hold_correlation_release_2_0.txt) shows that
the ECO stage's three-corner session reads every internal class exactly as sign-off does (flop D
pins within 1.1 ps), and only the input ports of ``clk`` better, by 16.3, 11.2 and 8.2 ps at SS, TT
and FF. That offset is the difference between the port budgets' reference registers of the two
views, so the 16 ps margin that release 2.0 applied everywhere bought nothing for the internal
endpoints, which carry 2,961 of its hold buffers on scan hops.

The clock tree
==============

The tree stage was tried alone on release 2.0's placement (estimated parasitics, 0.1 input
activity, clock nets toggling every cycle), which takes under two minutes a trial:

.. list-table:: Tree trials on release 2.0's placement
   :header-rows: 1

   * - Tree (root, list, leaf buffer)
     - Dummy loads
     - ``clk`` at SS (ps)
     - ``clk`` at FF (ps)
     - Hold under 10 ps at FF (SI, other)
     - Clock-cell power (mW)
   * - BUFx12, BUFx12, BUFx12 (release 2.0)
     - 538
     - 350 to 460
     - 196 to 277
     - 107, 551
     - 4.36
   * - BUFx12, BUFx4, BUFx12
     - none
     - 416 to 566
     - 224 to 324
     - 136, 659
     - 3.56
   * - BUFx8, BUFx8, BUFx4
     - none
     - 381 to 514
     - 207 to 298
     - 123, 663
     - 3.10
   * - BUFx4 throughout
     - none
     - 452 to 619
     - 237 to 343
     - 152, 915
     - 2.41
   * - BUFx6f throughout
     - none
     - 323 to 464
     - 174 to 266
     - 106, 589
     - 2.93
   * - BUFx6f throughout, with the gate delay cells
     - none
     - 393 to 464
     - 206 to 266
     - 136, 355
     - 3.08

The root buffer setting sets 828 of the 1,141 tree buffers, which is why changing the buffer list
alone moved little. ``-balance_levels`` changed nothing. BUFx6f throughout cuts the clock cells'
power by a third at the same latency. The release 2.0 tree also left the gated subtrees up to 45 ps
ahead of the ungated registers at FF: the tree builder delays the root of the ungated registers'
tree with a string of delay buffers to meet the gates' estimated insertion delay, and the small
gates come out early. ``flow/cts.tcl`` now adds, in rounds on the FF arrivals, a BUFx4 between a
gate and its subtree wherever the subtree's registers arrive more than half a cell ahead of the
ungated ones (179 cells in the trial). With both changes the functional hold endpoints under 10 ps
at FF fell from 551 to 355, and the gate means now lie within 220 to 250 ps at FF.

Scan hops
=========

We tried to order each chain's runs of ``clk`` flops again on the built trees, with a cost of hop
length plus the delay that a hop would need (``flow/scan_reorder.py``, since removed). Three models
of a hop's hold slack were tried, each checked against the timer on the reordered database and
against the clock-tree stage's repair:

.. list-table:: Chain order trials, then the clock-tree stage's hold repair (hold census of 7_cts)
   :header-rows: 1

   * - Order
     - Hold buffers on SI pins
     - All hold buffers
   * - stitch order, release 2.0 tree
     - 445
     - 2,310
   * - reordered, slack fitted per within-gate and between-gate hop
     - 780
     - 1,924
   * - reordered, derated skew below the last shared node, one offset
     - 1,071
     - 2,207
   * - reordered, a launch offset per flop, 100 um a ps
     - 519
     - 1,631
   * - stitch order, lockups on hops short by more than 20 ps
     - 331
     - 1,550

The models predicted the stitch order's own hops well (4,679 ps of need against 4,496 ps timed),
but not the new hops: on the best reordering the timer found 805 hops under 12 ps at FF where the
stitch order had 546. The stitch already keeps each gate's flops together (a 20 um penalty per
change of gate), and a new hop changes the launching flop's load and the capture's clock branch in
ways the fit can't see. So the order stays the stitch's, and ``flow/scan_lockups.py`` times every
hop on the built trees (``flow/scan_hops.tcl``) and puts a lockup latch on the launching flop's
clock net wherever a hop is more than 20 ps short of a 12 ps margin at SS or FF (62 in the trial),
instead of the string of buffers that repair would use. The chain definition lists them with the
reason ``clock skew``.

Hold margins
============

From the correlation, the post-route ECO stage now repairs hold to 12 ps (the goal and 2 ps of room)
instead of 16 ps, and the input ports' offset is left to the hold ECO stage, which times each mode
and corner in a session of its own as sign-off does. In the trial the ECO stage added 297 and 21
hold buffers (release 2.0: about 3,000) and the hold ECO stage 21 more. The flow's earlier
repair stages still pick the reference register over all their corners; the cost of that, measured
on release 2.0, is the 16.3 ps offset at SS on ``clk`` input ports, which the hold ECO stage's
passes buy back with one buffer per endpoint (72 in release 2.0, 21 in the trial).

``u_merge.ev_rate_update``
==========================

The census figure of 474.5 ps of skew came from the census, not the clock tree. The path starts at
the input port ``rate_update_ready``, whose hold budget counts from the reference register chosen
at the mean arrival (``u_fanout.lreq_flows[12]``, clocked at 389.0 ps at SS). The census took the
launch clock of a port path as zero, so it counted the whole capture latency (466.5 ps, plus 8 ps of
uncertainty) as skew and the reference latency as data. The path report on release 2.0's tree:

::

   u_fanout.lreq_flows[12]$_DFF_P_/CLK            389.0   reference register
   rate_update_ready (in), input12765 (BUFx4), u_merge._1892_ (AND3x1)    447.8 v  D
   delaybuf_38_clk .. delaybuf_42_clk (5 x BUFx12)  229.5   tree builder's delay string
   clkbuf_leaf_15_clk_regs (BUFx12, 24 loads)      465.3
   u_merge.ev_rate_update$_SDFF_PP0_/CLK           466.5   capture
   slack -34.6 ps before repair

The real adverse skew is 77.5 ps: the register is on the ungated tree, behind the tree builder's
five delay buffers and a slow leaf. ``scripts/hold_census.tcl`` now starts a port path at its
reference register (57.1 ps at SS on release 2.0, release_2_1/hold_census_release_2_0.txt), and
the census had also passed its margin in seconds to an option that takes ps, so its lists held only
the endpoints under 0 ps. In the trial the reference register is at 393.9 ps and the capture at
451.9 ps, 58 ps of skew, which three hold buffers meet. The leaf still sits at the late end of the
ungated tree, so this endpoint is better but not removed at its cause.

Spares
======

``flow/spares.py`` now puts the clusters on a staggered grid (18.6 by 21.5 um, alternate columns
shifted by half a pitch), puts a point that falls on a macro column beside it instead of dropping
it, and adds clusters where a row site would lie more than 14.5 um from a spare of some type. The
release 2.0 grid dropped its nine points on the flow table's column, which left the 16.1 um gap. The
spare report now judges reach at 15 um with no tolerance, and fails release 2.0's final database
(release_2_1/spares_release_2_0_bar15.txt).

Results
=======

Run ``trial_2_1`` is ``make gds THREADS=8`` in the development build, continued after the two stops
below, then ``signoff run signoff/olivine_cru.toml -j 8 --record`` (release_2_1/signoff_trial.txt)
and the project's own scripts. Sign-off gave ``SIGNOFF FAIL``: 26 checks passed, goals 7 of 7
(power_mw 64.26 against the new goal of 64.56 mW), and three failed, routing, lvs and clocks (see
Not run or open). So the trial is not signed off, and its figures are not a release's.

.. list-table:: Release 2.0 (run release_2_0_clean) against the trial (run trial_2_1)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Trial 2.1
   * - Power, of which standard cells (sign-off, SS, storm workload)
     - 65.32 mW, 7.63 mW
     - 64.26 mW, 6.57 mW (-13.9%)
   * - Sign-off's clock, sequential and combinational power
     - 2.99, 2.08, 2.56 mW
     - 2.10, 2.12, 2.35 mW
   * - Clock-tree buffers, register clock pins, hold buffers, logic (``make power-breakdown``)
     - 2.80, 1.33, 0.10, 2.59 mW
     - 2.05, 1.36, 0.03, 2.32 mW
   * - Standard-cell leakage by threshold voltage, L, R, SL
     - 0.41, 0.06, 0.32 mW (0.79 mW)
     - 0.39, 0.06, 0.22 mW (0.66 mW)
   * - Hold buffers (``make hold-census``), of which on scan hops
     - 5,387, 2,961
     - 1,970, 553
   * - Placed cells, cell area
     - 68,849, 8,511.1 um2
     - 65,138, 8,132.9 um2
   * - Clock tree cells (area)
     - 1,194 (277.4 um2), 538 dummy loads
     - 1,388 (193.8 um2) with 179 gate delay cells, none
   * - Lockup latches
     - 20
     - 83 (62 for clock skew)
   * - Clock latency, skew, port skew (sign-off, SS)
     - 386.0, 114.9, 57.6 ps
     - 411.4, 64.9, 36.1 ps
   * - Gate mean arrivals at FF
     - 196.6 to 249 ps
     - 220 to 250 ps (tree stage)
   * - Clock slew at TT (limit 60 ps)
     - 41.9 ps
     - 61.6 ps at 5 of 7,335 pins (fails)
   * - Setup at SS; hold at SS, TT, FF (sign-off, worst mode)
     - +24.0; +23.4, +17.9, +12.0 ps
     - +17.4; +20.6, +17.0, +12.0 ps
   * - SLVT share (targets script)
     - 6.1%
     - 4.6% (2,962 of 63,764)
   * - IR drop (VDD), wire length
     - 1.30%, 419,929 um
     - 1.30%, 417,814 um
   * - Spares: clusters, share, reach
     - 90, 1.83%, 16.1 um
     - 98, 2.09%, 14.2 um
   * - Chains
     - 451 and 452 flops, longest hop 35.0 um
     - 451 and 452 flops, longest hop 38.7 um
   * - ``scan_en``
     - 5 levels, 614 buffers
     - 5 levels, 606 cells in the tree's list

The routed layout of the trial is release_2_1/routed_small.png. The flow reports are in
release_2_1/hold_census_trial.txt, area_classes_trial.txt, area_compare_trial.txt and
spares_trial.txt. Every target of the release is met by the trial except the clock slew and the
clean routing, and setup at SS has +17.4 ps against the +15 ps goal.

Build 2.1a: the trial's three failures
======================================

Run ``build_2_1a`` is ``make gds THREADS=8`` on a new machine from an empty build folder
(synthesis to the tree stage at 966e8b8, the rest at 32612ac, whose stamps hold the same inputs
for those stages), then ``signoff run signoff/olivine_cru.toml -j 8 -D flow=build/flow --record``
and the project's own scripts. Two changes of 32612ac go after the trial's failures:

* The hold ECO's routing runs in rounds (``flow/hold_route.tcl``, HOLD_ROUTE_ROUNDS 4). A round
  that leaves markers names the nets in them and the signal nets of every cell within 1 um of them,
  and the next round routes them again with the changed nets, from the pass's patched database. In
  this build both passes (25 and 4 hold buffers) routed with 0 markers in their first round, pass 1
  only at iteration 57 of 64. So the rounds were exercised by a probe on pass 1 with round 1 cut to
  3 iterations: 4 markers, all at hold buffers, three in the trial's window near x 44 to 57 um, y 41
  to 54 um; round 2 freed 158 neighbours and ended with 0 markers, and the wire check passed on all
  208 nets (release_2_1/hold_ripup_probe.txt).
* The ECO rounds give a clock buffer whose net has a pin over 55 ps at TT a BUFx12f. In this build
  the check counted every input pin on a clock net, and round 1 upsized 8 buffers, four of them at
  level 2 of the register tree, whose nets run far to the macros' clock buffers.

Sign-off (release_2_1/signoff_build_2_1a.txt; the figures below are from its report.json): routing, lvs
and clocks failed only because the trial's three pending rows had nothing left under them (0 shorts,
0 router violations, clock slew 57.4 ps at TT); the rows are removed. The faults check failed: the
clean run of fault ``scan_enable_extra_buffer`` (``make test-pin-trees``) found repair buffer
``wire15369`` inside the ``scan_en`` tree, which ECO round 2's ``repair_design`` added on a tree net
(6 buffer levels instead of 5). ``make area-classes`` and ``make power-breakdown`` refuse the same
cell, so they gave no figures for this build. Goals 7 of 7: setup +21.2 ps at SS, hold +12.0, +17.2
and +23.0 ps at FF, TT and SS, power_mw 64.26 mW, IR drop 1.30%, cell area 8,136.5 um2, 65,175
placed cells. Own scripts: shift simulation 16 of 16 chains, XPROP and MBIST (clean and planted
stuck bit) on the final netlist, targets 26 of 26 (SLVT 4.4%, 2,806 of 63,801), spares within 14.2
um. ``make hold-census``: 2,007 hold buffers, 574 on scan hops (scan_in 573, lockup 1), which misses
the target of at most 2,000; the clock skew at SS was 77.4 ps against the trial's 64.9.

Two fixes followed, each committed before the next build: the ECO stage holds the ``scan_en``
tree's nets dont_touch during its repair (d4d5462), and its clock-slew check counts only clock sinks,
the pins of registers, latches and macros where sign-off limits slew, so that tree buffers above the
leaves keep their size (4d0eae6). The build of 4d0eae6 (run ``build_2_1b``) was started from the
ECO stage and had not finished when this record was written, so neither fix has been measured.

What failed on the way
======================

* The first trial build reordered the chains with the first slack model; its clock-tree stage
  placed 780 hold buffers on SI pins, and the build was stopped in its ECO stage.
* The second trial stopped in the hold ECO stage: the changed-net list held the timer's name of a
  net with brackets, which the database lookup didn't find. The list now holds database names.
* The release 2.0 rebuild's make was stopped with the first trial's; its ECO stage was finished by
  hand with the recipe's own commands, and the databases still have release 2.0's md5 sums.

Not run or open
===============

* The trial's shorts (hold ECO routing) and clock slew at TT are gone in build_2_1a (section Build
  2.1a), but that build fails the faults check (a repair buffer in the ``scan_en`` tree) and the
  hold-buffer target (2,007). The fixes of d4d5462 and 4d0eae6 have not been measured.
* The fresh-clone ``make release`` at a named commit, and a sign-off with the release bars, have
  not been run for release 2.1.
* The own scripts of the trial are listed in release_2_1/own_scripts_trial.txt
  (release_2_1/power_breakdown_trial.txt is its power breakdown).
* The chain order by clock arrival was tried three ways and rejected (section Scan hops); the
  kit's HB cells are reachable by the router but not yet used (release_2_1/hb_pin_access.txt).
* In shift, the flops behind a clock gate have no hold check (hold correlation record); their SI
  hold is checked in func, capture and bist.
* ``u_merge.ev_rate_update``'s capture leaf is still the late end of the ungated tree.
