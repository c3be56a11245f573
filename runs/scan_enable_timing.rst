=================================
Timing of scan_en and test_mode
=================================

``scan_en`` reaches the SE pin of every scan flop and clock gate through a buffer tree, and
``test_mode`` reaches the reset bypasses of the core and fabric reset synchronizers and the MBIST
start gate. Up to release 1.0 every mode held both pins by case analysis (``scan_en`` at 1 in shift
and 0 elsewhere, ``test_mode`` at 1 in shift and capture), so no signed-off mode timed either tree.
The constraints now time both in ``capture``, where all clocks run at the tester's 10 ns. The other
three modes keep their case analysis, so shift still times the chains with SE held at 1 and ``func``
and ``bist`` are unchanged.

The trees
=========

``scripts/test_pin_trees.tcl`` follows each pin through buffers and inverters to its loads, and
reports the buffer levels, the delay from the port and the slew at each load at SS, with the
capture constraints. On the release 1.0 layout with sign-off's SS extraction
(``scan_enable_timing/test_pin_trees.txt``, which lists every load):

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - ``scan_en``
     - ``test_mode``
   * - Loads
     - 7,343 (7,225 SDFH SE, 118 ICG SE)
     - 5 (two NAND2 and two OAI21 in the reset synchronizers, one AND4 in MBIST)
   * - Buffer levels from the port
     - 1 to 47
     - 0 to 1
   * - Delay from the port
     - 50.1 to 2,243.8 ps
     - 38.9 to 64.0 ps
   * - Worst arrival
     - 6,677.7 ps at ``u_index.g_macro[0].u_sram.rdata[38]$_DFF_P_/SE`` (4 ns input delay included)
     - 64.0 ps at ``u_mbist._329_/C``
   * - Worst slew
     - 102.2 ps at ``u_config.count[0]$_SDFF_PP0_/SE``
     - 85.6 ps at ``u_fabric_reset._1_/B``

The ``scan_en`` tree is a string of repair buffers rather than a balanced tree: half its loads sit 25
or more levels down. That costs nothing at 10 ns, and nothing in the other modes, where the pin is
constant. ``test_mode`` has no port buffer, because ``flow/detail_place.tcl`` buffers only the ports
that the functional constraints leave free, and the functional constraints hold ``test_mode`` at 0.

Budget
======

``scan_en`` falls before the capture pulse and rises after it, on the same cycle grid as
``scan_in``. It gets the scan budget against ``clk``: 40% of the period outside (4 ns), counted from
the mean clock arrival, and 0 ns minimum. The 136 loads in the ``hclk`` and ``tck`` domains (AHB front
end and TAP) would fall under the capture crossing bound of 1,111 ps and miss it by 3.8 ns, so a
bound of the tester period from ``scan_en`` to those clocks replaces it. Their hold check stays
dropped with the crossing's hold check. Sign-off asks for a ``[[timing.port]]`` entry that states the
``scan_en`` budget in capture.

``test_mode`` is set before the first shift and held through the whole test. Timed as an input with
0 ns minimum, its path into ``u_mbist.bist_start`` missed hold by 4.2 ps at FF, a check on an edge
that never comes. It is therefore bounded like ``rst_n``: 6 ns from the port (what the 40% budget
leaves inside the block) and no hold check. The crossings check then takes it as asynchronous, and a
``[[crossing]]`` entry of scheme ``static`` for capture carries the reason.

What became live in capture
===========================

* The SE pins of all scan flops and the test enables of all 118 clock gates, against ``scan_en``.
* The SI legs of the chains, which capture timed with SE at 0 never saw. They are the shift paths,
  bounded between clocks as every crossing is in capture.
* The reset bypass muxes and the MBIST start gate, and behind them the synchronous resets of the core
  registers (``test_mode`` reaches 646 timed endpoints at SS).

.. list-table:: Capture mode on the release 1.0 layout (sign-off runs ``so_1`` and ``so_4``)
   :header-rows: 1

   * - Paths
     - Setup slack, SS / FF
     - Hold slack, SS / FF
   * - ``scan_en`` to the 7,207 ``clk`` loads
     - +3,598.4 / +4,593.3 ps
     - +17.1 / +8.6 ps
   * - ``scan_en`` to the 136 ``hclk`` and ``tck`` loads
     - +5,110.6 / +5,493.4 ps
     - not checked
   * - ``test_mode`` (6 ns bound)
     - +5,163.4 / +5,303.8 ps
     - not checked
   * - All of capture
     - +452.3 / +795.4 ps
     - +14.5 / +8.5 ps

The worst hold at an SE pin is ``u_mbist.u_run_sync.stage1$_DFF_P_/SE``, two buffers from the port
(the input buffer and one ``BUFx12f``), +8.6 ps at FF. Capture's own worst figures did not move.

The crossings check searched capture with ``test_mode`` live for the first time. In ``so_1``, before
the ``static`` entry, it failed on 1,379 crossings from ``test_mode`` and on the request synchronizer
of the AHB bridge, whose first stage's reset logic joins ``test_mode``. With the entry the check
passes (``so_2``, 16 of 16 items). The reset bypass itself was already covered by the ``other`` entry
for ``rst_n`` and ``hresetn`` in shift and capture. ``scan_en`` is timed against ``clk`` and so is
taken as synchronous, and the check leaves scan paths out.

What the flow must do
=====================

Sign-off electrical fails on the release layout with the new constraints: ``port_buffers: 1 ports
meet logic with no buffer or pad between: test_mode``. The detailed placement stage
(``flow/detail_place.tcl``, ``6_dplace``) must give ``test_mode`` a port buffer, for example by
undoing its case analysis before ``buffer_ports`` as ``flow/load.tcl`` does for ``scan_en``.

The flow never times hold at the SE pins. Its repair stages read the functional constraints with
``scan_en`` free and without an input delay, so those paths are unconstrained there, and the +8.6 ps
above is what release 1.0 happened to leave, under the flow's own 10 ps margin. The shift hold stage
(``flow/shift_hold.tcl``, ``7_shift``), or the ECO stage on the extracted database, should read the
capture constraints and repair hold on paths from ``scan_en`` alone.

Commands
========

::

    # tree figures
    TREE_ODB=build/flow_x/final.odb TREE_SPEF=build/so_x/parasitics/SS.spef TREE_OUT=build/h_sdc/test_pin_trees.txt \
      FLOW_BUILD=build/flow_x make -s -f Makefile -f build/lead/run.mk run \
      CMD="openroad -exit -threads 2 -no_init scripts/test_pin_trees.tcl"

    # capture paths from the test pins, sign-off's libraries and SPEF (session script in build/h_sdc/)
    CORNER=SS MODE=capture FLOW_BUILD=build/flow_x make -s -f Makefile -f build/lead/run.mk run \
      CMD="openroad -exit -threads 2 -no_init build/h_sdc/probe_capture.tcl"      # and CORNER=FF

    # sign-off
    signoff run signoff/olivine_cru.toml --only timing,crossings -j 4 -D flow=build/flow_x --out build/h_sdc/so_1
    signoff run signoff/olivine_cru.toml --only crossings -j 4 -D flow=build/flow_x --out build/h_sdc/so_2
    signoff run build/h_sdc/olivine_cru_test.toml --only timing,crossings -j 4 -D flow=build/flow_x --out build/h_sdc/so_4

``so_1`` ran before the ``static`` entry and without a ``[[timing.port]]`` entry for ``scan_en``:
crossings, electrical (the port buffer above) and sdc (``input_delay/capture: scan_en: no
[[timing.port]] gives input_ns``) failed, and slack (84 of 84), clocks, constrained and exceptions
passed. ``so_4`` reads a copy of the configuration with that entry added::

    [[timing.port]]
    name = "scan_en"
    modes = ["capture"]
    input_pct = [0, 40]

and passes crossings, parasitics, corners, slack, exceptions, constrained, clocks and sdc (40 of 40
items). It fails electrical on the missing ``test_mode`` port buffer alone. The ``hclk`` and ``tck``
loads of ``scan_en`` and every ``test_mode`` path have no hold check in any mode, and a rebuilt layout
has not been timed.
