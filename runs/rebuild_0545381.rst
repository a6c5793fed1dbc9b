Rebuild of both levels at 0545381
==================================

This run (rebuild_0545381) rebuilt both levels from synthesis at commit 0545381, in an empty build folder,
with the steps and thread counts that ``make signoff`` uses: ``make engine-views`` at 8 threads, the
engine's ``signoff run`` with 6 jobs beside ``make top-final`` at 8 threads, and then the top's
``signoff run`` with 8 jobs, all on 15 cores of a 2.0 GHz Xeon. After them, ``make handoff`` and ``make
handoff-check`` ran on the final layouts. The run decides whether the engine's port budgets hold on a
layout built from the committed files alone.

Port budgets' reference register
--------------------------------

Sign-off counts every port budget from the mean clock arrival at the engine's registers. At commit e2517eb
the engine's four constraint files counted their budgets from one named register
(``g_column[1].u_column/group_sum_q[26]``), chosen on the second pass's final layout. A ``make signoff`` of
that commit from a clean checkout built a new tree, on which the register stood 2.079 ps from the mean, and
sign-off's sdc check failed in all three modes::

    pcse_engine:sdc:input_delay/func: din_data[0], din_data[100], din_data[101] and 269 more: [0.002079, 0.4521] ns against the mean clock arrival at FF (min at most 0, max at least 0.45)
    pcse_engine:sdc:output_delay/func: din_free, din_ready, dout_data[0] and 165 more: [-0.002079, 0.4479] ns against the mean clock arrival at FF (min at most 0, max at least 0.45)

The budgets are exact at the mean and leave no room, so any named register that is not the mean's own
fails. Commit e97b9b4 lets each session take the register that ``at_mean_arrival`` picks, nearest the mean
at every corner loaded. Sessions that write views or hand-off constraints load one corner and stop on an
offset beyond 0.5 ps. The hand-off check holds each resolved constraint file to one register and each
printed offset to 0.5 ps, and was seen to fail on files with two registers, with an offset of -2.079 ps,
with an unparsed ``port budgets:`` line and with no reference.

The registers picked in this run, from the sessions' own lines:

.. list-table::
   :header-rows: 1

   * - session
     - corners loaded
     - register
     - offset from the mean
   * - tree stage, before and after the post-tree repair
     - slow and fast
     - ``g_slice[3].u_slice/stage1[3]``
     - -0.080 and -0.270 ps of 237.5 ps (slow), +0.428 and +0.320 ps of 159.8 ps (fast)
   * - ECO stage
     - slow and fast
     - ``u_stage/lambda_bits[178]``
     - -0.201 ps of 144.8 ps (slow), +0.695 ps of 94.2 ps (fast), printed and not judged
   * - view, slow
     - slow
     - ``g_column[5].u_column/group_sum_q[39]``
     - -0.001 ps of 189.8 ps
   * - view, typical
     - typical
     - ``g_slice[35].u_slice/stage1[4]``
     - -0.002 ps of 153.8 ps
   * - view, fast
     - fast
     - ``g_slice[5].u_slice/stage0[5]``
     - +0.001 ps of 135.6 ps

The hand-off sessions, one corner each, picked ``u_merge/rmw2_data[54]`` (+0.000 ps of 222.6 ps) at the
slow corner and ``g_slice[6].u_slice/head[0]`` (+0.002 ps of 148.6 ps) at the fast one, and the hand-off
check passed, with each of the six engine constraint files counting its 884 budgets from one register::

    ok   build/handoff/pcse_engine/pcse_engine_func_slow.sdc: 884 from u_merge/rmw2_data[54]$_DFFE_PP_/CLK
    check_reference: PASS
    handoff-check: PASS

With two corners loaded, one register cannot sit at both means, and the ECO stage's pick stood 0.695 ps
off at the fast corner. That is why only sessions of one corner are judged. The ECO session's means (144.8
and 94.2 ps) lie well below those of the tree stage and of the views. That difference was not looked into.

Engine
------

``make engine-views`` took 6,948 s. The ECO stage found nothing to repair (worst setup 28.6 ps, hold 7.8 ps,
no buffer added). The engine's sign-off took 1,396 s and passed every check but the record, which holds
release 1.3's figures::

    PASS  clocks       15 of 15 items passed, 951 s
    PASS  sdc          29 of 29 items passed, 952 s
    OPEN  record       5 of 16 items passed, 0 s
    SIGNOFF OPEN pcse_engine (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, goals

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild_0545381
     - second pass (full_rate_pass2)
   * - sdc, input and output budgets
     - pass in every mode at three corners
     - pass, on a register named for that layout
   * - setup and hold, every mode and corner
     - +20.0 ps (``dout_ready`` to ``u_sbuf/u_dout_slice/out_data[89]``) and +10.2 ps
     - +14.8 ps and +9.8 ps
   * - setup in ``capture`` at the slow corner
     - +715.4 ps, from ``scan_en``
     - +703.2 ps
   * - port register skew, slow corner
     - 30.8 ps (``u_sbuf/port_buffer[2]``) against 45.5 ps
     - 33.5 ps
   * - functional drop, ``VDD`` and ``VSS``
     - 0.222% and 0.218%
     - 0.224% and 0.216%
   * - worst slew, slow corner
     - 272.8 ps against 320 ps
     - not in its record
   * - cells at synthesis, wire length
     - 34,083, 232,910 um
     - 34,083
   * - power at the workload, TT
     - 30.23 mW
     - not in its record

Top
---

``make top-final`` took 11,938 s on the engine's new views. The global route had no overflow, and its
repair left the worst slew at 248.1 ps. Detailed routing ran 64 iterations and ended with one violation,
which the ECO stage (in report mode, with no slew or hold miss at 38.8 ps setup and 5.1 ps hold) passed
through. It is an M6 short at the right edge of ``u_engine2``'s abstract, at (167.86 to 167.94, 112.13 to
112.16) um, against net ``net6824``, which runs from the hold buffer ``hold6833`` above the engine to
``u_engine2/scan_in[3]``. The second pass had routed the top to no violation in 7 iterations. The cause
was not looked into in this run, and the short stands as a miss. The top's sign-off took 2,901 s and
failed on routing alone::

    fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_engine2 and net6824 at 167.900 112.144 um
    SIGNOFF FAIL pcse_top (not signed off): 28 passed; failed: routing; open: levels, record; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild_0545381
     - second pass (full_rate_pass2)
   * - routing
     - one M6 short at ``u_engine2/scan_in[3]`` (fails)
     - clean
   * - setup and hold, every mode and corner
     - +39.9 ps and +7.3 ps
     - +19.2 ps and +8.2 ps
   * - setup in ``capture`` at the slow corner
     - +1,099.8 ps, from ``scan_en``
     - +1,022.7 ps
   * - port register skew, slow corner
     - 15.3 ps against 45.5 ps
     - not in its record
   * - functional drop, ``VDD`` and ``VSS``
     - 1.216% and 1.318%
     - 1.303% and 1.390%
   * - worst slew, slow corner
     - 302.5 ps at ``wire5562/A`` against 320 ps
     - 312.5 ps
   * - cells at synthesis, wire length
     - 15,513, 360,890 um
     - 15,513
   * - power at the workload, TT
     - 133.51 mW
     - not in its record

Not run
-------

The steps of ``make signoff`` after the top's sign-off were not run: the four-state simulation, the target
checks, the scan shift simulation, flat timing, the clock tree check, the shift IR map, the IR map pictures
and the layout pictures. Flat timing's ``capture`` sessions did not finish in the second pass either.
