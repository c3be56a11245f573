===================================
IR drop map of the signed-off run
===================================

Run ``route_lanes2c`` passed static IR with its worst drops on SRAM supply terminals near the south
edge. We reran sign-off's ir check on a fresh rebuild of the same flow (69,050 cells after the ECO
stage, as in that run), which reproduces the run's figures to the last digit, and drew its per-pin
voltages as a map:

.. code-block:: text

   signoff run signoff/olivine_cru.toml --only ir -D flow=build/flow -j 4 --out build/h_ir/so
   PASS  ir           2 of 2 items passed, 406 s
           note: static, with ideal supplies: VDD at the 340 points of power.sources; VSS at the 238 points of power.sources
   drop/VDD  1.2965 % (at most 2.4), 8.17 mV at u_pacer.u_calendar.u_macro (170.932, 23.328)
   drop/VSS  0.91524 % (at most 2.4), 5.77 mV at gen_lane[0].u_lane.gen_bank[2].u_bank.u_macro (114.632, 22.944)

   Total power      : 6.55e-02 W
   Average IR drop  : 2.20e-03 V
   Worstcase IR drop: 8.17e-03 V

The limit is 3% / 1.25 = 2.4% (``ir_drop_pct`` in the limits file), 15.1 mV at 0.63 V, so VDD uses
54% of it. The solver gives each macro one supply terminal at the macro's centre, tied to all of
its M4 pin stripes. A macro's reported point is therefore its centre, and its drop is the drop of
the whole macro.

.. image:: ir_map.png

``scripts/ir_map.py`` drew ``ir_map.png`` from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of
that run: the worst pin drop in each square micron, each macro filled with its terminal's drop, the
pads of the net's bumps and the feed points of ``signoff/olivine_cru.power.toml``.

Cause
=====

The macros carry most of the current. The check adds the specification's estimate (2.0 or 3.0 mW)
to each macro's own Liberty power (about 2.56 mW), so the twelve macros draw 57.7 of the 65.5 mW and
the standard cells 7.8 mW. The calendar draws 4.57 mW (7.25 mA) on 8.36 x 42 um, 13.0 uW/um2, twice
a rate bank's density and about 40 times the cells' average.

Each net's worst macros stand beside a bump of the other net, 40 um or more from the nearest bumps
of their own net. On the south edge the bump row is at y = 25 um, with nothing beyond the
die, so a macro under a VSS bump there reaches three VDD bumps instead of four. The calendar in the
south-east corner reaches only two: (125, 25) at 46 um and (175, 75) at 52 um. The second pad hangs
5.4 um past the east edge, and only one M9 strap of its net lies under it, so it has 17 feed points
where an inside VDD pad has 51.

.. list-table:: Feed at each bump pad
   :header-rows: 1

   * - Pads
     - M9 straps of the net under the pad
     - Feed points
   * - VDD, inside the die
     - 3 (pad centre and 6.25 um either side)
     - 51
   * - VSS, inside the die
     - 2 (3.125 um either side of the centre)
     - 34
   * - East column, x = 175 um (either net)
     - 1
     - 17

The grid itself is whole at the corner. The M9 straps run the full core height (y = 2.15 to
209.53 um), and the M8 straps reach x = 174.5 um over the calendar, whose own grid has five VDD
straps on M5 at 1.8 um and two on M7, meeting its 56 M4 VDD stripes.

An OpenROAD run of our own (``analyze_power_grid`` on sign-off's copy of the database, with the same
feed points, resistances and powers, which gives the same 8.17 mV) dumped the drop on each layer.
Over the calendar, about 6.3 mV lies in the M8 and M9 mesh between the bumps and the corner, 1.15 mV
in the V6 step from M7 to M6, 0.5 mV from M6 to M5 and 0.15 mV into the M4 pins. With the calendar's
power set to zero the corner drops to 1.16 mV, so 7.0 mV of the 8.17 mV is the calendar's own
current through about 0.97 ohm. Rate bank 0 of lane 0, under the VSS bump at (75, 25) with three VDD
bumps in reach, draws the same current and reads 5.75 mV.

VSS is not a south-edge effect. Its three worst macros all stand beside a VDD bump, at the south
edge and above it, within 0.13 mV of each other. At lane 0's bank 2 the mesh holds 4.1 mV of the
5.77 mV, and the V6 step 0.9 mV.

.. list-table:: Drop at some macros (sign-off's rerun, storm workload)
   :header-rows: 1

   * - Macro
     - Centre (um)
     - Power (mW)
     - VDD drop (mV)
     - VSS drop (mV)
   * - calendar
     - (170.9, 23.3)
     - 4.57
     - 8.17
     - 3.29
   * - lane 0, bank 0
     - (67.1, 23.3)
     - 4.56
     - 5.75
     - 3.53
   * - lane 0, bank 2
     - (114.6, 23.3)
     - 4.56
     - 3.47
     - 5.77
   * - lane 0, bank 3
     - (114.6, 66.5)
     - 4.56
     - 5.00
     - 4.76
   * - lane 0, bank 1
     - (67.1, 66.5)
     - 4.56
     - 3.58
     - 5.72
   * - lane 1, bank 2
     - (114.6, 109.7)
     - 4.56
     - 4.01
     - 5.64
   * - flow table
     - (133.3, 85.5)
     - 5.56
     - 2.32
     - 3.24

The worst standard-cell drop is 7.04 mV on VDD, at three BUFx12 clock buffers (``clkbuf_2_3_0_clk``,
``clkbuf_macro_6``, ``clkload1``) at the row ends beside lane 1's bank 2 at (104.7, 129.3) um. The
mesh there reads 3.1 mV and the M1 and M2 rails add 4 mV. The core's M5 strap at x = 105.2 um falls
in the 1 um halo of the east bank column and is left out beside it, so those row ends are fed from
the strap at x = 99.8 um, 5 um away.

.. list-table:: VDD drop with the macro power changed (own OpenROAD runs)
   :header-rows: 1

   * - Powers
     - Worst (mV)
     - Where
     - Calendar (mV)
   * - as in sign-off
     - 8.17
     - calendar
     - 8.17
   * - calendar at zero
     - 7.00
     - clock buffers at (104.7, 129.3)
     - 1.16
   * - macros at the specification's estimate alone
     - 5.71
     - clock buffers at (104.7, 129.3)
     - 3.73

Grid
====

No grid change is needed. The corner's drop comes from the bump plan (the checkerboard and the east
pads off the die) and the calendar's own current, and a strap change inside the core adds no feed
point there. The V6 step over the calendar is the largest local part, so even removing it would gain
at most 1.15 mV (0.18%). Because drop is linear in current, the calendar could draw about 9.1 mW,
twice its present figure, before the corner reached 2.4% with everything else unchanged. At 1.25
times the storm power the worst drop is 1.62% against 3%.

Not done
========

No grid variant was built or analysed. Run ``route_lanes2d`` was not mapped (its check's figures
follow below). The figures by layer come from our own OpenROAD run, with the
solver's heat map dumped at 1 um (10 um on M9), not from sign-off. The rail drop at the east bank
column's row ends was found but not followed further. The macro powers are estimates, as the
specification says.

Commands, on the rebuilt ``build/flow``: the sign-off run above (6 min 49 s, with the workload
simulation and power step that the ir check needs); four ``openroad -threads 4`` runs of about 1 min
each (VDD and VSS with the layer heat maps, calendar at zero, macros at the estimates alone); and
``klayout -zz -rd ir_dir=build/h_ir/so/ir -rd def_file=build/flow/final.def -rd
png_file=runs/ir_map.png -r scripts/ir_map.py`` (6 s).

Run ``route_lanes2d``, with some 3,000 fewer hold buffers and the same macros and grid, gave VDD
1.2967% (8.17 mV) at the calendar SRAM and VSS 0.91556% (5.77 mV) at lane 0's bank 2 in its own ir
check, so the cause above holds for it. Its map was not drawn.
