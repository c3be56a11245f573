==================================================
Hold buffers: clock-gate-aware chain order
==================================================

Run ``route_lanes2d``: ``make gds FLOW_THREADS=8`` from the stages of a rebuild of ``route_lanes2c``
(commit 8e147d1) up to global placement, with the chain order of ``flow/scan_stitch.py`` changed as
below, then ``signoff run signoff/olivine_cru.toml -j 12 -D flow=build/flow_x --record``. The flow and
the configuration are those of commit 2d0656b. The rebuild of ``route_lanes2c`` gave the same stage
reports as that run, line for line (``10_eco.txt`` compared), so its sign-off figures stand as the
"before" column. Excerpts are in ``route_lanes2d/``.

Where the hold buffers went
===========================

``route_lanes2c`` ended with 6,107 hold buffers, about 9% of its cells and over five times its 1,157
clock buffers. ``scripts/hold_census.tcl`` follows each hold buffer's chain to the pin it ends at, then
takes the hold buffers out and times every endpoint under the flow's 10 ps margin, as the repair after
the clock trees saw them (placement parasitics, ``func`` constraints with ``scan_en`` free). On the
tree-stage database of the rebuild (``hold_census_before.txt``)::

    hold buffers in 7_cts: 4893
      mixed           386
      scan_in        3108
      logic          1090
      sram            131
      flop_d          178
    class                                      ends  <0 ps    worst     skew     data     hold   uncert
    ff scan_in                                  801    801    -91.4     65.7     53.0      5.0     -3.5
    ff sram                                     235    235    -82.8     61.4     98.3     50.0      7.7
    ff flop_d                                   258    258    -33.6    135.5    129.5      4.4     -0.5

Two thirds of the buffers stood on scan hops, and those ends are short of hold because of skew, not
of requirement: a hop has only its clock-to-output delay (53 ps at FF on average) against a capture
clock 66 ps later on average and 114 ps at worst, while the library hold time is 5 ps. The skew comes
from the clock gates. Every gate's subtree is balanced against the others only to within about
45 ps at FF (means of 215.7 to 258.8 ps over 115 gates), and the flops on the bare clock range from
227.8 to 299.0 ps, where a level-3 buffer of that sparse tree drives leaves 130 um away. The chain
order followed placement alone and crossed between gates on 3,015 of its 7,209 hops.

The SRAM inputs need delay against the macros' 50 ps hold time (a typical-only view) and a macro
clock at leaf depth. The flop D pins are few and carry real logic. The margins were left as they are.
The sign-off hold slack of ``route_lanes2c`` was +5.7 ps after the flow's 10 ps margin, so the
margin is what covers the difference between the flow's parasitics and sign-off's. The 30 ps
margin of the shift-mode stage acts only on paths between clocks, which have hundreds of
picoseconds of setup room, and that stage added buffers ahead of few endpoints.

Four trials of the tree stage alone, without repair, asked whether the tree could be balanced better
instead. Each counted the hold shortfall under the margin at FF.

.. list-table::
   :header-rows: 1

   * - Tree options beside the flow's
     - Clock buffers
     - clk at FF, min to max (ps)
     - Ends under margin at FF
     - Shortfall at FF (ps)
   * - none (the flow)
     - 1,157
     - 208.5 to 299.0
     - 1,287
     - 31,615
   * - ``-balance_levels``
     - 1,157
     - 208.5 to 299.0
     - 1,287
     - 31,615
   * - ``-sink_clustering_size 10 -sink_clustering_max_diameter 30``
     - 1,141
     - 208.6 to 281.1
     - 1,383
     - 32,140
   * - ``-distance_between_buffers 60``
     - 1,041
     - 195.2 to 279.0
     - 1,297
     - 33,053

None of them moved the shortfall, and the smaller leaves cost 33 ps of setup before repair, so the
tree was kept and the chains were changed.

Fix
===

The chain order now counts a hop between flops under different clock gates 20 um more than its length,
in the nearest-neighbour pass and in the 2-opt that follows (``SCAN_GATE_PENALTY_UM``). The chains keep
their members, their ends and the 40 um hop limit. From ``scan_stitch.txt``::

    lockups 15
    hops between clock gates 370 (penalty 20 um)
    longest hop 38.1 um (gen_lane[0].u_lane.multiply_recip[2]$_DFF_P_ to gen_lane[0].u_lane.multiply_factor[8]$_DFF_P_)

A trial stitch at a penalty of 0 gave the old chains exactly (3,015 hops between gates, 18 lockups,
39.0 um), and one at 40 um gave 335 hops but 20 lockups, so 20 um was taken. At the tree stage the
scan ends under the margin fell from 801 to 108 and their buffers from 3,108 to 436
(``hold_census_after.txt``). The other classes are unchanged.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_lanes2c``
     - ``route_lanes2d``
   * - ``clk`` arrival SS, mean (min to max), ps
     - 411.0 (343.9 to 460.1)
     - 405.4 (342.0 to 463.7)
   * - ``clk`` arrival FF, mean (min to max), ps
     - 235.5 (195.4 to 279.9)
     - 232.5 (194.8 to 285.5)
   * - ``hclk`` arrival SS / FF, mean, ps
     - 146.5 / 83.0
     - 146.2 / 82.9
   * - ``tck`` arrival SS / FF, mean, ps
     - 167.7 / 92.4
     - 167.7 / 92.4
   * - ``clk`` port registers from the mean, SS
     - 44.3 ps (window 55.6)
     - 52.8 ps (window 55.6)
   * - Clock buffers
     - 1,157
     - 1,157
   * - Hold buffers after the trees / global route / ECO
     - 4,893 / 5,949 / 6,107
     - 2,093 / 2,964 / 3,094
   * - Hold buffers on scan hops after the ECO
     - 3,429
     - 511
   * - Standard cells after the ECO
     - 69,050
     - 66,044
   * - Cell area (sign-off), um2
     - 8,584.5
     - 8,368.1
   * - Wire length (sign-off), um
     - 415,763
     - 419,813
   * - Power, storm workload (sign-off), mW
     - 65.54
     - 65.53
   * - Setup / hold slack (sign-off), ps
     - +13.7 / +5.7
     - +16.9 / +8.5
   * - Lockup latches, longest hop
     - 18, 39.0 um
     - 15, 38.1 um

The arrivals are the flow's own, on its extraction after the ECO stage (``10_eco.txt``). The chains
are 1% longer in wire, which the smaller cell count pays for, and power did not move, because the
hold buffers sit on hops that toggle only in shift. The ``clk`` port registers moved 8.5 ps closer to
the edge of their window, as the register at a scan port is now chained next to its own gate's flops
and its tree leaf changed.

Sign-off
========

``SIGNOFF PASS olivine_cru: 29 passed``, with the die-area goal (37,584 um2) and the five planted
faults of the project's own scripts, each caught (``signoff_run.txt``). The run wrote the figures to
``runs/signoff.csv``, since the cell area moved by 2.5%. Mutants, coverage and the drc sample are as in
``route_lanes2c``. The buffers that remain on scan hops (511) stand where a chain must pass from one
gate's flops to another's, and on the hops into and out of the bare-clock flops at the chain ends.
