=================================
Mutant survivors 20, 23 and 106
=================================

The mutant check left the same three survivors in the sign-off runs ``signoff_lanes2``,
``route_lanes2b`` and ``route_lanes2c``. We worked through each in the RTL to find what it changes
and whether a test at the ports or through the registers could see it. None of the three can be seen
there, so no test was added, the testbench is unchanged and all three stay survivors. The reasons
follow, one survivor at a time.

This run is ``signoff run signoff/olivine_cru.toml --only lock,design,bench,coverage,mutants -j 4``
on commit 8e147d1, with ``rtl/`` and ``tb/`` as committed and the mutant draw that the tool fixes.
It repeats the notes of ``route_lanes2c``::

    PASS  mutants      2 of 2 items passed, 237 s
            note: survivor 20 (all): rtl/cru_sram_2048x39.sv:49: '~macro_we' stuck at 1, in the logic of u_pacer.u_flow_table.read_pending
            note: survivor 23 (all): rtl/cru_lane.sv:591: 'sweep_write | port_pacer_read[k]' stuck at 1 in 'sweep_write | port_pacer_read[k] | (port_pacer_write[k] & pacer_wvalid)', in the logic of gen_lane[1].u_lane.bank_ce
            note: control: set aside by rule, without proof, and redrawn: 92. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 106 (control): rtl/cru_lane.sv:236: gen_lane[1].u_lane.candidate_valid stuck at 1

.. list-table::
   :header-rows: 1
   :widths: 10 30 40 20

   * - Survivor
     - Mutation
     - What changes
     - Seen at a port or register
   * - 20
     - flow-table capture enabled after a write as well as after a read
     - the capture register reloads the word it already holds
     - no
   * - 23
     - a bank of lane 1 enabled in every cycle
     - idle cycles become reads at the candidate's row, and the capture register changes after
       the cycle in which its word is used
     - no
   * - 106
     - lane 1 always sees a candidate flow
     - the capture stage is clocked in every cycle, and the grant term that it opens can't be
       met in lane 1
     - no

Survivor 20
===========

The mutant sets ``read_pending`` after every enabled access of the flow table, so the capture
register also loads after a write. The macro model holds its read data on a write and on a disabled
cycle (*Olivine-CRU specification*, section Memories), so what the register loads after a write is
the word of the last read, which the register captured at least one edge earlier. A read right after
the write changes the macro's read data only on the edge of that extra capture, so the capture still
sees the old word. The register therefore never changes value. The only difference is before the
first read after power-on, when the two registers start from unrelated values, and the pacer uses
the flow-table word only after a read of its own. The change is one more clock pulse on the capture
register, which only power analysis would see.

Survivor 23
===========

With the first two terms stuck at 1, ``bank_ce`` of lane 1 is high in every cycle. The argument is
the same for each of the lane's banks (1, 3, 5 and 7 at two lanes). The write enable is unchanged.
The only cycle in which the mutant could let through a write that the RTL blocks is a booked pacer
write without ``pacer_wvalid``, and that never occurs, because both come from the same pop, land in
the same cycle and are cleared by the same core reset. So the bank is written exactly as before, and
every cycle that had no access becomes a read of the candidate cut's row, or of row 0 while the lane
is idle.

Such a read only reloads the bank's capture register. The pacer samples a rate word in the one cycle
in which it is guaranteed stable (*Olivine-CRU specification*, section Bank arbitration and
forwarding), and a cut takes its word in its multiply stage, the first cycle in which the captured
word is visible. An extra read in the following cycle changes the capture register one edge after
that use. The RTL already relies on this for a cut read that loses the lock compare. No unit reads a
rate bank's capture register in any other cycle, and macro contents, records, releases and counters
are all unchanged.

Survivor 106
============

``candidate_valid`` gates the grant and the clock of the capture stage. Stuck at 1 in lane 1, it
changes something only while the lane has no candidate. The candidate flow is then 0 and selects no
bank of lane 1, so the bank-open term is 0 and a grant would need forwarding. Forwarding needs a
pacer booking of flow 0 in its final cycle, or a write-back of flow 0, in lane 1. A booking is taken
only for a flow in the lane's own banks, and a write-back follows a grant of such a flow, so neither
can name flow 0, which lives in bank 0 of lane 0. No false cut is ever granted. The capture
registers now load in every cycle, but the multiply stage takes them only after a grant, as before.
In lane 0 the same mutant can grant a false cut of flow 0 while flow 0 is written back or released.

How we checked
==============

Besides the reasoning above, each mutant was simulated side by side with the unchanged RTL in one
model under the bench's twelve runs, at seeds 1 to 3, with every output compared at every edge of
its clock. None of the three showed a difference at any output. In the survivor 23 model, a booked
pacer write without ``pacer_wvalid`` never occurred, and every rate word that the pacer or lane 1
used had been read exactly two cycles before. As a control, the same comparison with
``candidate_valid`` stuck at 1 in lane 0 differed in the storm, collision and calendar runs. This
model was a one-off in a scratch build folder and is not part of the repository.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_lanes2c``
     - This run
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - line coverage
     - pass
     - 98.7% (945 of 957)
   * - branch coverage
     - pass
     - 95.5% (465 of 487)
   * - mutants caught, all modules
     - survivors 20 and 23
     - 28 of 30, survivors 20 and 23
   * - mutants caught, control logic
     - survivor 106
     - 19 of 20, survivor 106, one set aside and redrawn
   * - latency, release interval
     - 11, 4
     - 11, 4

Only the lock, design, bench, coverage and mutant checks were run. Gate simulation and the layout
checks were not, since nothing under ``rtl/`` or ``tb/`` changed.

In the sign-off runs ``route_lanes2d`` and ``release_1_0`` the mutant check set mutant 20 aside by its
own rule (``all: set aside by rule, without proof, and redrawn: 20``, a change of only a RAM's idle
pins or unused reads, which agrees with the reasoning above) and caught the mutant drawn in its place.
Those runs report 29 of 30 and 19 of 20, with survivors 23 and 106 as above.
