=====================================
Mutant survivors and activity checks
=====================================

The testbench checks the SRAM activity of the block as well as its ports and data, because the
macros draw most of its power (57.70 of 65.53 mW in the storm workload of run ``release_1_0``). Each
macro model in ``tb/models`` samples its own chip enable, write enable and address on the falling
clock edge and publishes them in the package ``macro_activity`` (``tb/models/macro_activity.svh``). The bench reads the package in every cycle and
judges each access against the access rules of the specification. The macro instances keep their
names and pins in every netlist, so the same checks run on the RTL, in the mutant builds and in gate
simulation of the synthesized and the final netlist. The bench itself names nothing inside the
design, as the sign-off design check requires (item ``bench/inside``).

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Check
     - Rule
     - *Olivine-CRU specification*
   * - Rate-bank pairing
     - Every enabled cycle of a rate bank is a pacer read in T + 3 with its write of the same row in
       T + 10, or a cut read in c with its write-back in c + 3. A forwarded cut writes three cycles
       after the holder's write to the same row. A read that no write follows is accepted only while
       the bench holds an open cut of that very flow, because a refused cut may already have read
       its row.
     - Bank arbitration and forwarding, Cuts
   * - Window schedule
     - The flow table and the calendar read only in phases 0 and 1 of a window and write only in
       phases 2 and 3. Phase 0 of the first window is the cycle after the sweep's last flow-table
       write.
     - Pacer (Window schedule), Memories (Initialization sweep)

Both checks are judged while the ports are open and no core reset or MBIST run is in progress, which
leaves out the sweep and BIST, the other two users of the banks. A rate-bank access is judged seven
cycles late, once its later partner can be seen. Each run prints its counts, for example the storm
workload on RTL and on both netlists::

    activity: 64592 rate-bank accesses judged, 838 of them reads of refused cuts, and 48557 flow-table and calendar accesses

The twelve RTL runs take 3.3 s together, as before, and the runs on the final netlist of
``build/flow_x`` take 22.9 s from one start, under the 40 s that the sign-off allows.

Mutant check
============

Both runs are ``signoff run signoff/olivine_cru.toml`` with ``-j 4`` on commit af8dfc9, whose
``rtl/`` is the frozen RTL. The run before is ``--only design,bench,mutants --out build/so_before``
in a ``git archive`` export of that commit in ``build/h_bench/before``, with the committed
testbench. The run after is ``--only lock,design,bench,mutants --out build/h_bench/so_mut`` in the
working tree with the testbench changes of this record. The tool draws the same mutants in both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - mutants caught, all modules
     - 29 of 30, survivor 23, mutant 20 set aside
     - 29 of 30, survivor 20
   * - mutants caught, control logic
     - 19 of 20, survivor 106, mutant 92 set aside
     - 19 of 20, survivor 106, mutant 92 set aside
   * - mutant 23
     - survived
     - caught by ``test=latency``
   * - design, bench
     - pass, 12 of 12 runs
     - pass, 12 of 12 runs, ``bench/inside`` 0 places
   * - coverage (``--only coverage``, ``build/h_bench/so_cov``)
     - 98.7% of lines, 95.5% of branches (run ``release_1_0``)
     - 98.7% (945 of 957), 95.5% (465 of 487)
   * - gate simulation (``--only gatesim -D flow=build/flow_x``, ``build/h_bench/so_gates``)
     - not run
     - 24 of 24 items, both netlists, three random starts and all ones

Mutant 23 enables the rate banks of lane 1 in every cycle without an access. Its command file
``mutants/runs/23.log.cmd`` of the run after repeats the latency run, which now fails at the first
judged cycle::

    ERROR cycle 2140: rate bank 1 reads row 0 (flow 1) in cycle 2133, and no cut or pacer access pairs with it
    2164 cycles, 0 notifications, 0 rate updates, 0 enqueues, 0 releases
    BENCH FAIL (25 errors)

Survivors 20 and 106
====================

Both survivors add clock pulses behind a clock gate and nothing else. Mutant 20 opens the capture
gate of the flow table in the cycle after every write (2,048 times in the sweep, then once for each
relink, enqueue and splice write), and the capture register reloads the read data that the macro
model holds through a write. Mutant 106 opens the capture-stage gate of lane 1 in every cycle, and
the capture registers load the empty candidate, which the multiply stage takes only after a grant.
In both, every macro pin, port and register value stays as it was, so the only place the activity
shows is the enable of a ``cru_clock_gate`` cell inside the design.

The bench can't probe a clock-gate cell under the sign-off rules. We tried a version that bound
probes into the four macro models and into ``ICGx1_ASAP7_75t_R``. It required every capture register
to load exactly in the cycle after a read of its macro, and each lane's capture, multiply, write-back
and record gates to open only while the lane had a cut open. In a scratch build it failed all twelve
runs under each of the mutants 20, 23 and 106, and the mutant check on commit af8dfc9 gave 30 of 30
and 20 of 20 (``build/h_bench/so_mut_bind``). The design check failed it, though::

    FAIL  design       13 of 14 items passed, 22 s
            fail bench/inside: 5 places where the bench reaches inside the design: tb/olivine_cru_activity.svh:77 bind fakeram_256x128, ...

The gate netlists are also flattened into unnamed nets before gate simulation, so a clock-gate probe
would have nothing to bind to there. That version was not kept, and 20 and 106 stay survivors.

Mutant 20 set aside or counted
------------------------------

The tool sets a survivor aside when a proof shows that it changes only a RAM's idle pins or unused
reads. For mutant 20 this is a PDR run under a CPU limit of 15 s (``mutants/proofs/spread20.log``).
In the run before it ended ``Property proved.  Time =    13.36 sec``, so 20 was set aside and
mutant 30 was drawn in its place and caught (29 of 30). In the run after, on a busy machine (load
average 15 on 15 cores), the proof ran out of time and left an empty log, so 20 counted as a
survivor, also 29 of 30. The clean ``make signoff`` of an earlier commit on another machine counted
20 as a survivor beside 23 (28 of 30), where this machine's sign-off runs set it aside (29 of 30).
A proof that needs 13.4 s of a 15 s limit is the likely cause, although we did not read that
machine's logs. Our run gives 29 of 30 with 20 counted. With 23 caught, the check gives 30 of 30
whenever 20 is set aside, and both results clear the bar of 26 of 30.

Checks seen to fail
===================

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Bad input
     - Result
   * - Rate-bank pairing
     - mutant 23, through its own command file above, and in a scratch build of the mutant netlist
     - the latency run of the command file fails, and in the scratch build all twelve runs fail
   * - Window schedule
     - a copy of ``rtl/cru_pacer.sv`` in ``build/h_bench/rtl_fault`` (not in the repository) that
       also enables the calendar for a read in phase 3 of every window
     - all twelve runs fail with ``calendar reads address 1 in phase 3 of its window, cycle 2129``,
       where the committed testbench passes all twelve

The macro models are also read by other checks and by the project's own scripts, so these were run
again on the final netlist of ``build/flow_x``. ``signoff run signoff/olivine_cru.toml --only
equiv,rtl,macros,power,faults -j 4 -D flow=build/flow_x`` passed all five (power 65.528 mW), and
``scripts/mbist_sim.sh`` (``MBIST SIM PASS``) and ``scripts/xprop_sim.sh`` (``XPROP PASS``) pass in
Icarus. The layout, timing and crossing checks were not run, and neither was a full sign-off run,
because nothing outside ``tb/`` changed.

Release 1.2
===========

The sign-off run of the ECO's configuration draws its mutants from the patched copy of the RTL in
``build/eco/src``. In run ``eco_signoff`` it caught 29 of 30 and 19 of 20 in control logic, with the
same two survivors, 20 and 106, and 92 drawn mutants set aside by the check's rule. None of the 50
mutants fell in the EVENTS logic, so four faults were planted in it by hand in scratch copies (set
and clear priority swapped, no core reset, a clear on any write to EVENTS, a clear by the fabric
reset), and the ``chains`` run of the patched testbench failed on each. Those copies are not kept.
