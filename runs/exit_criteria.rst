Exit criteria
=============

The four exit criteria of the block stand as follows on the build of commit e082fed (engine pass 9 and
top pass 10, ``make signoff`` in a build whose engine stages and top stages up to the tree date from commit
f1dc09f, with the top run again from its global route). Release 1.0 (commit 90d6ec5,
``runs/release_1.0.rst``) is the last release. Both levels' rows in ``runs/signoff.csv`` come from this
build, the top's from its recorded sign-off run after the stale pending row went. No sign-off item is
pending.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Criterion
     - State
     - Evidence
   * - 1. Both levels pass sign-off in ``func``, ``shift`` and ``capture``, with hold met at both corners
     - met
     - The engine reads SIGNOFF PASS, and so does the top in its recorded run, with setup +47.3 ps, hold
       +11.3 ps and no pin over the slew limit in every mode at both corners. Flat timing passes
       (+49.7 ps, +11.2 ps), and so does the clock tree script in every mode at both corners (67.4 ps of
       skew in ``func`` at the slow corner).
   * - 2. The IR maps show the functional and shift loads within 3% with the stagger in place
     - met
     - Every map is within its share, 0.4% in an engine and 2.0% at the top: engine 0.257% functional and
       0.196% in shift, top 1.312% functional and 1.871% in shift (group 0, VSS) (``runs/ir_maps.rst``).
   * - 3. A scan shift simulation with the staggered clocks passes through every chain on the final netlist
     - met
     - ``make scan-sim`` in the same build: the engine's 10 chains and the block's 48 chains (443 to 473
       flops) pass through shift, capture and back. The simulation carries no delays, so it checks the
       stitching, the stagger order and the protocol, not the stagger's timing.
   * - 4. The views are delivered, and one clean rebuild meets all of the above
     - met
     - The same build made every view with ``make handoff`` and loaded each with ``make handoff-check``. A
       rebuild of commit e082fed from a fresh clone made the same layouts (``strmcmp`` finds no difference
       in either level's GDS), and every step of its ``make signoff`` passed but the top's sign-off, which
       failed only on the stale pending row. A sign-off run of commit 29b1680 on the clean rebuild's results,
       which differs from e082fed in that row's removal, the recorded figures, the formal harness and the
       documents, gave SIGNOFF PASS for the top.
