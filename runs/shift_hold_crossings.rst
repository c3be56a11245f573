===============================================
Shift-mode hold buffers on functional crossings
===============================================

The shift-mode hold stage (``flow/shift_hold.tcl``, stage ``7_shift``) repairs hold with
``constraints/shift.sdc``, where the three clocks are related, so that the scan hops between domains
meet hold against the core tree's later arrival. In release 1.0 (``build/flow_x``) it put 745 hold
buffers ahead of 44 endpoints, and none of them on a scan hop. Every one stood on a functional
crossing into a D pin: the AHB holding registers into ``u_config`` (``copy_address``,
``cfg_factor_wdata``, ``cfg_factor_index``) and the status paths. Those crossings are held stable by
the bridge handshake, and ``func``, ``capture`` and ``bist`` bound them without a hold check. In shift
``scan_en`` is 1, every scan flop loads SI, and nothing at D is captured.

Which check asked for them
==========================

The SDFH cells of the ASAP7 SEQ Liberty (``asap7sc7p5t_SEQ_*_220123.lib``, read for
``SDFHx1_ASAP7_75t_R``) give pin D three ``hold_rising`` groups and three ``setup_rising`` groups.
Two carry a condition, ``when : "(!SE * SI)"`` and ``when : "(!SE * !SI)"``, and the third carries
none. Under case analysis OpenSTA disables a conditional arc whose condition is constant 0 and keeps
the unconditioned one, so with SE at 1 the D check stays live. ``report_edges`` on
``u_config.cfg_factor_wdata[9]$_DFF_P_`` in shift, with sign-off's libraries and SPEF::

    CLK -> D hold
      ^ -> ^ -4.66:-4.78
      ^ -> v 5.04:4.79
    CLK -> D hold
      Disabled by constant
      Condition: !SE*!SI
    CLK -> D hold
      Disabled by constant
      Condition: !SE*SI

and ``report_checks -path_delay min`` to its D pin at FF finds the crossing from ``hclk``, through
17 hold buffers and one inverter::

    Startpoint: u_ahb.bridge_wdata[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
    Endpoint: u_config.cfg_factor_wdata[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      31.80  108.35 ^ u_ahb.bridge_wdata[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      14.94  123.29 ^ hold15574/Y (BUFx2_ASAP7_75t_R)
      ...
      12.92  342.70 v hold15340/Y (BUFx2_ASAP7_75t_R)
             268.75   data required time
              74.17   slack (MET)

Release 1.0's sign-off run timed hold at 7,259 D pins and 7,225 SI pins in shift at FF
(``build/so_x/timing/shift/FF/sta.tsv``). The cell's next-state function settles that no D path is
captured in shift: ``next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)"`` for IQN, which is
``!SI`` when SE is 1.

The comment of the shift stage gave another cause: that OpenSTA drops the D checks with ``scan_en`` at
1, so the stage had to free it. That is not what happens in the flow's session either. There the kit's
ICG Liberty, whose CLK to GCLK arcs carry ``when : "(ENA) + (!ENA * SE)"``, loses its unconditioned
rise arc once SE is 1 (``report_edges`` shows it ``Disabled by constant``), and every flop behind a
clock gate loses its clock, SI checks included. Sign-off reads a copy of that Liberty without the
conditions. The stage still frees ``scan_en`` for that reason, and its comment now says so.

Fix and its proof
=================

``constraints/shift.sdc`` now disables CLK to D on every SDFH instance. Before it does, it reads
the simulated logic value of each of their SE pins and stops with an error if one is not 1, so the
disable can only stand where the next-state function above selects SI. On a bad input, one SE pin
moved off the ``scan_en`` tree onto a floating net (``build/h_sdc/bad_se.tcl``), the constraints
refuse to load::

    shift.sdc refused the bad input: Error: shift.sdc, 26 shift.sdc: u_config.cfg_factor_wdata[9]$_DFF_P_/SE is not held at 1 by scan_en

With the fix, shift mode on the release 1.0 layout (sign-off's libraries and SPEF, ``find_timing_paths``
over every hold endpoint) still has hold checks at all 7,225 SI pins and at the 118 clock-gate enables,
and keeps them at the 39 D pins of flops that are not scan flops. The "before" column is release 1.0's
sign-off run, the "after" column these sessions. Setup gains a little because the
D pins' setup checks went with the hold checks.

.. list-table::
   :header-rows: 1

   * - Shift mode, release 1.0 layout
     - Before
     - After
   * - Hold endpoints at SI pins (FF)
     - 7,225
     - 7,225
   * - Hold endpoints at D pins (FF)
     - 7,259
     - 39
   * - Worst hold slack, SS / FF
     - +14.5 / +8.5 ps
     - +14.5 / +8.5 ps
   * - Worst setup slack, SS / FF
     - +585.1 / +874.5 ps
     - +602.7 / +879.3 ps

Buffers recovered
=================

The shift stage was run again on copies of ``build/flow_x/7_cts.odb``, once with the release
constraints and once with the new ones. The first reproduces ``build/flow_x/7_shift.log`` exactly::

    shift hold before repair, ss: -257.2 ps
    [INFO RSZ-0046] Found 44 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 745 hold buffers.

and the second finds nothing to repair::

    shift hold before repair, ss: 4728.4 ps
    shift hold before repair, ff: 4838.4 ps
    shift hold: 0 buffers ahead of endpoints

The worst shift path between clocks is now a hop out of a lockup latch, which launches half a cycle
early. ``scripts/hold_census.tcl`` now counts the buffers on paths between clocks apart from the
others (it takes the pins of every ``set_max_delay``-bounded crossing path in the functional
constraints, where the flow's own repair never adds hold buffers). Its output on both databases is in
``shift_hold_crossings/``.

.. list-table::
   :header-rows: 1

   * - Hold buffers in ``7_shift``
     - Release constraints
     - New constraints
   * - Within a clock (from the tree stage)
     - 2,093
     - 2,093
   * - Between clocks, ending at a D pin
     - 304
     - 0
   * - Between clocks, ending at logic ahead of a D pin
     - 441
     - 0
   * - Between clocks, on scan hops
     - 0
     - 0
   * - Total
     - 2,838
     - 2,093

How many of the 745 the later stages would have added anyway is not known until a rebuild: the
global-route and ECO stages repair with the functional constraints, which bound these crossings
without a hold check, so none is expected.

Commands
========

::

    # cause, on the release layout with sign-off's libraries and SPEF (session scripts in build/h_sdc/)
    CORNER=FF MODE=shift FLOW_BUILD=build/flow_x make -s -f Makefile -f build/lead/run.mk run \
      CMD="openroad -exit -threads 4 -no_init build/h_sdc/probe9.tcl"
    CORNER=FF MODE=shift FLOW_BUILD=build/flow_x make -s -f Makefile -f build/lead/run.mk run \
      CMD="openroad -exit -threads 1 -no_init build/h_sdc/bad_se.tcl"
    CORNER=SS MODE=shift ... build/h_sdc/probe_shift.tcl       # and CORNER=FF

    # shift stage on copies of 7_cts.odb
    make -s -f Makefile -f build/lead/run.mk FLOW_BUILD=build/h_sdc/shift_before SHIFT_SDC=build/h_sdc/shift_orig.sdc run \
      CMD="openroad -no_init -threads 2 -exit -log build/h_sdc/shift_before/7_shift.log flow/shift_hold.tcl"
    make -s -f Makefile -f build/lead/run.mk FLOW_BUILD=build/h_sdc/shift_after run \
      CMD="openroad -no_init -threads 2 -exit -log build/h_sdc/shift_after/7_shift.log flow/shift_hold.tcl"

    # census of both
    make -s -f Makefile -f build/lead/run.mk FLOW_BUILD=build/h_sdc/shift_before run \
      CMD="env HOLD_STAGE=7_shift CENSUS_OUT=build/h_sdc/census_shift_before.txt openroad -no_init -threads 2 -exit scripts/hold_census.tcl"
    (the same for shift_after)

    # sign-off timing and crossings on the release layout
    signoff run build/h_sdc/olivine_cru_test.toml --only timing,crossings -j 4 -D flow=build/flow_x --out build/h_sdc/so_4

``build/h_sdc/shift_orig.sdc`` is the release's ``shift.sdc`` with its ``common.sdc``, and
``olivine_cru_test.toml`` the configuration with the ``[[timing.port]]`` entry for ``scan_en`` that
capture now needs (record *Timing of scan_en and test_mode*). In that run shift mode passes on the
release layout with the new constraints, with slack 84 of 84 items over all modes, and the exceptions
check notes the disabled arcs (``paths through the arcs disabled at constraints/shift.sdc:32 are not
timed``). A rebuilt layout without the 745 buffers has not been signed off here.
