=========================================
Release 1.0: clean rebuild and sign-off
=========================================

Run ``release_1_0``: a fresh clone of commit 2d0656b with ``build/`` linked to an empty folder, then
``make release FLOW_THREADS=8 THREADS=8``, uninterrupted. Beside it, a second fresh clone of the same
commit with its own empty build folder ran ``make signoff FLOW_THREADS=8 THREADS=8`` (run
``clean_signoff``). The two ran side by side on the machine's 15 cores. Excerpts are in
``release_1_0/``.

Both rebuilt synthesis to GDS in about 76 minutes of stage time. Their stage reports equal those of
run ``route_lanes2d`` line for line (``7_cts.txt``, ``8_groute.txt``, ``10_eco.txt``), and their final
DEF and netlist equal that run's byte for byte, so the flow repeats exactly at eight threads.

Sign-off
========

``make release`` ran ``signoff run signoff/olivine_cru.toml -j 8 -D flow=build/flow --release``::

    PASS  faults       5 of 5 items passed, 143 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS olivine_cru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make signoff`` in the other clone gave the same verdict and figures without the release bars. The
``record`` check held both runs within 2% of ``runs/signoff.csv``, which run ``route_lanes2d`` wrote.
Nothing is open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0``
   * - Setup slack, worst of four modes at SS, FF and TT
     - +16.9 ps (``func`` and ``bist`` at SS)
   * - Hold slack
     - +8.5 ps (FF), +14.5 ps (SS)
   * - ``clk`` mean arrival SS / FF, spread at SS
     - 405.4 / 232.5 ps, 121.7 ps
   * - ``clk`` port registers from the mean
     - 52.8 ps (window 55.6)
   * - Clock slew at TT
     - 57.5 ps (limit 60), at ``u_pacer.pacer_wdata[2]``
   * - Power, storm workload
     - 65.53 mW, of which 57.70 mW is the SRAMs' estimate
   * - Static IR drop
     - VDD 1.30% (8.17 mV), VSS 0.92% (limit 2.4%)
   * - Placed standard cells, cell area
     - 66,044, 8,368 um2
   * - Die area (goal 37,580 to 37,590 um2)
     - 37,584 um2
   * - Mutants caught
     - 29 of 30, 19 of 20 in control logic
   * - Coverage
     - 98.7% of lines, 95.5% of branches

``worst_paths.txt`` gives the worst setup and hold path of each mode at SS and FF from the sign-off
reports, and ``ir_power.txt`` the power, IR and clock-slew items.

Own scripts and views
=====================

After the sign-off run, ``make release`` ran the project's own scripts on the final database and
netlist (``own_scripts.txt``): the shift simulation passed 16 of 16 chains in 1,380 cycles, the
four-state simulation printed ``XPROP PASS``, the MBIST simulation read 0x00003 clean and 0x28101 with
the stuck bit planted in macro 5, the targets script passed 26 of 26, and the committed feed points
equal those of the build. ``make views`` then wrote GDS, abstract LEF, Liberty and SPEF at SS and FF,
the netlist, the chain definitions and the mode constraints, and its closing check found none missing
or empty.

DRC draws
=========

The sign-off drc check samples 80 of the die's 396 windows of 10 um. Besides the release run's own
draw, the check ran alone twice more with ``--seed 2`` and ``--seed 3`` (``drc_draws.txt``), each
with its own ``--out``, on the GDS of run ``route_lanes2d``, which was streamed from the same final
DEF. All three passed with no marker in a judged rule. The unjudged markers of the rules that stock
blocks break numbered 62,222 in 15 rules, 59,066 in 17 rules and 60,650 in 16 rules. The two more
rules of the later draws are ``LIG.SDT.S.8`` and ``LIG.LISD.S.7`` (up to 26 and 4 markers).

The command does not print where its windows lie. ``scripts/drc_windows.py`` places each window by
the extent of its GDS's short shapes. That reads 64 distinct places in each draw, since cells across a
window's edge can merge two neighbours. The three draws share 30 to 35 of those places and cover
116 in all, so together they reached well under a third of the die.

Still open
==========

- SRAM paths, power and IR drop rest on typical-only SRAM views and estimated SRAM power.
- Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, and 3 of 22,900 compare points rest
  on 20,000 random cycles.
- The drc deck sampled windows, and the markers of rules that stock blocks break were not judged.
- The clock slew at TT leaves 2.5 ps of the 60 ps limit, and the ``clk`` port registers 2.8 ps of
  their 55.6 ps window.
- The hold census does not separate the shift stage's buffers on the crossings into the core (for
  example 19 buffers from ``u_ahb.bridge_wdata[9]`` to ``u_config.cfg_factor_wdata[9]``) from the
  functional flop-to-flop buffers.
