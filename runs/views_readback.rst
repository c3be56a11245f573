=====================================
Hand-off views read back at SS and FF
=====================================

The hand-off views of ``olivine_cru`` were written from the full rebuild in ``build/flow`` whose
final database was written at 20:04 UTC on 22 December, from the flow of commit 8e147d1 (its stage
reports equal those of run ``route_lanes2c``). We copied that build's ``final.odb``, ``final.v``, ``final.def``,
``final.gds`` and ``scan_chains.json`` into ``build/h_views/flow`` and ran, at four threads::

    make views FLOW_BUILD=build/h_views/flow FLOW_THREADS=4 -o build/h_views/flow/final.gds
    make -f Makefile -f flow/handoff.mk views-readback handoff-shift-sim handoff-mbist-sim \
      FLOW_BUILD=build/h_views/flow FLOW_THREADS=4 -o build/h_views/flow/final.gds

The three hand-off targets were run one at a time, and ``-o`` kept make from looking at the stages
before the GDS. The Makefile did not include ``flow/handoff.mk`` yet, hence the second ``-f``.

Views
=====

``make views`` took 1 min 54 s, of which each corner's OpenROAD session (extraction, SPEF, Liberty
and, at SS, the abstract LEF) took 57 s. The folder then held every file on the rule's list: GDS,
abstract LEF, Liberty and SPEF at SS and FF, the netlist ``olivine_cru.v`` (scan- and BIST-inserted,
without taps and fill), the chain definitions ``olivine_cru_scan_chains.json`` and the four mode SDCs
with ``common.sdc``. The list check was seen to fail once, on a copy whose chain file was empty and whose OpenROAD
sessions were stood in by a script that wrote placeholder files::

    views: build/h_views/scratch/views/olivine_cru_scan_chains.json missing or empty

The shift simulation on the hand-off netlist and chain file passed all 16 chains (451 and 452 flops,
70 s). The MBIST simulation on the same netlist passed clean (``MBIST_STATUS 00003``) and caught the
planted stuck bit (``MBIST_STATUS 28101``, fail mask 000000100000, first fail 5) in 37 s.

Read-back
=========

``flow/views_wrapper.py`` generates a Verilog top, ``olivine_cru_wrapper``, that brings out all 38
ports of the block under their own names. At each corner one session reads the tech LEF, the cell
LEFs, the abstract LEF and the block's Liberty, with the kit's libraries of that corner, and links
the wrapper, so every netlist port has found its LEF pin and Liberty pin. A second session reads
``final.odb`` with the views' SPEF of the same corner. Both read the same ``model_sdc/func.sdc`` that
the model was written from. Each port then gets the figures that ``write_timing_model`` puts into its
arcs, worst over rise and fall and over endpoints: an input's setup and hold requirement at its pin
against the clock edge at the clock port, and an output's delay from the launching clock edge. At
each corner the block and the model gave the same 661 figures (165 setup, 162 hold, 167 outputs late
and early) and no input-to-output arc. The read-back fails on a figure found on one side only, and
did so once on a block list with an added setup figure of ``quench_valid`` against ``hclk``.

The table gives the worst figure of each interface in ps, with the difference model minus block. The
sessions took 95 s and 75 s for the block and 8 s and 7 s for the model.

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Model SS
     - Block SS
     - Difference SS
     - Model FF
     - Block FF
     - Difference FF
   * - quench, enqueue
     - setup
     - -14.6
     - 2.9
     - -17.5
     - -29.0
     - -18.1
     - -10.9
   * - quench, enqueue
     - hold
     - 271.8
     - 292.8
     - -21.0
     - 170.7
     - 183.2
     - -12.5
   * - quench, enqueue
     - clock to output, late
     - 684.8
     - 678.3
     - 6.5
     - 397.2
     - 393.9
     - 3.3
   * - quench, enqueue
     - clock to output, early
     - 590.8
     - 504.6
     - 86.2
     - 333.1
     - 291.4
     - 41.7
   * - release, rate update
     - setup
     - 141.5
     - 169.3
     - -27.8
     - 34.0
     - 49.9
     - -15.9
   * - release, rate update
     - hold
     - 232.9
     - 257.7
     - -24.8
     - 156.6
     - 171.7
     - -15.1
   * - release, rate update
     - clock to output, late
     - 716.9
     - 710.1
     - 6.8
     - 422.0
     - 418.8
     - 3.2
   * - release, rate update
     - clock to output, early
     - 440.3
     - 415.7
     - 24.6
     - 257.9
     - 246.0
     - 11.9
   * - AHB-Lite
     - setup
     - 234.4
     - 247.0
     - -12.6
     - 112.3
     - 119.3
     - -7.0
   * - AHB-Lite
     - hold
     - 66.3
     - 76.3
     - -10.0
     - 44.3
     - 49.6
     - -5.3
   * - AHB-Lite
     - clock to output, late
     - 352.5
     - 345.2
     - 7.3
     - 189.3
     - 185.9
     - 3.4
   * - AHB-Lite
     - clock to output, early
     - 260.5
     - 241.9
     - 18.6
     - 142.3
     - 133.9
     - 8.4
   * - TAP
     - setup
     - 93.5
     - 109.2
     - -15.7
     - 32.7
     - 41.3
     - -8.6
   * - TAP
     - hold
     - 64.6
     - 74.8
     - -10.2
     - 43.6
     - 49.6
     - -6.0
   * - TAP
     - clock to output, late
     - 332.6
     - 325.8
     - 6.8
     - 177.2
     - 174.0
     - 3.2
   * - TAP
     - clock to output, early
     - 297.8
     - 283.5
     - 14.3
     - 159.1
     - 151.7
     - 7.4
   * - scan
     - setup
     - -135.2
     - -105.2
     - -30.0
     - -100.4
     - -86.9
     - -13.5
   * - scan
     - hold
     - 267.0
     - 289.1
     - -22.1
     - 166.8
     - 179.6
     - -12.8
   * - scan
     - clock to output, late
     - 700.7
     - 694.4
     - 6.3
     - 420.0
     - 416.8
     - 3.2
   * - scan
     - clock to output, early
     - 509.5
     - 489.4
     - 20.1
     - 295.7
     - 284.9
     - 10.8
   * - core reset
     - setup
     - -318.3
     - -299.8
     - -18.5
     - -193.9
     - -182.5
     - -11.4

Differences
===========

The model asks for 5 to 35 ps less setup and hold time than the block. ``write_timing_model`` sets
the SDC's derates aside, so its arcs carry nominal delays. With ``unset_timing_derate`` the block's
own figures equal the model's at every port of both corners (largest difference 0.0 ps). The 5% OCV
that a top level applies with ``-cell_delay`` leaves check arcs alone, so an integrator must add this
table's differences as margin at the block's inputs. The worst single ports are ``release_ready``
(setup, 35.3 ps less at SS) and ``scan_in[10]`` (hold, 30.4 ps less at SS).

The late clock-to-output of the model is 3 to 8 ps longer than the block's, which is on the safe side.
The wrapper derates the model's arc by 5% as the block's own path is derated, and the arc itself is
about 1% above the block's nominal delay (``enqueue_ready``: 652.2 ps at 4 fF against 646.0 ps). We
did not trace the cause of that 1%.

The early clock-to-output of the model is too long, by up to 86 ps on an interface row at SS and
175 ps at one port (``rate_update_valid``), and by 42 ps and 99 ps at FF. ``write_timing_model``
writes the late delay only, and the model's early figure is that delay with the 0.95 derate, whereas
the block's shortest path to a port can be much shorter than its longest. A hold check at the
receiving block is therefore optimistic with this model, and it must be done with the block's
netlist and SPEF.

Slacks were not compared, because the mode SDCs state the port budgets against the mean clock arrival
at the block's registers (``at_mean_arrival``). Under the wrapper there is no register, so the same
SDC counts the budgets from the clock port edge, and every slack moves by the clock latency. For
the same reason the SDCs source ``/opt/signoff/sdc.tcl`` of the sign-off installation, which the
integrator needs as well to read them.

Not checked
===========

The Liberty covers the functional mode only. Shift, capture and BIST have their SDCs but no model.
The GDS was copied and not opened, and the abstract LEF was used for linking only, not placed or
compared with the layout. Every figure that passes an SRAM rests on its typical-only Liberty view and
is an estimate. The per-port figures are in ``build/h_views/flow/handoff/readback``
(``ports_compare_ss.tsv``, ``ports_compare_ff.tsv``), which is not committed.

Views of release 1.0
====================

In the fresh clone of run ``release_1_0``, ``make views-readback FLOW_THREADS=4`` ran once more on
the views that ``make release`` had written (``release_1_0/readback_compare_ss.txt`` and
``readback_compare_ff.txt``). The picture is the same. Without derates model and block agree, and
with them the block needs up to 36.9 ps more setup (``release_ready``) and 31.3 ps more hold
(``scan_in[10]``) at SS than the model states, 22.6 and 18.8 ps at FF. The model's earliest
clock-to-output is up to 170.8 ps late at SS (``rate_update_valid``) and 96.2 ps at FF. Its latest
clock-to-output is 3.2 to 7.9 ps longer than the block's, on the safe side.
