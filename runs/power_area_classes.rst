=====================================
Power and area by cell class
=====================================

Release 2.0 signed off at 65.32 mW in the storm workload, and the next release is to cut the
standard-cell power and the hold buffers. Two reports now split the database by cell class so that
we can see where both go. ``make power-breakdown`` splits sign-off's power at its own corner, mode
and workload, and ``make area-classes`` counts cells and area. Both take the database as
``CLASS_ODB`` (default ``build/flow/final.odb``), and the power report takes the sign-off run's
folder as ``SIGNOFF_OUT`` (default ``build/signoff/olivine_cru``). They write into the flow's
``reports/`` folder.

Classes
=======

Every instance falls in exactly one class, taken in the order of the table
(``scripts/cell_classes.tcl``). A master outside the ASAP7 families that the table names stops
both reports.

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - macros
     - the SRAM macros (LEF class BLOCK)
   * - fill, tap cells
     - ``FILLER*`` and ``TAPCELL*`` masters (the endcaps are tap cells too)
   * - spares
     - instances named ``spare_*`` (flow/spares.py), in use or not
   * - hold buffers
     - instances named ``hold*``, the rule of ``scripts/hold_census.tcl``, which now takes it from the
       same file
   * - port buffers
     - ``input*`` and ``output*`` buffers of ``buffer_ports`` (flow/detail_place.tcl) that reach a port,
       through any hold buffers that repair put between them
   * - scan_en tree
     - the cells of the tree stage's list ``scan_enable_tree.txt``, its first line (the port cell)
       aside
   * - clock gates
     - ``ICG*`` masters
   * - clock tree
     - buffers and inverters found by tracing back from every clock pin (LEF ``USE CLOCK``, and the
       macros' ``clk``) through buffers, inverters and clock gates
   * - registers
     - flops and latches, the lockup latches included
   * - logic
     - every other gate and buffer, the repair buffers included

Release 1.2 was built before the tree stage existed, so it has no tree list. For it,
``CLASS_TREE_LIST`` is left empty and the scan_en class is what the tree stage would have taken
out: every buffer that the scan_en port buffer reaches through buffers. In release 2.0 the port cell
of scan_en is ``hold15199``, a hold buffer that the clock-tree stage's repair put ahead of the
original port buffer, which the tree stage then removed with the old string. It is counted as a
hold buffer, as the hold census counts it.

``scripts/hold_census.tcl`` with the shared rule, run as ``make hold-census`` runs it on the
release 2.0 database below, gave a census equal to ``release_2_0/hold_census.txt`` line for line.

Power of release 2.0
====================

The database is ``final.odb`` of the release 2.0 build at commit 095dd48, and the power comes from
``signoff run signoff/olivine_cru.toml --only power -j 4`` on it (the check runs the workload and
the SS extraction itself, in 3 min 11 s). It gave power_mw 65.322, the figure of runs/signoff.csv.
The report (release_2_1/power_breakdown_release_2_0.txt) adds up the run's ``power/instances.tsv``
by class and adds the configuration's ``power.macro_mw`` (27.0 mW over the twelve macros), which
sign-off adds to the macros beyond their Liberty power. The sum must lie within 2% of power_mw. It
lies within 0.001 mW.

.. list-table:: Release 2.0, workload test=storm_workload, mode func, corner SS
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
     - Share of standard-cell power
   * - clock network
     - 1,312
     - 4.191
     - 55.0%
   * - of which clock-tree buffers and inverters
     - 1,194
     - 2.799
     - 36.7%
   * - of which clock gates
     - 118
     - 0.057
     - 0.7%
   * - of which register clock pins (internal)
     - 7,272
     - 1.335
     - 17.5%
   * - hold buffers
     - 5,387
     - 0.099
     - 1.3%
   * - registers, clock pins aside
     - 7,272
     - 0.744
     - 9.8%
   * - logic (port buffers, scan_en tree and spares included)
     - 54,878
     - 2.592
     - 34.0%
   * - standard cells
     - 68,849
     - 7.626
     - 100% (11.7% of the total)
   * - macros (Liberty 30.697, power.macro_mw 27.000)
     - 12
     - 57.697
     - 88.3% of the total

The instances' report gives no power per pin, so the registers' clock-pin share comes from a
session of our own (``scripts/power_classes.tcl``). It reads the flow's SS libraries, the database,
and the run's SS parasitics, port loads and activity, and computes each register's internal power
twice: as the run does, and with every pin but CLK held still. The second figure is the internal
power of the clock pin's own transitions, and it moves from the registers to the clock network. The
session's register internal power is 1.8148 mW against 1.8215 mW in ``instances.tsv`` (0.36% low),
and the report fails beyond 1%. The switching power of each clock net, the CLK pins' capacitance
included, stays with the buffer or gate that drives it.

Leakage is 0.791 mW of the standard-cell power. The SLVT cells are 4,153 of 68,849 (6.0%) but leak
0.321 mW (40.6%), the LVT cells 0.410 mW (51.8%) and the RVT cells 0.060 mW (7.6%).

Seen from the next release's goals, the clock tree is the largest class of the standard cells and
the hold buffers one of the smallest. The 5,387 hold buffers draw 0.099 mW, so halving them would
save about 0.05 mW of power but 196 um2 of area.

Area of release 1.2 and release 2.0
===================================

``make area-classes`` on both final databases (release_2_1/area_classes_release_1_2.txt and
area_classes_release_2_0.txt) gives the placed cells that sign-off counts, to the cell and to the
hundredth of a square micron: 66,922 cells and 8,493.27 um2 in release 1.2 (eco/final.odb of the
metal-ECO build at commit 7077316) and 68,849 cells and 8,511.05 um2 in release 2.0. Both include
fill in the database (477,765 and 477,203 filler cells), and the classes, tap cells and fill add up
to the database's placed standard cells in each. Release 1.2's hold buffers are 2,719, as in its
committed census, and 29 of its spares are in use by the metal ECO.

``scripts/area_compare.py`` on the two tables (release_2_1/area_compare.txt):

.. list-table:: Placed cells, release 1.2 against release 2.0
   :header-rows: 1

   * - Class
     - Release 1.2 (cells, um2)
     - Release 2.0 (cells, um2)
     - Change (um2)
   * - hold buffers
     - 2,719, 198.22
     - 5,387, 392.71
     - +194.50
   * - scan_en tree
     - 589, 168.57
     - 613, 75.85
     - -92.73
   * - logic
     - 53,466, 4,986.58
     - 52,674, 4,896.08
     - -90.50
   * - clock tree
     - 1,171, 272.03
     - 1,194, 277.40
     - +5.37
   * - registers
     - 7,267, 2,646.87
     - 7,272, 2,648.11
     - +1.24
   * - port buffers
     - 332, 33.88
     - 331, 33.78
     - -0.10
   * - clock gates, spares
     - 1,378, 187.12
     - 1,378, 187.12
     - 0
   * - placed cells
     - 66,922, 8,493.27
     - 68,849, 8,511.05
     - +17.77

The 2,668 extra hold buffers are all BUFx2_ASAP7_75t_R (0.0729 um2 each), as before, so they add
194.5 um2. Two classes give back almost all of it:

* The scan_en tree saves 92.7 um2. Release 1.2's string is 589 buffers, mostly large
  (366 BUFx16f and 160 BUFx12f), which repair strung on the net. The tree stage of release 2.0
  replaced it with 613 buffers, mostly small (540 BUFx4f leaves, 72 BUFx8 and a BUFx12f root). The
  string was the same in both builds before that stage (589 and 590 buffers, 168.6 and 168.4 um2 at
  detailed placement).
* Logic shrinks by 90.5 um2 and 792 cells. It comes from synthesis: after the scan swap the
  gates and buffers of release 2.0 are 103.5 um2 smaller, in ``u_config`` (52.1 um2) and lane 1
  (46.9 um2) and 4.5 um2 in lane 0, with every other unit within 0.03 um2. The synthesis script is the same at
  both commits, and the RTL differs only in ``cru_config.sv`` (the EVENTS register, which release 1.2
  builds in spares) and the identifiers of ``cru_pkg.sv``. Why the mapped netlist of the two units
  came out smaller was not traced. From detailed placement to the final database the repairs added
  89.2 um2 of logic in release 2.0 against 73.5 um2 in release 1.2, so 15.7 um2 of the saving was
  spent again.

The clock tree grew by 23 BUFx12 (5.4 um2), and the registers by 4 lockup latches and the EVENTS
flop (1.2 um2). Logic sizing moved little: of its 90.5 um2, 73.9 um2 is fewer cells at the old mean
size and 16.6 um2 a smaller mean size (x1 cells 110.8 um2 less, x2 cells 26.6 um2 more). The
per-unit and per-stage figures in this section are one-off queries with the classifier on the two
builds' ``3_scan.odb``, ``6_dplace.odb`` and final databases, not committed reports.

Checks seen to fail
===================

release_2_1/power_area_faults.txt holds the commands and messages. ``make area-classes`` stops on a
copy of the release 2.0 database with a decap cell added (``tests/faults/unknown_master.py``).
``make power-breakdown`` stops on copies of the power run (``tests/faults/power_run_copy.py``) with
``instances.tsv`` cut short, with power_mw raised 3%, with the power check taken out of
``report.json``, and without the activity file.

What was not run
================

* Release 1.2 has an area report only. No sign-off power run was made on its database.
* The workload's activity comes from a simulation without cell delays, so glitch power is left out
  (sign-off's note), and the macro power is the Liberty view's plus the configured estimate, so the
  total and the macros' share are estimates. The standard-cell figures rest on the kit's Liberty.
* The session's register internal power is 0.36% below the run's. The cause was not traced.
* The area classes' total check compares the classes with the database's own count of placed cells,
  and no database was made on which the two differ. The faults above stop earlier checks.
