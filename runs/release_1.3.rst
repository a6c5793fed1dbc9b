Release 1.3: the full-layer respin
==================================

Release 1.3 is commit 9f6a699. It is a full-layer respin of both levels: the threshold rule of release 1.2
is in the sources (``dout_over_threshold`` at ``dout_errors`` at least the threshold in force), both levels
hold spare cells for metal-only changes (320 in each engine, 176 at the top, prefix ``spare_``), the top's
side margins have M5 strap pairs of their own clear of the pins, the top's own chains run out and back from
their corner ports, and the spine's logic lane has one more M5 pair 1.4 um short of its row ends. The
records of that work are ``runs/spares_trial.rst``, ``runs/top_route_scan.rst``, ``runs/respin_engine.rst``
and ``runs/respin_top.rst``.

The release run built it from a fresh clone of 9f6a699, with ``build/`` empty (a link to an empty folder
under ``/var/cache``), by one command at the pinned 8 threads::

    SIGNOFF_CORES=8 make signoff

It ran without ``SIGNOFF_RECORD``, so each level's record check compared the rebuild with
``runs/signoff.csv`` as the working build of a0929dd wrote it (run rebuild_a0929dd). The commits between
a0929dd and 9f6a699 change the run records, the plan's text, the README and ``flow/handoff/check.sh``'s
printing of a manifest's tree state. Its run name is rebuild_9f6a699.

The run started at 09:32 and ended at 12:23, after about 10,240 s (2 h 51 min), with
``signoff: every step passed``. Both levels are signed off::

    SIGNOFF PASS pcse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pcse_top: 31 passed; not applicable: frozen, antenna, faults

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - engine-flow (``make engine-views``, 8 threads)
     - passed
     - 3,104
   * - engine-signoff (beside top-flow, 6 jobs)
     - passed: SIGNOFF PASS, record 16 of 16 against rebuild_a0929dd, fault check passed
     - 609
   * - top-flow (``make top-final``, 8 threads)
     - passed; the detailed router went from 9,779 violations to 0 in 7 iterations
     - 3,825
   * - top-signoff (8 jobs)
     - passed: SIGNOFF PASS, record 18 of 18 against rebuild_a0929dd
     - 1,299
   * - four-state, targets
     - passed
     - 40, 19
   * - scan-sim
     - passed: ``SCAN PASS 10 chains`` (engine) and ``SCAN PASS 48 chains`` (block)
     - 564
   * - flat-timing
     - passed in every mode at both corners
     - 499
   * - clock-tree
     - passed in every mode at both corners
     - 445
   * - shift-ir
     - passed: engine 0.181% (``VSS``), top 1.757% (group 0, ``VDD``)
     - 180
   * - handoff, handoff-check
     - passed; both manifests name run rebuild_9f6a699 and commit 9f6a699 with a clean tree
     - 173, 84
   * - ir-maps, pictures
     - passed; the layout pictures came out equal to the committed ones, and the IR pictures and table
       differ from rebuild_a0929dd's only in the run name
     - 3, 4

The layouts equal those of the working build of a0929dd (rebuild_a0929dd). The engine's ``6_final.def``,
``6_final.v`` and ``6_final.sdc`` are byte-equal, and so are its LEF and its three Liberty views; its
``6_final.odb`` differs (access point records in another order, as in releases 1.1 and 1.2), and its SPEF
only in the date. The top's ``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.sdc`` are
byte-equal, and its SPEF differs only in the date. Every figure below is therefore also
rebuild_a0929dd's.

The release bars
----------------

``signoff run --release`` ran on both levels of the release build afterwards, each into a folder of its
own outside the build (engine at 4 jobs, top at 6), beside ``make scan-slew`` on the same build. Both
passed; the verdict lines are in section "Release bars" below.

Before and after
----------------

Release 1.2's figures come from its own release run (eco_threshold_31fa25e), and release 1.3's from
rebuild_9f6a699. Slack is the worst over every mode at both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - engine, release 1.2
     - engine, release 1.3
     - top, release 1.2
     - top, release 1.3
   * - sign-off
     - PASS, 31 passed (ECO configuration)
     - PASS, 30 passed
     - PASS, 32 passed (ECO configuration)
     - PASS, 31 passed
   * - setup slack (ps)
     - +16.8
     - +45.1
     - +47.3
     - +44.8
   * - hold slack (ps)
     - +11.2
     - +9.8
     - +11.3
     - +9.8
   * - placed cells
     - 34,627
     - 34,662 (320 spares)
     - 21,907
     - 22,439 (176 spares)
   * - cell area (um2)
     - 5,162.6
     - 5,183.6
     - 3,187.6
     - 3,230.1
   * - utilization
     - 45.9%
     - 46.1%
     - 
     - 
   * - wire length (um)
     - 200,709
     - 199,075
     - 355,002
     - 345,688
   * - vias
     - 322,380
     - 322,955
     - 
     - 266,966
   * - port register skew (ps)
     - 36.6
     - 26.0
     - 21.3
     - 20.9
   * - power, workload at TT (mW)
     - 27.196
     - 27.077
     - 120.694
     - 120.073
   * - functional drop, VDD and VSS
     - 0.255%, 0.257%
     - 0.218%, 0.218%
     - 1.233%, 1.312%
     - 1.268%, 1.379%
   * - worst slew pin (ns, limit 0.320)
     - 
     - 
     - 0.277
     - 0.307

The release 1.2 record gives no via count for the top, whose layout it left as release 1.1 had it.

The project's checks, against release 1.2's:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.2
   * - flat timing, every mode at both corners
     - setup +34.6 ps, hold +9.8 ps
     - setup +47.6 ps, hold +11.2 ps
   * - clock tree, ``func`` at the slow corner
     - 513.6 ps insertion, 61.7 ps skew
     - 516.5 ps, 67.6 ps
   * - clock tree, ``func`` at the fast corner
     - 360.0 ps, 63.6 ps
     - 
   * - shift IR, worst
     - engine 0.181%, top 1.757% (group 0, ``VDD``); group 0 ``VSS`` 1.471%
     - engine 0.196%, top 1.871% (group 0, ``VSS``)
   * - targets
     - pass: 48 chains of 443 to 473 flops, 1.7% SLVT over the block, engine utilization 46.1%, spares
       as planned (engine: core 192, merge 96, sbuf 32; top: core 80, intake 32, dispatch 32, egress 32)
     - pass: 1.6% SLVT, utilization 45.9%, no spares
   * - scan shift simulation
     - pass, 10 and 48 chains, the spare flops left off the chains
     - pass
   * - top detailed route
     - 0 violations after 7 iterations
     - release 1.1: 27 iterations, with a plateau of 59 to 175 violations
   * - worst slew on the top's own chains (``make scan-slew``)
     - 222.2 ps at ``wire6573/A``, 30.6% under the 320 ps limit
     - release 1.1: 277.2 ps, 13.4% under

Insertion and skew in every mode, slow corner then fast (clock tree script):

.. list-table::
   :header-rows: 1

   * - mode and clock
     - slow: insertion, skew (ps)
     - fast: insertion, skew (ps)
   * - ``func``, ``clk``
     - 513.6, 61.7
     - 360.0, 63.6
   * - ``shift``, ``scan_clk0`` to ``scan_clk3``
     - 497.5 to 506.6, 44.9 to 56.6
     - 346.5 to 354.8, 38.3 to 59.4
   * - ``capture``, ``scan_clk0``
     - 510.3, 62.1
     - 357.9, 63.6

Flat setup (+34.6 ps, at the ``loc_data`` inputs) is 10.2 ps below the top's own sign-off figure
(+44.8 ps). Flat timing reads both levels' netlists and parasitics, where the top's sign-off reads the
engines' timing views. The difference was not analysed. Engine hold is 1.4 ps lower than release 1.2's, and the top's worst slew pin (0.307 ns, at
``u_intake.coefficient_tail[93]/D``) is 4% under the limit, which the top's ECO stage reports and does not
repair.

Hand-off
--------

The run's ``handoff`` step wrote the views of both levels before the picture steps, and ``handoff-check``
held each manifest to run rebuild_9f6a699 and to the final results that the views were made from. Both
manifests name commit 9f6a699 with a clean tree. Worst slack in ps from ``handoff-check``:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - engine ``func``
     - +45.12
     - +31.94
     - +195.57
     - +9.85
   * - engine ``shift``, ``capture``
     - +4136.12
     - +31.94
     - +4286.57
     - +9.85
   * - top ``func``
     - +44.85
     - +37.69
     - +166.25
     - +9.81
   * - top ``shift``
     - +506.30
     - +37.69
     - +761.53
     - +9.81
   * - top ``capture``
     - +2876.20
     - +37.69
     - +3360.19
     - +9.81

The netlists with supply pins give the same slack. ``runs/handoff.rst`` describes the views, and
``runs/ir_maps.rst`` gives the IR maps of both modes with the source of each SRAM power figure.

Checks outside the run
----------------------

Beside the engine's flow, two checks ran from a second fresh clone of 9f6a699:

- ``tests/run_positions.sh``: 8 passed, 0 failed (``positions`` and ``workload`` at P = 6, 7, 9 and 10;
  3088.5, 3602.0, 4631.1 and 5143.9 MB/s). It does not run P = 8.
- ``make formal``: 5 passed, 0 failed; the proof of the 1,989 assertions passed in 1,295 s and its base case
  in 28.6 s (``runs/formal_guards.rst``).

Release bars
------------

``signoff run --release`` passed on both levels of the release build (engine 14:22 to 14:36, top 14:22 to
14:49)::

    SIGNOFF PASS pcse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pcse_top: 31 passed; not applicable: frozen, antenna, faults

At a release, coverage and mutants count the design's own bench alone. The engine keeps 100% of lines and
98.7% of branches, and catches 29 of 30 mutants (at least 85%) and 18 of 20 control mutants (at least 70%).
Its survivors there are mutants 0, 90 and 93, which the engine's own testbench (an extra bench, not counted
at a release) catches, as ``runs/mutants.rst`` gives them. The top keeps 99.7% of lines and of branches and
catches 30 of 30 and 20 of 20.

``make scan-slew`` on the release build gave::

    scan_slew: 6259 nets, 10579 pins on the top's chains
    scan_slew: worst 222.2 ps at wire6573/A on net scan_out_buffered_41, 30.6% under the 320 ps limit

What failed or went unchecked
-----------------------------

No step failed. These are not covered by the run:

- The scan shift simulation runs without delays, so the staggered groups' timing rests on shift-mode
  timing at both corners (sign-off and flat timing) and on the clock tree script.
- The DRC of sign-off ran on a sample of windows at each level.
- The engine's mutants are judged on the design's own bench at a release: 29 of 30 and 18 of 20, with
  mutants 0, 90 and 93 caught only by the engine's own bench (``runs/mutants.rst``).
- The guards' proof covers one reset from power-up in functional mode, with each engine reduced to its
  staging register, and rests on Yices alone.
- The spares were counted and held to the plan; no metal-only change has been made with them.
- The density trial and the code coverage record's runs at P = 8 were not repeated on this RTL.
