Release 2.0 sources at 8 positions
==================================

These runs check the release 2.0 sources on the working tree of main: ``POSITIONS`` = 8 in ``pcse_pkg``,
release 1.4's flag rule in ``pcse_merge`` (``dout_over_threshold`` is set for an uncorrectable sector at
any count), the model and the interface specification to match, and 11 scan chains an engine. The
testbench is the locked one. No layout of these sources was judged.

The package changed from 10 to 11 scan chains while the first bench runs were going. Every result below
was made again after that change, and the RTL, testbench, model and sign-off files were checked unchanged
by checksum after the last run.

Testbench
---------

These commands were run from the top of the repository:

::

   signoff run signoff/pcse_top.toml -j 6 --only lock,design,bench
   signoff run signoff/pcse_engine.toml -j 6 --only lock,design,bench

Both gave SIGNOFF PARTIAL, which is the verdict of a run with ``--only``, and every item passed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - verdict
     - notes
   * - ``lock`` (both levels)
     - pass, 3 of 3
     - no locked file missing or changed
   * - ``design`` (both levels)
     - pass, 14 of 14
     - 12 runs in the top's bench list, 3 in the engine's
   * - ``workload``
     - BENCH PASS
     - 84 sectors checked, ``FIGURE throughput_mbps 4118.9``, ``FIGURE positions 8``
   * - ``basic``, ``positions``, ``malformed``, ``config``, ``pending``, ``alias``, ``uncorrectable``
     - BENCH PASS
     - 72, 26, 42, 111, 150, 104 and 50 sectors checked
   * - ``backpressure``, seeds 1 and 2
     - BENCH PASS
     - 96 sectors checked in each
   * - ``reset``, seeds 1 and 2
     - BENCH PASS
     - 33 sectors checked in each
   * - ``threshold_equal``, ``relocate`` (engine configuration)
     - BENCH PASS
     - 10 and 14 sectors checked
   * - ``dut``, ``clock/clk``, ``reset`` (both levels)
     - pass
     - 0.909 ns applied

The workload run measures 48 sectors from the end of sector 20 to the end of sector 68, in 13,128 cycles
(three periods of 4,376). That is 4,118.9 MB/s against the goal of at least 4,096 MB/s, a margin of 0.56%,
and 514.9 MB/s a position against 512.5. It equals the ideal of 4 x 1024 B / (1094 x 0.909 ns). Both
configurations report the same figure from the same run.

::

   [26937] workload window: end of sector 20 to end of sector 68, 13128 cycles (4376 per period, ideal 4376)
   FIGURE throughput_mbps 4118.9
   FIGURE positions 8

The reference model's tests (``python3 -m unittest discover -s model``) ran 30 tests, and all passed.

Positions
---------

``tests/run_positions.sh`` now runs the ``positions`` and ``workload`` runs at every P from 6 to 10, and it
fails before any build when the committed value lies outside that range. On a scratch copy of the
repository with ``POSITIONS`` = 11 it stopped as required, with exit status 1:

::

   FAIL  committed P = 11 is outside 6 to 10
   0 passed, 1 failed

On main it passed all ten runs in 3 minutes 27 seconds (``10 passed, 0 failed``). Each figure equals the
ideal for its number of visits.

.. list-table::
   :header-rows: 1

   * - P
     - visits
     - ``positions`` run
     - ``workload`` run
     - throughput (MB/s)
     - per position (MB/s)
   * - 6
     - 1459
     - pass, 26 sectors
     - pass
     - 3,088.5
     - 514.7
   * - 7
     - 1251
     - pass, 26 sectors
     - pass
     - 3,602.0
     - 514.6
   * - 8
     - 1094
     - pass, 26 sectors
     - pass
     - 4,118.9
     - 514.9
   * - 9
     - 973
     - pass, 26 sectors
     - pass
     - 4,631.1
     - 514.6
   * - 10
     - 876
     - pass, 26 sectors
     - pass
     - 5,143.9
     - 514.4

Formal checks
-------------

``make formal`` passed with 5 passed and 0 failed in 1,800 s. Every one of the 1,989 assertions passed the
induction step, the base case passed, and both mutants were caught. The record "Formal checks of the sequence
guards", section Release 2.0 sources, gives the lines.

Sizes
-----

The engine synthesizes to 34,017 cells and 7,732.2 um2, and the top to 14,882 cells with 2,073.5 um2 of
standard cells. The record "Engine size and the choice of P", section The full-rate block, gives the runs
and the comparison with release 1.3.

Not run
-------

Coverage, mutants, gate-level simulation, equivalence and every layout check were not run on these
sources. The bench check of the top's configuration does not run its extra benches, so
``threshold_equal`` and ``relocate`` ran only in the engine's configuration. The four-state reset
simulation and the scan shift simulation were not run. The specification does not yet give a planned size
for the full-rate block, so there was no planned figure to correct to the measured synthesis.
