============================================
Planted faults for the project's own scripts
============================================

Sign-off cannot see what the project's own scripts check, so each script gets a fault of its own in
``signoff/olivine_cru.faults.toml``. For every entry, sign-off copies the project and its build, runs
the script once on a clean copy, where it must pass, and once on a copy damaged by the fault script
under ``tests/faults/``, where it must fail and print the text given in ``says``. The damage is in the
copy only: an edited copy of the final netlist, a macro moved in the copied final database, or an
edited committed power file.

Run
===

``signoff run`` with ``--only faults -D flow=build/flow -j 4``, on a copy of
``signoff/olivine_cru.toml`` that adds ``signoff/olivine_cru.faults.toml`` to its includes, and on the
full rebuild of the working tree based on commit 8e147d1. The result was ``PASS faults 5 of 5
items passed, 116 s``, and the whole run took 117 s.

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage in the copy
     - Clean copy
     - Damaged copy
   * - ``shift_open_hop``
     - the SI pin of the middle flop of chain 7 tied low in ``final.v``
     - 16 of 16 chains pass
     - 15 of 16 chains pass, chain 7 misses from cycle 454
   * - ``xprop_open_valid``
     - the D pin of the release port's valid flop left open in ``final.v``
     - ``XPROP PASS``
     - ``release_valid x`` from 20.4 ns, as the core reset releases
   * - ``mbist_no_compare``
     - the D pin of the BIST fail flop of rate bank 3 (macro 5) tied low in ``final.v``
     - status 0x00003 clean and 0x28101 with the stuck bit
     - status 0x00003 with the stuck bit, ``MBIST SIM FAIL: stuck``
   * - ``targets_moved_bank``
     - the southmost east-column rate bank moved 5 um east in ``final.odb``
     - 26 of 26 targets
     - ``macros/columns`` and ``macros/keepout`` fail
   * - ``power_feed_point``
     - the first VDD feed point moved 2 um east in the committed power file
     - equal to the feed points of the build
     - differs at line 6

Lines from the damaged copies::

    FAIL chain7 scan_in[7] -> scan_out[7]: 452 flops, 478 of 928 cycles match, first miss at cycle 454 (0 for 1)
    shift_sim: 15 of 16 chains pass, 1380 cycles at 10 ns, compile 4 s, simulation 52 s, total 57 s
    FAIL at 20.368 ns: quench_ready 0 enqueue_ready 0 release_valid x rate_update_valid 0
    MBIST_STATUS 00003: done 1 pass 1 aborted 0 fail_mask 000000000000 first_fail 0 running 0
    MBIST SIM FAIL: stuck
    FAIL macros/columns: not aligned: east banks; column x index 15.6, west banks 58.8, east banks 106.3, flow table 123.1, calendar 166.8 um
    power_sources: signoff/olivine_cru.power.toml differs from the feed points of this build at line 6, which reads
      '["M9", 33.848, 17.000],' where this build writes '["M9", 31.848, 17.000],': copy build/flow/power.toml

Changes to the scripts
======================

The scripts were changed only so that a copy of the build can run them and so that the failure
names its cause. None of their checks changed.

* ``flow/netsim.mk`` has a target ``shift-sim-netlist`` that runs the shift simulation on
  ``final.v`` with no rule behind it. ``make shift-sim`` goes through ``final.odb``, whose rule
  reaches back through every stage, and a copy without the stage files would start a rebuild. The
  netlist is written from ``final.odb`` with only fill and tap cells left out, so both give the same
  chains.
* ``scripts/mbist_sim.sh`` names the failing run in its verdict (``MBIST SIM FAIL: stuck``), so a
  stuck bit that is not caught can be told from a clean run that fails.
* ``scripts/power_sources.tcl`` compares its output with the file named by ``POWER_COMMITTED``
  when that is set, and reports the first line that differs. ``make power-sources`` still compares
  with ``cmp``.

Not covered
===========

Every fault ran within the sign-off run, so none is left to a separate record. The four-state and
MBIST faults reach the simulations through a netlist edit, not through the RTL, and the shift fault
reads ``final.v`` where ``make signoff`` writes its netlist from ``final.odb``. The MBIST simulation
runs its clean and stuck benches at the same time, so the check can briefly use more processes than
its job count.
