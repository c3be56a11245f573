=======================================================
Hand-off views: stand-alone constraints and safe models
=======================================================

Release 1.0 handed its views over with three faults. The mode SDCs sourced the sign-off command's
helper ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so no other timer could read them. The
Liberty views left the block's 5% OCV out of their check arcs, so at SS the block needed up to 37 ps
more setup and 31 ps more hold at its inputs than the models stated. And they held only the late
clock-to-output delay, which a top derates to its early one, so a hold check at a receiver of the
block's outputs was optimistic by up to 171 ps. The views scripts now write one stand-alone SDC for
each mode and a late and an early Liberty file for each corner, and two targets read them back. This
record covers those scripts on the final database of release 1.0.

Setup
=====

We copied ``build/flow_x``, which equals the signed-off release 1.0, to ``build/h_views/flow``,
pointed its stamps there and dated the databases after the stamps. ``make -n`` then showed the
views alone to run. During this work the scan-enable changes (commit c907651) edited
``constraints/common.sdc``, ``capture.sdc`` and ``shift.sdc`` and four flow scripts, all inputs of
flow stages, so every make below ran with ``-o build/h_views/flow/final.gds``, which keeps make from
looking at the stages before the GDS. The constraints of release 1.0
(``git show 2d0656b:constraints/NAME.sdc``) were put in ``build/h_views/constraints_1_0`` and given as
``VIEW_SDC_DIR``, so that the views compare with the sign-off run of those constraints whose report
is in ``build/so_x`` (run ``so_x``, release 1.0's figures). At four threads::

    make views FLOW_BUILD=build/h_views/flow THREADS=4 FLOW_THREADS=4 \
      VIEW_SDC_DIR=build/h_views/constraints_1_0 -o build/h_views/flow/final.gds
    make views-readback FLOW_BUILD=... (the same variables)
    make views-sdc-readback FLOW_BUILD=... SIGNOFF_OUT=build/so_x

``make views`` took 8 to 9 minutes: the corner sessions of ``flow/views.tcl`` (extraction, SPEF, the
written model, the LEF at SS and the block's port figures) 171 to 219 s at SS and 133 to 156 s at
FF, the written model's session under the wrapper about 10 s each, and the four SDC sessions side by
side at one thread each, 98 to 117 s. Four builds gave the same Liberty files byte for byte, and the
same SDC files but for the header lines. One more build, started by mistake with
``VIEW_MODES=capture``, gave an FF Liberty file whose first difference from the others was the
timing type of the first check at ``trst_n``. ``write_timing_model`` writes the two setup arcs of ``trst_n``, against
the rising and the falling ``tck`` edge, in an order that changes between sessions, as the FF models
of release 1.0 and of this build also show, with the same values. That build's files were
overwritten before the rest of them could be compared.

Stand-alone constraints
=======================

``flow/views_sdc.tcl`` reads the final database with the Liberty and the views' SPEF of both corners,
and the mode file with the helper, as sign-off does. It then sources the mode file once more in a Tcl
interpreter of its own, in which each SDC command writes itself out with its arguments evaluated,
each object query runs on the design and is written out as the query that found the objects, and
``at_mean_arrival`` answers with the register that the helper picked. The helper is not read there,
and any other command stops the script. The comments of the constraint files go with the commands
they stand above, and the reasons of a mode (a sentence at the left margin) where they stand. A
comment block ahead of the port delays gives, for each clock, the mean register arrival at SS and FF
and the reference register with its own arrival::

    #   clk   mean SS 405.4, FF 232.5; register u_fanout.hop_count[2]$_DFFE_PP_/CLK at SS 405.1, FF 232.4
    #   hclk  mean SS 146.2, FF 82.9; register u_ahb.bridge_wdata[13]$_DFF_P_/CLK at SS 147.1, FF 82.7
    #   tck   mean SS 167.7, FF 92.4; register u_tap.data_shift[26]$_DFF_P_/CLK at SS 167.9, FF 92.2
    set_input_delay -clock clk -reference_pin [get_pins {u_fanout.hop_count[2]$_DFFE_PP_/CLK}] -max 450 [get_ports {quench_valid quench_data* enqueue_valid enqueue_data*}]

With two corners loaded, the helper picks the register nearest the mean at both. The sessions read
the kit's sequential Liberty through copies whose clock gates pass the clock with SE held at 1
(``flow/views_gates.py``), because with the kit's own OpenSTA leaves 6,739 registers without a clock
edge in shift. The shift mean was then 413.9 ps over 490 sinks instead of 405.4 ps over 7,110, and the
reference registers were others.

``make views-sdc-readback`` ran 16 sessions of plain ``sta``, 23 to 41 s each, four at a time: each
mode at SS and FF with the netlist, the SPEF and the file of the views, once with the kit's Liberty
and once with the copies. No session printed a warning. The constraints that OpenSTA held, written
back with ``write_sdc``, equalled line for line those of the views session that read the signed-off
file with the helper, but for the SRAM derates that the two-corner session holds twice. The worst
slacks against run ``so_x``, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Kit's Liberty
     - Copy
     - Sign-off
     - Difference
     - Reference registers apart
   * - func, bist
     - SS
     - setup
     - 16.91
     - 16.91
     - 16.91
     - 0.00
     - 3.42
   * - func, bist
     - SS
     - hold
     - 14.51
     - 14.51
     - 14.51
     - 0.00
     - 3.04
   * - func, bist
     - FF
     - setup
     - 291.89
     - 291.89
     - 290.40
     - +1.49
     - 1.49
   * - func, bist
     - FF
     - hold
     - 9.39
     - 9.39
     - 8.47
     - +0.92
     - 1.26
   * - shift
     - SS
     - setup
     - 4734.17
     - 585.07
     - 585.07
     - 0.00
     - 3.42
   * - shift
     - SS
     - hold
     - 17.62
     - 14.51
     - 14.51
     - 0.00
     - 3.04
   * - shift
     - FF
     - setup
     - 4846.52
     - 874.79
     - 874.52
     - +0.27
     - 1.49
   * - shift
     - FF
     - hold
     - 9.73
     - 9.39
     - 8.47
     - +0.92
     - 1.26
   * - capture
     - SS
     - setup
     - 452.30
     - 452.30
     - 452.30
     - 0.00
     - 3.42
   * - capture
     - SS
     - hold
     - 14.51
     - 14.51
     - 14.51
     - 0.00
     - 3.04
   * - capture
     - FF
     - setup
     - 795.36
     - 795.36
     - 795.36
     - 0.00
     - 1.49
   * - capture
     - FF
     - hold
     - 9.39
     - 9.39
     - 8.47
     - +0.92
     - 1.26

At SS every figure is sign-off's. The differences at FF come from the reference registers. Sign-off
reads one corner a session, so its helper picked ``gen_lane[1].u_lane.rec_data[33]$_DFF_P_/CLK`` for
``clk`` at FF and ``u_pacer.u_rate.inverse_base[4]$_DFF_P_/CLK`` at SS, where one file for both
corners has ``u_fanout.hop_count[2]$_DFFE_PP_/CLK``. All three lie within 0.3 ps of the mean, which
the helper counts midway between the early and the late arrival, but their late arrivals differ by
1.49 ps at FF and their early ones by 1.26 ps (3.42 and 3.04 ps at SS). The worst setup at FF is the
input path from ``release_ready`` to ``u_config.count[90]`` in both runs, 1.49 ps later in sign-off.
The worst hold at FF in sign-off is the input path from ``scan_in[2]`` (8.47 ps), which the file's
later reference moves above the internal path from ``u_config.bridge_acknowledge`` to
``gen_lane[1].u_lane.multiply_recip[14]`` (9.39 ps in both). The worst figures at SS are internal
paths, so the registers do not show there. The check allows 1 ps beyond that distance.

With the kit's Liberty, shift leaves 6,739 registers without a clock edge, because ``scan_en`` holds
the test enable of every clock gate at 1 and the gates' CLK to GCLK arcs carry the condition
``(ENA) + (!ENA * SE)``. The check sets those slacks aside with that note, and requires the two
Liberty sets to agree wherever both clock the same registers, which they do in the other modes.

The check was seen to fail on two bad inputs, each a copy of ``capture.sdc`` in the views folder
with one line added, and run with ``SDC_READBACK_MODES=capture``. With ``source
/opt/signoff/missing/sdc.tcl`` every session stopped, and the check reported seven problems::

    build/h_views/flow/views/sdc/capture.sdc:12 is not stand-alone: source /opt/signoff/missing/sdc.tcl
    kit capture ss: no session output in build/h_views/flow/handoff/sdc_readback/kit

With ``source /opt/signoff/sdc.tcl``, the helper itself, OpenSTA read the file and gave sign-off's
figures, and the check failed on the line alone.

Timing models
=============

``flow/views.tcl`` writes the model with ``write_timing_model`` as before and then takes the block's
own port figures in the same session, with its derates, for each port, check, clock edge and
transition at the port, once with ideal inputs and once with every input but the clocks driven by
``BUFx2_ASAP7_75t_R``. ``flow/views_readback.tcl`` takes the same figures of the written model under
the wrapper, and ``flow/views_liberty.py`` raises each check by what the block needs more and sets
the clock-to-output tables, the late ones in the late file and the early ones in the early file, so
that the top's derate of 1.05 or 0.95 gives the block's longest and shortest path. A derate is the
model's own figure with and without the constraints' derates. OpenSTA took the two timing groups of
one pin, clock and edge in a single file as one, and used the first group's tables for both, so the
early arcs went into a file of their own, read with ``read_liberty -min``. It moved 986 arcs at each
corner:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Moved at SS
     - Largest at SS (ps)
     - Moved at FF
     - Largest at FF (ps)
   * - setup
     - 328
     - 41.2
     - 328
     - 23.8
   * - hold
     - 324
     - 31.3
     - 324
     - 18.8
   * - clock to output, early
     - 334
     - 187.8
     - 334
     - 105.0
   * - clock to output, late
     - 0
     -
     - 0
     -

The early tables moved by 187.8 ps of table value, which is 178.4 ps once derated. ``make
views-readback`` took the block's figures again in a session of its own (108 to 186 s) and the pair's
under the wrapper (7 to 10 s), and compared the 2,640 figures of each corner, twice. The
margin is model minus block, and block minus model for the early delay, so a negative margin is
optimistic. Before, the written model, which is the model of release 1.0; after, the hand-off pair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Least margin before, SS
     - After, SS
     - Before, FF
     - After, FF
   * - setup
     - -41.2 (``release_ready``, driven)
     - 0.0
     - -23.8 (``release_ready``, driven)
     - 0.0
   * - hold
     - -31.3 (``scan_in[10]``, ideal)
     - 0.0
     - -18.8 (``scan_in[10]``, ideal)
     - 0.0
   * - clock to output, late
     - +3.9 (``quench_ready``)
     - +3.9
     - +2.4 (``rate_update_valid``)
     - +2.4
   * - clock to output, early
     - -178.4 (``rate_update_valid``)
     - 0.0
     - -99.8 (``rate_update_valid``)
     - 0.0

Before, 1,972 of the 2,640 figures were optimistic by more than 0.1 ps at each corner. After, none
was, and the least margin was -0.001 ps, the rounding of the figures. The late delays were already
2.4 to 7.9 ps long, as in release 1.0, and were left alone. Margins on the safe side remain where
one input condition needs less than the other, up to 10.0 ps for setup and 8.3 ps for hold at SS
(3.4 and 2.9 ps at FF), because a check arc holds one value for both. The read-back was seen to fail
once, with the written models copied over the pair::

    optimistic by 178.369 ps: driven rate_update_valid clock_to_output_min clk rise rise
    views_compare: ss, 2640 figures compared, 0 on one side only, 1972 optimistic by more than 0.1 ps
    views_compare: ff, 2640 figures compared, 0 on one side only, 1972 optimistic by more than 0.1 ps

The driver moves the block's own requirements much more than the check arcs can follow: at ``tms``
the setup need is 21.8 ps larger with ``BUFx2_ASAP7_75t_R`` than with an ideal input, and the hold
need 19.0 ps smaller. The arcs hold the worse of the two, so they are safe for any input edge between
ideal and that driver's, and not for a slower one.

Integration notes
=================

``scripts/integration_tables.py`` wrote ``doc/integration_tables.rst`` from this build's reports and
views as run ``release_1_0``, whose database it is::

    python3 scripts/integration_tables.py --run release_1_0 --build build/h_views/flow

It reads the clock trees from ``reports/10_eco.txt``, the mean arrivals and reference registers
from the views' ``sdc/func.sdc``, and the pins from the abstract LEF and the core size of
``reports/floorplan.txt``. Its clock figures equal those of the table that the notes had under
release 1.0 (405.4, 232.5, 146.2 and 82.9 ps), and the section What the top balances now includes
its table in place of the older 411.0, 235.5, 146.5 and 83.0 ps. It stopped, as it should, on a copy
of the report without the line ``hclk_arrival_ff``. The release run has to write the file again.

Today's constraints
===================

``make views`` ran once more with the constraints of commit c907651 (``VIEW_SDC_DIR`` left at
``constraints``). The generator took the new constraints without a change to itself. ``capture.sdc``
gained the input delays of ``scan_en``, the bound of ``test_mode`` and the tester-period bound from
``scan_en`` to ``hclk`` and ``tck``, each with its reason, and ``shift.sdc`` gained the
``set_disable_timing`` on every scan flop, written as the query that found them. The loop of
``shift.sdc`` that stops on an SE pin not held at 1 ran in the views session, and the stand-alone file
keeps its result and comment but not the loop. The Liberty pair came out byte for byte as above,
since ``func`` reads the same.

Against run ``so_x``, which signed off the older constraints, ``make views-sdc-readback`` failed on
shift setup alone, 602.74 ps against 585.07 ps at SS and 879.10 ps against 874.52 ps at FF, once the
scan flops' D checks are disabled. No other worst figure moved. The difference belongs to the new
constraints, and the release run compares them with its own sign-off run.

On release 1.1's layout
=======================

On the final database of run ``route_spares2``, which the release run repeats, ``make views``,
``make views-readback`` and ``make views-sdc-readback`` ran against that run's own sign-off report.
The first run of the SDC read-back failed on a fault of the compare script, not of the views. With
the kit's Liberty in shift, every reference register of the new tree sits behind a clock gate and
gets no clock, so the session wrote no reference arrival, and the script took the missing lines as
an unread table::

    kit shift ss: can't read build/flow/handoff/sdc_readback/kit/shift_ss.tsv
    views_sdc_compare: 4 modes at SS and FF, 2 problems (tolerance 1.0 ps against sign-off)

The reference arrivals are read only from the session with the Liberty copy, so the script now asks
for them there alone. Run again on the same sessions it passed, every figure within 0.4 ps of
sign-off::

    func     ff     setup     265.26    265.26    265.50       -0.24        0.39  180, 180
    shift    ff     hold        3.61      2.63      2.77       -0.14        0.39  6922, 180
    capture  ff     setup     868.85    868.85    868.46        0.39        0.39  180, 180
    views_sdc_compare: 4 modes at SS and FF, 0 problems (tolerance 1.0 ps against sign-off)

The 180 registers without a clock in every session are the spare flops, whose clock pins are tied
low. The Liberty read-back compared 2,640 figures at each corner with none optimistic by more than
0.1 ps.

Not checked
===========

Only OpenSTA read the views. The Liberty pair was compared with propagated clocks, as in sign-off,
and not with the ideal clocks of a top before its tree, where OpenSTA takes the model's clock-tree
arcs off its clock-to-output delays. The clock-tree arcs (``min_clock_tree_path``,
``max_clock_tree_path``) were left as written and not compared. Output loads other than the 4 fF of
the constraints were not compared, and neither were input edges other than the two conditions
above. The GDS was copied and not opened, and the netlist and chain file are copies of the build's,
so the hand-off shift and MBIST simulations were not run again. Every figure that passes an SRAM rests
on its typical-only Liberty view and is an estimate. The files of these runs are in
``build/h_views/run_1_0`` and ``build/h_views/run_now`` and are not committed.
