Exit criteria
=============

The four exit criteria of the block stand as follows on the release 1.1 build: one ``make signoff`` of
commit 3b108b1 from a fresh clone with ``build/`` empty, at 8 threads (run rebuild_3b108b1,
``runs/release_1.1.rst``). Its record checks compared both levels with ``runs/signoff.csv`` of e082fed and
passed. No sign-off item is pending.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Criterion
     - State
     - Evidence
   * - 1. Both levels pass sign-off in ``func``, ``shift`` and ``capture``, with hold met at both corners
     - met
     - ``SIGNOFF PASS pcse_engine: 29 passed`` and ``SIGNOFF PASS pcse_top: 31 passed`` in the one run,
       with engine setup +17.2 ps and hold +11.2 ps, top setup +47.3 ps and hold +11.3 ps, and no pin over
       the slew limit in every mode at both corners. Flat timing passes (+49.7 ps, +11.2 ps), and so does
       the clock tree script in every mode at both corners (516.3 ps and 67.4 ps in ``func`` at the slow
       corner). ``signoff run --release`` passes on both levels.
   * - 2. The IR maps show the functional and shift loads within 3% with the stagger in place
     - met
     - Every map is within its share, 0.4% in an engine and 2.0% at the top: engine 0.257% functional and
       0.196% in shift, top 1.312% functional and 1.871% in shift (group 0, ``VSS``) (``runs/ir_maps.rst``,
       drawn by the release run).
   * - 3. A scan shift simulation with the staggered clocks passes through every chain on the final netlist
     - met
     - The release run's ``scan-sim`` step: the engine's 10 chains and the block's 48 chains (443 to 473
       flops) pass through shift, capture and back. The simulation runs without delays, so it checks the
       stitching, the stagger order and the protocol. The staggered groups' timing rests on shift-mode
       timing at both corners (sign-off and flat timing) and on the clock tree script, not on the
       simulation.
   * - 4. The views are delivered, and one clean rebuild meets all of the above
     - met
     - The release run is that clean rebuild, and every one of its steps passed. ``make handoff`` and
       ``make handoff-check`` on its results wrote and loaded every view, with manifests that name commit
       3b108b1 and a clean tree (``runs/handoff.rst``).

Release 1.2 meets the same four criteria on its own run, one ``make signoff-eco`` of commit 31fa25e from a
fresh clone (run eco_threshold_31fa25e, ``runs/release_1.2.rst``). Both ECO configurations gave SIGNOFF PASS
with their [frozen] checks and goals, flat timing passed (+47.6 ps, +11.2 ps), the clock tree passed in
every mode at both corners (516.5 ps and 67.6 ps in ``func`` at the slow corner), the scan shift simulation
passed on both ECO netlists, and its hand-off views were written and loaded once, with manifests that name
commit 31fa25e and a clean tree.
