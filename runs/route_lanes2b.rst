=====================================================
First full sign-off run on the routed design
=====================================================

Run ``route_lanes2b``: ``make gds`` at commit f17ebe6's flow (synthesis through detailed placement at
six threads, the clock tree onward at eight), then ``signoff run signoff/olivine_cru.toml -j 10
--record`` on its final database. The excerpts in ``route_lanes2b/`` are copied from that run's
reports; its build folder is not kept.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
   * - 7_cts (tree, setup and hold repair)
     - 901
     - +5.2
     - -15.1 / -41.6 (placement parasitics)
   * - 7_shift (shift-mode hold, 44 endpoints, 743 buffers)
     - 40
     - 
     - shift: +118 / +30
   * - 8_groute
     - 800
     - +9.3
     - +13.4 / +9.9
   * - 9_droute
     - 857
     - 
     - 
   * - 10_eco (one round of repair and reroute, then clean)
     - 119 + 1,887 + 77
     - +8.0
     - +9.0 / +7.7

After the ECO stage: 69,294 cells, 1,145 clock buffers, 6,354 hold buffers, no slew or capacitance
violation, ``clk`` port offset 32.5 ps in a 55.6 ps window (``route_lanes2b/10_eco.txt``). 16 chains
of 451 and 452 flops, 18 lockup latches, longest hop 39.0 um (``scan_stitch.txt``). The project's own
scripts on the final database: shift simulation 16 of 16 chains, XPROP PASS, MBIST 0x00003 clean and
0x28101 with a stuck bit in macro 5, targets 26 of 26 (``own_scripts.txt``).

Sign-off
========

``SIGNOFF FAIL``: 26 checks passed, among them lvs, drc, routing, ir (2 of 2), electrical (25 of 25),
equiv, gatesim, crossings and macros (``signoff_run.txt``, figures in ``signoff.csv``).

- slack: all 84 timing items passed (setup slack 12.9 ps, hold 6.5 ps); the check failed only because
  the pending row for slack had nothing left under it. The row is removed.
- clocks: slew 68.9 ps at TT (limit 60) on 2 of 7,269 clock pins, in all four modes. The worst is
  ``gen_lane[0].u_lane.gen_bank[0].u_bank.read_pending$_DFF_P_/CLK``. The tree stage had hung bank 0's
  SRAM clock pin on the leaf ``clknet_leaf_57_clk_regs``, 22.8 um from that leaf's driver, and the
  flop lies at the other end of the same net. Since then each SRAM clock pin gets a tree buffer of
  its own beside it, fed from the net that drives the nearest leaf's buffer (``flow/cts.tcl``).

Other findings of this run and its trials
=========================================

- ``extract_parasitics`` drops the patch shapes of an ECO's detailed route in the same session, so the
  ECO is split: ``flow/eco.tcl`` checks and repairs, ``flow/eco_route.tcl`` routes in a fresh session.
- Sign-off times the SDFH flop's unconditional D hold arc in shift mode, which the flow's OpenSTA had
  dropped with SE at 1. The shift stage now leaves ``scan_en`` free and false-paths same-clock hold in
  that flow-only session, and repairs only between clocks; without those false paths it inserted
  12,216 buffers.
- Port buffers under ``dont_touch`` stopped repair (RSZ-3006); ``-skip_buffer_removal`` keeps them.
- Stitched on the global placement, two hops came out at 55 and 57 um after legalization; stitching
  now reads the legalized placement.
- The GDS is now streamed with KLayout's ``joined_paths`` setting.
