==============================================
Full rebuild and sign-off pass at two lanes
==============================================

Run ``route_lanes2c``: ``make gds FLOW_THREADS=8`` from a clean build folder at commit eba6ace (the
flow of f17ebe6, plus SRAM clock pins on tree buffers of their own in ``flow/cts.tcl``), then ``make
signoff`` (``signoff run`` at twelve jobs) and, with the emptied pending list, ``signoff run
signoff/olivine_cru.toml -j 10 -D flow=build/flow --record``. The excerpts in ``route_lanes2c/`` are
copied from that build's reports.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
   * - 1_synth to 6_dplace
     - 476
     - 
     - 
   * - 7_cts
     - 964
     - +5.2
     - -30.2 / -54.7 (placement parasitics)
   * - 7_shift
     - 43
     - 
     - shift: +121.5 / +30.4
   * - 8_groute
     - 746
     - +7.9
     - +12.8 / +9.5
   * - 9_droute
     - 876
     - 
     - 
   * - 10_eco check 1 (extracted routed database)
     - 120
     - +12.2
     - -6.1 / -3.9
   * - 10_eco route 1, check 2 (clean)
     - 920 + 72
     - +13.7
     - +15.0 / +9.4
   * - final, gds
     - 30
     - 
     - 

After the ECO stage: 69,050 cells, 1,157 clock buffers, 6,107 hold buffers, no slew or capacitance
violation, ``clk`` port offset 44.3 ps at SS in a 55.6 ps window (``10_eco.txt``). The twelve SRAM
clock pins each sit on a buffer of their own (``7_cts_clocks.txt``); bank 0's is again 22.8 um from
the nearest leaf's driver, which now drives only its flops. 16 chains of 451 and 452 flops, 18
lockup latches, longest hop 39.0 um (``scan_stitch.txt``).

Sign-off
========

The first run (from ``make signoff``) failed only on the four pending rows of clock slew, since
nothing failed under them any more: every clock-slew item passed. With the rows removed, the second
run gave ``SIGNOFF PASS olivine_cru: 28 passed`` (``signoff_run.txt``; figures in ``signoff.csv``):
setup slack 13.7 ps and hold slack 5.7 ps over all modes and corners, power 65.5 mW, cell area
8,585 um2, wire length 415,760 um.

IR drop (static, storm workload, supplies at the 16 bumps' feed points): VDD 1.30% (8.17 mV) at the
calendar SRAM's VDD pin at (170.9, 23.3) um, the south-east corner of the pacer strip; VSS 0.92%
(5.77 mV) at the SRAM of lane 0, bank 2, at (114.6, 22.9) um, on the south edge. Both are under the
2.4% limit. Both worst points are SRAM supply pins near the south edge; the map's cause was not
looked into further.

The project's own scripts on the final database (``own_scripts.txt``): shift simulation 16 of 16
chains, XPROP PASS, MBIST 0x00003 clean and 0x28101 with a stuck bit in macro 5 (first fail 5),
targets 26 of 26 with 4.9% SLVT cells.
