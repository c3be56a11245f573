===================================================
Release 1.1: spare cells and the review corrections
===================================================

Release 1.1 adds 90 clusters of spare cells to the base layers and corrects what the review of
release 1.0 found (*Olivine-CRU design review*, rows V1 to V7). The RTL and the outline are those of
release 1.0. Two trial runs came first, each a rebuild from synthesis in a work tree of its own at
eight flow threads, and the release run repeated the second from a fresh clone.

Trial runs
==========

Run ``route_spares1`` (commit af8dfc9) had the spare-cell stage and the narrower clock leaf clusters,
with the constraints of release 1.0 and the new shift constraints copied in before the shift stage.
Its sign-off run passed every check but ``record``, whose figures had moved. The spare cells passed
LVS, equivalence and structure with no setting, and the two thin margins opened up::

    slew/func/TT          51.42 ps (at most 60), u_pacer.u_rate.releasing$_DFF_P_/CLK; 0 of 7267 pins over
    port_skew/func/SS/clk 0.027814 ns (at most 0.05555), u_index.g_macro[0].u_sram.bist_expect$_DFF_P_/CLK

The tree that had clocked the pacer strip late changed shape. In release 1.0 the pacer write gate's
leaf buffers stood at x = 104.2 um, on the west face of the east bank column, and drove leaf nets
up to 43 um across the banks and the flow table. With clusters of at most 30 um every leaf stays in
one channel. The ``clk`` mean arrival at SS fell from 405.4 to 396.3 ps, and the clock buffers from
1,157 to 1,120.

Run ``route_spares2`` (commit c907651) added the timed ``scan_en`` and ``test_mode`` of capture mode,
the shift constraints' D-check disable, the port buffer of ``test_mode`` and the flow's hold repair
from ``scan_en``. Its shift stage added no buffer, against 745 in release 1.0::

    shift hold before repair, ss: 4759.8 ps
    shift hold before repair, ff: 4855.0 ps
    [INFO RSZ-0033] No hold violations found.

Its sign-off run, with ``--record``, passed all 29 checks and wrote ``runs/signoff.csv``, which the
release run's ``record`` check then compared against. The project's own scripts passed on it, and
``make views`` with both read-backs ran on its final database.

Release run
===========

Run ``release_1_1``: a fresh clone of commit 4a094e5 with ``build/`` linked to an empty folder,
then ``make release THREADS=8``, uninterrupted, which ran synthesis to GDS, ``signoff run
signoff/olivine_cru.toml -j 8 -D flow=build/flow --release``, the feed-point comparison, the shift,
four-state and MBIST simulations, the targets script, the spare-cell report, ``make views``, and both
view read-backs. The whole command took 5,502 s (92 minutes) at eight threads. Excerpts are in ``release_1_1/``.

The sign-off run gave the release verdict, with ``record`` holding every figure within 2% of
``runs/signoff.csv`` from run ``route_spares2``::

    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS olivine_cru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The stage reports (``7_cts.txt``, ``10_eco.txt``), the final DEF and the netlist equal those of run
``route_spares2`` byte for byte, so the flow repeats exactly at eight threads. ``signoff/pending`` is
empty. Equivalence passed with the unconnected spare cells in the final netlist: 7,265 of 7,265
registers' next states and 151 of 151 outputs proved equal to the synthesized netlist. ``routed_small.png`` is ``flow/route_image.py`` drawn at 600 x 720 on the release's final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0``
     - ``release_1_1``
   * - Standard cells (without taps and fill)
     - 66,044
     - 66,922, of which 1,260 are spares
   * - Spare cells, share of the standard-cell area
     - none
     - 90 clusters, 156.2 um2, 1.84% of 8,493 um2
   * - Largest distance to the nearest spare of a type
     - none
     - 15.5 um (TIELO), 15.0 to 15.4 um for the others
   * - Hold buffers, clock buffers
     - 3,094, 1,157
     - 2,719, 1,120
   * - Shift-stage hold buffers
     - 745
     - 0
   * - Setup slack, worst over modes and corners
     - +16.9 ps
     - +9.3 ps (``func`` and ``bist`` at SS)
   * - Hold slack
     - +8.5 ps (FF), +14.5 ps (SS)
     - +2.8 ps (FF, ``tms`` into the TAP), +6.6 ps (SS)
   * - ``clk`` mean arrival SS / FF
     - 405.4 / 232.5 ps
     - 395.8 / 225.6 ps
   * - ``clk`` port registers from the mean (window 55.6 ps)
     - 52.8 ps
     - 29.0 ps
   * - Clock slew at TT (limit 60 ps)
     - 57.5 ps, at ``u_pacer.pacer_wdata[2]``
     - 50.3 ps, at ``u_pacer.u_rate.releasing``
   * - Power, storm workload
     - 65.53 mW
     - 65.42 mW
   * - Static IR drop, VDD / VSS (limit 2.4%)
     - 1.30% / 0.92%
     - 1.30% / 0.92%
   * - Chains
     - 16 of 451 and 452 flops, longest hop 38.1 um, 15 lockups
     - 16 of 451 and 452 flops, longest hop 39.2 um, 16 lockups
   * - Mutants caught
     - 29 of 30, 19 of 20 (survivors 23 and 106, mutant 20 set aside)
     - 29 of 30, 19 of 20 (survivors 20 and 106, mutant 92 set aside)

The hold slack fell to +2.8 ps at FF, on ``tms`` into ``u_tap.state[11]``, an input path timed from
the ``tck`` mean arrival. The flow's own extraction after the ECO stage read the same +2.8 ps at FF.
The ECO stage repairs only when a check finds a miss below zero, so that path keeps less than the
flow's 10 ps hold margin. Setup fell from +16.9 to +9.3 ps on a lane multiplier path.

On this layout ``scripts/test_pin_trees.tcl`` (``release_1_1/test_pin_trees.txt``, with sign-off's SS
extraction and the capture constraints) finds the ``scan_en`` tree 4 to 53 buffer levels deep to its
7,343 loads (7,225 SDFH and 118 ICG SE pins), 139.9 to 2,412.8 ps from the port, with a worst slew of
114.1 ps. ``test_mode`` now has its port buffer and reaches its five loads through one or two levels,
49.9 to 81.2 ps from the port, at a worst slew of 47.0 ps. Capture's worst hold path is the ``tms``
input above, so every SE pin meets hold by more than +2.8 ps at FF.

No stage after ``4_spares`` touched a spare cell. ``scripts/spare_frozen.tcl`` compares every spare's
master, place, orientation, placement status and connections in ``4_spares.odb`` with the final
database. Written after the release commit, it ran by hand on the release build::

    spares: 1260 at the start, 1260 at the end, 0 changed in master, place, orientation, status or connections
    SPARES FROZEN PASS

It failed on the database below with the one connected output (``changed: spare_c04_r05_NAND2x1_0``,
``SPARES FROZEN FAIL``), and ``make spare-report`` runs it from the next commit on.

The spare-cell script fails on a bad input. On release 1.0's database, which has no spares, it stops
with ``spares: 0 spare types and 66044 standard cells``, and on a copy of the trial database in which
one spare NAND2's output was connected to a new net it reports ``spare_c04_r05_NAND2x1_0/Y drives
eco_probe`` and ``SPARES FAIL``. Connecting that cell in OpenROAD first needed its dont_touch cleared
(ODB-0369), as the flow intends.

Not checked
===========

- The spare flops and gates were never used in an ECO here. The scan multiplexer built from a
  cluster's gates (*Olivine-CRU specification*, section Spare cells) was not simulated.
- The hold slack of +2.8 ps at FF is met, but with less room than the flow's 10 ps margin.
- The SRAM paths, power and IR drop rest on the typical-only SRAM views, as before.
