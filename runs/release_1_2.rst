=========================================================
Release 1.2: a metal-only ECO on the release 1.1 die
=========================================================

Release 1.2 adds the EVENTS register at 0x030 and new revision identifiers (*Olivine-CRU
specification*, section RTL freeze) without touching the base layers of release 1.1. The RTL,
model and testbench changes are ``eco/release_1_2.patch``, applied to a copy in ``build/eco/src``.
The layout change is ``eco/patch.toml``, a list of gates in spare cells, rewires and routing rounds,
which ``eco/patch.py`` applies to the rebuilt release 1.1 database and ``eco/route_rounds.py`` routes.
The ECO has its own sign-off configuration, ``signoff/olivine_cru_eco.toml``, with the same locked
limits, a ``[frozen]`` table and goals of zero added, removed, resized and moved cells.

The patch
=========

The EVENTS bit takes 23 spare gates and a spare DFFHQNx1. The copy address is decoded for offsets
0x000 and 0x030 from the QN pins of the copy flops (six NAND2x1 and four NOR2x1, with the
netlist's own NAND of bits 3 and 2 for the ID offset). The error term of the response takes 0x030
as mapped through the A2 input of ``u_config._3328_`` (an OA21 whose output ANDs the mapped terms
with ``port_enable``). Read data bit 0 gains the ID's new revision bit and EVENTS bit 0 through an
AOI21 and a NAND2 in front of ``u_config.bridge_rdata[0]``. The next state of the bit is three
NOR2, two NAND2 and an AOI21: a core reset clears it, a cut sets it, and a write of 1 to EVENTS
clears it only when no cut comes in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Connection
     - Spare
     - Inputs
   * - ``address_9_8_set`` and ``address_7_6_set``
     - NAND2x1 (c03_r09)
     - QN of ``copy_address[9]``, ``[8]`` and ``[7]``, ``[6]``
   * - ``address_5_4_set`` and ``address_1_0_set``
     - NAND2x1 (c02_r09)
     - QN of ``copy_address[5]``, ``[4]`` and ``cfg_factor_index[1]``, ``[0]``
   * - ``address_9_6_clear``, ``address_5_0_clear``
     - NOR2x1 (c03_r09, c02_r09)
     - the NAND outputs above, in pairs
   * - ``address_outer_set``
     - NAND2x1 (c03_r10)
     - the two NOR outputs
   * - ``address_3_2_not_set``
     - NAND2x1 (c02_r08)
     - ``cfg_factor_index[3]``, ``[2]`` (true outputs)
   * - ``select_id``, ``select_events``
     - NOR2x1 (c02_r09, c02_r08)
     - ``address_outer_set`` with ``u_config._512_/Y`` or ``address_3_2_not_set``
   * - ``select_events_n``, ``mapped_term_n``, ``mapped_term``
     - INVx2, INVx2, NAND2x1
     - ``select_events``; the old A2 net of ``u_config._3328_``; then A2 of ``u_config._3328_`` is the NAND output
   * - ``chain_error_seen``, ``read_bit0_n``, ``read_bit0_old_n``, ``read_bit0``
     - INVx2, AOI21x1, INVx2, NAND2x1
     - QN of the new flop; ``select_events``, the bit and ``select_id``; the old D net of
       ``bridge_rdata[0]``; then D of ``bridge_rdata[0]`` is the NAND output
   * - ``serve_n``, ``write_one_n``, ``write_one``
     - NAND2x1, NAND2x1, NOR2x1
     - ``u_config._14_/Y`` (execute) and ``port_enable``; ``u_config._57_/Y`` (copy_write) and
       ``cfg_factor_wdata[0]``
   * - ``seen_kept``, ``seen_next_n``, ``seen_next``
     - AOI21x1, NOR2x1, NOR2x1
     - ``write_one``, ``select_events`` and the flop's QN; ``ev_chain_error``; ``core_rst``
   * - the register and its scan multiplexer
     - DFFHQNx1, INVx2, NOR2x1, AOI21x1, INVx2 (all c03_r09)
     - D = ``scan_en`` ? scan input : ``seen_next``; clock ``clknet_leaf_7_clk_regs``
   * - ``tms_delay``
     - BUFx4 (c02_r10)
     - the ``tms`` pin's net; its output drives ``u_tap._91_/A``

The IDCODE's version field uses no spare. Bit 28's next-state gate (``u_tap._65_``, an OAI21 that
loads the IDCODE bit in Capture-DR) now takes bit 30's QN and drives bit 29, and bit 29's gate
(``u_tap._84_``, a NOR2 that loads 0) takes bit 29's QN and drives bit 28.

The register sits on chain 1 between ``gen_lane[1].u_lane.u_inverse_multiplier.carry_q[34]`` and
``u_mbist.run_sync``, with hops of 16.2 and 1.4 um, so chain 1 grows from 452 to 453 flops and no
lockup latch is needed. ``scan_chains.json`` of the ECO lists it with parity 1 - parity of the flop
before, and flips the parity of every later cell of the chain.

Trials
======

Each trial routed the patch on the release 1.1 database of ``build/flow``, which make had rebuilt
and shown equal to release 1.1 by the hashes of its final DEF and netlist.

The first routing (run ``eco_route1``) converted every unchanged net into special wiring in a
scratch database read from the DEF, routed the 62 changed nets on M2 to M5 and spliced their routes
back into the patched DEF. The router reported no violation. Sign-off passed equivalence, structure
and timing, and failed on two points::

    FAIL  frozen       12 of 13 items passed
            fail layer/M1: 59 changes: _29444_ (VIA12 new at 61.155 184.221), ...
    FAIL  routing      5 of 7 items passed
            fail rules/Corner_Spacing/M2: 2 in .../violations.txt: _30744_ and eco_address_3_2_not_set at 49.093 164.565 um, ...
            fail rules/Corner_Spacing/M3: 11 in .../violations.txt: ...

Every new V1 via carries an M1 landing pad, so M1 can't be a frozen layer. It left the
``[frozen] layers`` list, and the mask report accepts an M1 difference only as the pad of a new or
removed V1 cut. The 13 corner-spacing markers each lay between a new wire and a held one. The
router keeps the spacing rules against special wiring but not the corner rule of M2 and M3
(0.020 um between convex corners, against 0.018 um of plain spacing), so it can't see these.

Routing on M2 to M4 only, to keep M5 too, gave 19 such markers. Routing the held neighbours again
with the patch (runs ``eco_route2`` to ``eco_route6``) gave 7, 6 and a short, 4, 4 and 9 markers.
Each reroute of a large net moved its wires onto new corners, and the count did not converge. One
spare NAND2 whose output pin lay under another net's M2 wire, and one that put its net beside the
``hclk`` trunk, were taken off the list of usable spares.

Rounds with keep-outs (run ``eco_rounds``) converged. Round 0 routes the changed nets and 29
neighbours from the trials. Each later round routes again only the changed nets of the remaining
markers, with a square keep-out of 0.04 um at each marker, and every other net held. Round 1 took
the four markers of round 0 down to one, and round 2 to none::

    PASS  routing      6 of 6 items passed, 245 s

The full sign-off run of that layout (run ``eco_signoff``) passed and recorded its figures in
runs/signoff.csv::

    PASS  frozen       12 of 12 items passed, 229 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  gatesim      24 of 24 items passed, 296 s
    PASS  faults       7 of 7 items passed, 147 s
    SIGNOFF PASS olivine_cru_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Its frozen figures are ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` of
0 and ``nets_rerouted`` of 91.

The hand-off views of that database failed their read-back. The final database had been read
from the spliced DEF, and OpenROAD's extraction of it gave the views' SPEF half the resistance of
release 1.1's (11.3 against 21.4 Mohm in sum over all nets), because it split the wires it had
read from DEF into fewer nodes. The stand-alone SDCs then timed 11.7 ps better at SS than
sign-off, whose own extraction had given both databases the same clock arrival (395.8 ps)::

    func     ss     setup      21.07     21.07      9.33       11.74        1.19  179, 179
    views_sdc_compare: 4 modes at SS and FF, 7 problems (tolerance 1.0 ps against sign-off)

The abstract LEF differed only in the order of its pins (``VDD`` and ``VSS`` first). The final
stage now starts from the patched database itself and writes only the routed nets' wires into it,
step by step as the router encoded them (``eco/wires.py``), so every held net keeps its wire as
release 1.1 stored it. Carried through that code, all 66,254 routed nets of release 1.1 came back
with the same shapes.

Release run
===========

Run ``release_1_2`` is one ``make release THREADS=8`` from a fresh clone of commit 7077316 with an
empty build folder. It took 4,570 s (76 minutes). The flow rebuilt release 1.1, whose final DEF and
netlist matched the hashes of run ``release_1_1``::

    final.def: OK
    final.v: OK

Then two branches of seven sign-off threads ran side by side: the sign-off of release 1.1 with its
own scripts and views, and the ECO with its build, sign-off, scripts and views. Both sign-off runs
passed with the release bars (``runs/release_1_2/signoff_run.txt``)::

    SIGNOFF PASS olivine_cru: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS olivine_cru_eco: 31 passed; not applicable: antenna, rebuilt, levels

The ECO's frozen check found no change in ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
the layers V5 to M9, with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
at 0 and ``nets_rerouted`` at 91. Its equivalence proof matched the spare flop to the RTL's
``chain_error_seen``, and the patched testbench passed on the final netlist (gatesim, 24 of 24). Its
mutants were 29 of 30 and 19 of 20 (survivors 20 and 106), and its coverage 98.8% of lines and 95.5%
of branches. The ECO's final DEF and netlist equal those of the trial build byte for byte.

The project's own scripts passed on both databases (``runs/release_1_2/own_scripts.txt``). On the
ECO: shift simulation 16 of 16 with chain 1 at 453 flops, the four-state check with the new
identifiers, MBIST clean and with the planted stuck bit, targets 26 of 26 (chains 451 to 453, 0.44%
apart, longest hop 39.2 um), spares (``runs/release_1_2/spares_final.txt``), the mask report
(``runs/release_1_2/masks.txt``), the hand-off views with both read-backs (0 of 2,640 Liberty figures
optimistic by more than 0.1 ps, the mode SDCs within 1 ps of sign-off), the shift and MBIST
simulations of the views, and the abstract LEF equal to release 1.1's.

.. list-table:: Release 1.1 against release 1.2 (sign-off figures of runs ``release_1_1`` and ``release_1_2``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release_1_1``
     - ``release_1_2``
   * - setup at SS, worst (``func`` and ``bist``)
     - +9.3 ps, lane 1 ``u_rate_multiplier.sum_q[34]`` from ``multiply_bank[2]``
     - +9.3 ps, the same path
   * - setup at FF, worst
     - +265.5 ps, ``u_pacer.u_output.hold_first[29]`` from ``release_ready``
     - +265.5 ps, the same path
   * - setup at SS, patched paths
     -
     - +172.8 ps into ``bridge_rdata[0]``, +408.2 ps into the new flop, +449.4 ps into ``bridge_error``
   * - hold at SS, worst
     - +6.6 ps, ``u_pacer.forward_word[3]/SI``
     - +6.6 ps, the same path
   * - hold at FF, worst
     - +2.8 ps, ``tms`` into ``u_tap.state[11]``
     - +3.6 ps, lane 0 SRAM ``addr_in[5]`` from ``port_pacer_row[5]`` (estimate)
   * - hold on ``tms`` at SS and FF
     - +21.0 and +2.8 ps
     - +45.9 and +18.2 ps
   * - ``clk`` mean arrival at SS, port skew figure, clock slew at TT
     - 395.82 ps, 64.65 ps, 50.34 ps
     - 395.83 ps, 64.66 ps, 50.34 ps
   * - power (storm workload), IR drop VDD
     - 65.419 mW, 1.296%
     - 65.420 mW, 1.296%
   * - placed cells
     - 66,922
     - 66,922 (0 added, removed, resized or moved)
   * - spares used
     -
     - 29: NAND2x1 10, NOR2x1 8, INVx2 6, AOI21x1 3, BUFx4 1, DFFHQNx1 1
   * - unused spares, farthest standard cell from a spare of each type
     - 15.5 um
     - 28.5 um (NAND2x1 and NOR2x1 near the configuration block)
   * - scan chains
     - 452 (chains 0 to 8) and 451 (9 to 15)
     - chain 1 453, others unchanged
   * - wire length
     - 421,733 um
     - 422,587 um, 91 nets rerouted
   * - masks to recut
     -
     - M1 (148 V1 landing pads), V1, M2, V2, M3, V3, M4, V4, M5

Hold at FF on the ``tms`` paths is above the flow's 10 ps margin now. The block's worst hold at FF,
+3.6 ps on an SRAM address path that rests on the SRAMs' typical-only view, and about 30 other paths
under 10 ps, were left as they were, since each would take its own spare buffer.

The layout picture ``runs/release_1_2/patch.png`` shows the patch's wires on M1 to M5 over the cell
outlines, between the configuration block (south) and the TAP (north), and
``runs/release_1_2/spares_map.png`` the spare clusters after the ECO. ``runs/release_1_2/patch_report.json``
is the patch report that ``eco/patch.py`` wrote in the run.

Not run or not checked: the spare cells were simulated only as part of the whole netlist, the
mask report compares polygons but not texts, and the views were read back in OpenSTA only.
