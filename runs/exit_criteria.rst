Exit criteria
=============

The four exit criteria of the block stand as follows on the release 1.3 build: one ``make signoff`` of
commit 9f6a699 from a fresh clone with ``build/`` empty, at 8 threads (run rebuild_9f6a699). Release 1.3 is a
full-layer respin of both levels. Its record checks compared both levels with the figures that the working
build of a0929dd wrote to ``runs/signoff.csv`` (run rebuild_a0929dd) and passed. No sign-off item is
pending.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Criterion
     - State
     - Evidence
   * - 1. Both levels pass sign-off in ``func``, ``shift`` and ``capture``, with hold met at both corners
     - met
     - ``SIGNOFF PASS pcse_engine: 30 passed`` and ``SIGNOFF PASS pcse_top: 31 passed`` in the one run,
       with engine setup +45.1 ps and hold +9.8 ps, top setup +44.8 ps and hold +9.8 ps, and no pin over
       the slew limit in any mode or corner (the top's worst is 0.307 ns, 4% under the limit). Flat timing
       passes (+34.6 ps, +9.8 ps), and so does the clock tree script in every mode at both corners
       (513.6 ps and 61.7 ps in ``func`` at the slow corner). ``signoff run --release`` passes on both
       levels.
   * - 2. The IR maps show the functional and shift loads within 3% with the stagger in place
     - met
     - Every map is within its share, 0.4% in an engine and 2.0% at the top. The engine reads 0.218%
       functional and 0.181% in shift. The top reads 1.268% on ``VDD`` and 1.379% on ``VSS`` functional,
       and 1.757% in shift (group 0, ``VDD``), with groups 1 to 3 at most 1.600% (record "IR maps"). Before
       the spine's lane had its added M5 pair, the top's group 0 read 2.100% on ``VSS`` (rebuild_bb54170,
       record "Top of the respin").
   * - 3. A scan shift simulation with the staggered clocks passes through every chain on the final netlist
     - met
     - In the run's ``scan-sim`` step, the engine's 10 chains (472 and 473 flops) and the block's 48 chains
       (443 to 473 flops) pass through shift, capture and back, with the block's 182 spare flops left off
       the chains. The simulation runs without delays, so it checks the stitching, the stagger order and the
       protocol. The staggered groups' timing rests on shift-mode timing at both corners (sign-off and flat
       timing) and on the clock tree script, not on the simulation.
   * - 4. The views are delivered, and one clean rebuild meets all of the above
     - met
     - The run is that clean rebuild, and every one of its steps passed. Its ``handoff`` and
       ``handoff-check`` steps wrote and loaded every view of both levels, and the check held each manifest
       to run rebuild_9f6a699 and to the final results that the views were made from. The manifests name commit
       9f6a699 and a clean tree (record "Hand-off views"). The IR maps of both modes state where their SRAM
       power comes from, and the shift maps mark the requirements' SRAM figures as estimates (record
       "IR maps").

Release 1.1 met the same four criteria on its own run, one ``make signoff`` of commit 3b108b1 from a fresh
clone (run rebuild_3b108b1, record "Release 1.1"). Both levels gave SIGNOFF PASS, flat timing passed
(+49.7 ps, +11.2 ps), the clock tree passed in every mode at both corners (516.3 ps and 67.4 ps in ``func``
at the slow corner), every IR map was within its share (top shift map 1.871%, group 0, ``VSS``), the scan
shift simulation passed on both final netlists, and the hand-off views made from its build were loaded once,
with manifests that name commit 3b108b1 and a clean tree.

Release 1.2 met the same four criteria on its own run, one ``make signoff-eco`` of commit 31fa25e from a
fresh clone (run eco_threshold_31fa25e, record "Release 1.2: the threshold ECO"). Both ECO configurations
gave SIGNOFF PASS with their [frozen] checks and goals, flat timing passed (+47.6 ps, +11.2 ps), the clock
tree passed in every mode at both corners (516.5 ps and 67.6 ps in ``func`` at the slow corner), the scan
shift simulation passed on both ECO netlists, and its hand-off views were written and loaded once, with
manifests that name commit 31fa25e and a clean tree.
