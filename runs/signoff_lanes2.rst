===========================================
First full sign-off run, on the routed run
===========================================

``signoff run signoff/olivine_cru.toml`` ran every group on the final database, netlist and GDS of run
``route_lanes2`` (commit 9255bce's flow, finished from the routed database with
``FINAL_INPUT=9_droute``, so without an ECO). It took 12.6 minutes. The verdict was SIGNOFF FAIL:
24 groups passed, ``electrical``, ``ir``, ``clocks`` and ``record`` failed, ``slack`` was open on its
pending row, and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.
The whole log is ``signoff_lanes2/signoff_run.txt``.

Passed, among others: ``drc`` (3 of 3, on 80 of the die's 396 windows), ``lvs`` (7 of 7), ``gatesim``
(24 of 24), ``equiv`` and ``rtl``, ``routing``, ``crossings`` (15 of 15), ``grid``, ``power``,
``corners``, ``parasitics``, ``sdc``, ``constrained`` and ``exceptions``.

What failed, and what the flow does about it
============================================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Report
     - Cause and change
   * - ``slack``
     - setup -18.0 ps in ``func`` and ``bist`` at SS (2 endpoints), hold -0.7 ps at SS and -1.2 ps at
       FF in ``func``, ``capture`` and ``bist``, hold in ``shift`` -252 ps at SS, -182 ps at TT and
       -149 ps at FF (45 endpoints)
     - The small misses are those of the flow's own extraction (run ``route_lanes2``), which the ECO
       stage did not repair. The shift misses are crossings from ``hclk`` and ``tck`` into the core,
       such as ``u_ahb.bridge_write`` to ``u_config.copy_write``, which only shift mode times, because
       only there are the clocks related. A stage with the shift constraints now repairs their hold
       after the clock trees (``flow/shift_hold.tcl``).
   * - ``clocks``
     - clock slew 171.7 ps at TT against 60 ps, at ``u_pacer.u_calendar.read_pending`` and at the
       clock pin of rate bank macro 6, in all four modes
     - Both hung on ``clknet_3_7__leaf_clk_regs``, a level-3 branch from (104, 143) to (157, 59) um:
       the flop by the tree builder, the macro by the flow's own step, which counted a net that drives
       flops and buffers as a leaf. Macros now go only on nets without buffers, and a flop left on a
       branch net gets a clock buffer of its own (``flow/cts.tcl``).
   * - ``electrical``
     - 31 ports meet logic with no buffer or pad between, ``ahb_haddr[0]`` and others
     - The flow had no port buffering. ``flow/detail_place.tcl`` now puts a buffer at every switching
       port after stitching and keeps it from later repair.
   * - ``ir``
     - 2.90% on VDD and 2.69% on VSS against 2.4%, at the calendar macro (170.9, 23.3 um), with the
       whole length of every M9 strap as a source (no ``power.sources`` given)
     - The calendar macro, 8.4 um wide on the east edge, drew its current through one or two M5 straps
       of 0.12 um and the M7 strap beside it, and the east band had no VDD strap on M8 or M9. The
       macros now have a grid of their own (M5 at 1.8 um, M7 at 5.4 um).
   * - ``record``
     - ``runs/signoff.csv`` has no row
     - The final run is made with ``--record``.

IR drop with the bumps as sources
=================================

With ``power.sources`` written by ``scripts/power_sources.tcl`` (twelve bumps whose pads lie wholly
over the die, three points on the strap under each), ``signoff run --only ir`` on the same database read
7.36% on VDD (46.4 mV) and 6.63% on VSS (41.7 mV), again worst at the calendar macro
(``signoff_lanes2/ir_bumps.txt``). The drop was at least 16 mV everywhere, 2.5% even beside a bump, so
most of it lay in the top mesh: with one strap of each net every 25 um, M8 and M9 come to about
6 ohms a square for each net. Since M8 and M9 carry no signals, their straps now alternate VSS and
VDD every 3.125 um (about 1.6 ohms a square for each net), and the feed points follow the pads: every
bump whose centre lies over the die, sixteen in all, and a point every micron along each M9 strap of
its net under its 16 um pad.

The ECO stage on the routed database
====================================

The ECO stage was rewritten from the crash of run ``route_lanes2`` and tried on that run's routed
database (``make eco`` on ``build/flow``). The crash came from the detailed router taking up every net,
since the routed database keeps every net's guides, while the old wires were still in place: its
track assignment handled 271,000 vertical wires, as many as the first routing, and it met about
700,000 markers. The stage now removes all signal and clock wires after the repair and routes the
block again on the kept guides. One round repaired 31 cells by threshold swap and added 88 hold
buffers (194 hold endpoints, most of them scan inputs), and the reroute ended with no DRC marker, in
20.5 minutes and 13.9 GB at eight threads:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS at SS (ps)
     - Hold WNS SS / FF (ps)
     - Slew over the limit
   * - routed, extracted
     - -18.0
     - -0.7 / -1.2
     - 0
   * - after one ECO round, extracted
     - +6.0
     - +16.2 / +3.5
     - 35
   
The second round found no timing miss and, as the stage then stood, did not look at slew. The 35 slew
misses are the B inputs of one ``u_config`` decode net, whose slew went from 312 ps to 341 ps at SS
and 351 ps at FF in the reroute, against a 320 ps limit. The stage now counts slew and capacitance as
misses and runs ``repair_design`` in each round (``signoff_lanes2/10_eco_trial.txt``).

The frozen outline
==================

``scripts/check_targets.py`` now checks the die against the outline fixed at RTL freeze. On this run's
final database it passed (die 177.552 x 211.680 um); given ``--frozen-die 177.552,209.52`` it failed
with ``FAIL outline/frozen: die 177.552 x 211.680 um = 37,584.2 um2 (frozen at 177.552 x 209.520 um)``.
