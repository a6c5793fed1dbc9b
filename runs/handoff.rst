Hand-off views
==============

``make handoff`` writes the views that the chip team receives for ``pcse_engine`` and ``pcse_top`` into
``build/handoff/pcse_engine`` and ``build/handoff/pcse_top``. It reads the final database, the final GDS and
the sign-off run's parasitics of each level, and the mode constraints in ``constraints/``. It depends on no
flow stage, so nothing is rebuilt, and it stops with a message when an input is missing, when a run is not
named, or when the stage stamps of a level show a rebuild under way in its build folder. The views
recorded here are those of release 1.3, written by the ``handoff`` step of its release run from a fresh
clone of commit 9f6a699 (run rebuild_9f6a699), before the picture steps, and checked by its
``handoff-check`` step. The same targets, run by hand on another build, are::

    make handoff ENGINE_RUN=rebuild_9f6a699 TOP_RUN=rebuild_9f6a699
    make handoff-check ENGINE_RUN=rebuild_9f6a699 TOP_RUN=rebuild_9f6a699

``make handoff`` took 173 s on three sessions of one thread each, and ``make handoff-check`` 84 s. Each
``MANIFEST`` names run rebuild_9f6a699 and commit 9f6a699 with a clean tree, and the check held each to
that run and to the final results that the views were made from. Release 1.1's views (rebuild_3b108b1) were
written again by hand after its run, because its IR map step had rewritten committed files before the
hand-off step; ``make signoff`` now writes the views first.

Views
-----

Each folder holds these files, named here for the engine. ``MANIFEST`` lists every file with its size, its
SHA-256, the run and the commit (``git rev-parse HEAD``, marked ``+dirty`` when the tree has changes), and
the inputs with their checksums.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pcse_engine.gds``
     - final stream of the level (the top's already holds the engine's, merged by its final stage)
   * - ``pcse_engine.lef``
     - abstract with the signal pins, obstructions on M1 to M6 (M1 to M7 at the top) over the area that
       ``write_abstract_lef -bloat_occupied_layers`` blocks, and VDD and VSS pins on the M6 straps (M8
       and M9 straps at the top)
   * - ``pcse_engine.v``, ``pcse_engine_pg.v``
     - final netlist without and with supply pins, taps, fillers and decaps left out
   * - ``pcse_engine_<mode>_<corner>.lib``
     - timing view for ``func``, ``shift`` and ``capture`` at ``slow`` and ``fast``
   * - ``pcse_engine_<mode>_<corner>.sdc``
     - the mode's constraints as sign-off reads them at that corner, in ps and fF
   * - ``pcse_engine_slow.spef``, ``pcse_engine_fast.spef``
     - sign-off's extracted parasitics (``SS.spef`` and ``FF.spef``)

The timing views are one per mode and corner. ``write_timing_model`` writes the arcs of the constraints
in its session, so each view carries its mode's case analysis on ``scan_en`` and ``test_mode`` and its own
clocks (``scan_clk0`` to ``scan_clk3`` are clock pins of the top's shift view only). It can't write
Liberty ``mode`` groups or arcs conditioned on the test pins, and OpenSTA would not choose arcs by them,
so a view per mode is the form that every timer reads. You load the view of the mode that you analyse.
Every view is written in a session of its own, with the mode's driving cells and derates left out, the
clock's source latency at 0, and VDD and VSS turned into supply pins. The top's views are written over the
engine's view of the same mode and corner.

The constraints are written per corner by ``write_sdc`` after the mode's SDC is read with the tree built,
as sign-off reads it. The port budgets count from the register nearest the mean clock arrival, which
differs between corners (``g_slice[26].u_slice/stage0[6]`` at slow and
``g_column[0].u_column/group_sum_q[38]`` at fast in the engine's ``func`` of engine_pass4), so one file per mode would
not match sign-off at both corners. The written files need neither the project's helper nor a register
search.

The parasitics are sign-off's own extraction. The kit has one extraction rules file, so ``SS.spef`` and
``FF.spef`` are identical, and they are what sign-off timed. The top's equals the flow's ``6_final.spef`` apart
from the date, and the engine's differs from it, which was not analysed.

Kit Liberty
-----------

Every session reads the kit's Liberty with one change, which sign-off also makes. The clock arcs of the
clock gates (``ICGx*``) carry the condition ``(ENA) + (!ENA * SE)``, and with it OpenSTA passes no clock
through a gate while ``scan_en`` is held at 1. With the kit's files the engine's shift constraints left
4,604 endpoints unconstrained. ``flow/handoff/kit_liberty.py`` writes the sequential libraries without that
condition on the clock arcs (10 lines a library) into ``build/hv_scratch/kit``, and stops if it finds
none. The six copies equal the ones that sign-off reads, apart from blank lines, and the resolved SDCs then pick the same reference
registers as sign-off.

The views therefore differ from the flow's views in ``build/views``, which were written from the kit's
files. Clock-to-output arcs of the engine are up to 37.1 ps longer at slow and 26.9 ps at fast (both on
``scan_out[5]``), and no arc is shorter.

Checks
------

``make handoff-check`` runs ``flow/handoff/check.sh``. It holds every file to the manifest and fails on a
missing, changed or unlisted file. It times each netlist at each mode and corner in ``sta``, linked against
the kit's Liberty, the SRAM's and, at the top, the engine's view, with the level's SPEF and SDC, and it
reads the level's own view of that mode and corner and compares its pins with the netlist's ports. A
session fails on an error, a warning, a missing slack line, or a driver with loads and no parasitics. The
unannotated drivers drive no load. They are the tree builder's dummy loads, the unread ``din_last`` and
``loc_last`` of the engine, and unused read-data outputs of the queue SRAMs. Each netlist with supply pins is timed in ``func`` at slow and
must give the same slack. KLayout loads each GDS and LEF. The checks cover the single top cell, the
extent against the abstract's die, the metals used, the obstruction layers, the signal pins against the
netlist's ports, and the supply pins with their use and layers. The engine merged into the top's stream
must have the extent, the cells and the metal geometry of the handed-off engine, so a top built on
another engine pass fails.

Worst slack in ps from ``handoff-check`` on the release 1.3 views (rebuild_9f6a699):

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
   * - engine ``shift``
     - +4136.12
     - +31.94
     - +4286.57
     - +9.85
   * - engine ``capture``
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

The worst setup in ``func`` at slow and hold at fast equal sign-off's (engine +45.1 ps and +9.8 ps, top
+44.8 ps and +9.8 ps). The supply-pin netlists give the same slack as the plain ones. The 523 unannotated
drivers of the engine and 488 of the top drive no load. Release 1.1's views gave engine +17.22 ps and
+11.22 ps and top +47.32 ps and +11.29 ps, with 224 and 321 unannotated drivers.

The check was seen to fail on bad inputs, each in a copy of the hand-off of engine_pass4 and top_pass6:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``pcse_engine_func_slow.lib`` cut to 150,000 bytes and the manifest written again
     - ``Error: 164 ... pcse_engine_func_slow.lib line 4911, syntax error`` in the engine's session and in
       both top sessions that read the view, FAIL
   * - ``pcse_top_fast.spef`` deleted, M7 removed from the top's obstructions
     - missing file, manifest mismatch for both files, ``cannot read file ... pcse_top_fast.spef`` in the
       three fast top sessions, ``obstructions on M1 M2 M3 M4 M5 M6, wanted M1 to M7``, FAIL
   * - the engine's GDS of pass 3 beside the top of top_pass6 (``check_layout.py`` alone)
     - ``merged pcse_engine calls the 158 cells`` and ``metal geometry ... differs in 6 cell layers``, FAIL

``make handoff`` without run names, and with the default inputs while the engine was being rebuilt,
stopped before writing anything (``build/orfs/stamps/cts is newer than build/orfs/stamps/final``).

Not covered
-----------

Only OpenSTA and KLayout have read the views. No other timer, router or stream reader was tried, and no
DRC or LVS was run on the handed-off files beyond sign-off's own runs of the same layouts. The typical
corner is not written. The SRAMs' Liberty has no supply pins, so the netlists with supply pins give six
(top) and eight (engine) link warnings on the SRAM instances, which the check lists and allows. Because the
views leave derates to the level above, an engine view carries no extra derate for its SRAM paths, which
sign-off derates by 10%. The top's views sit on the engine's views of their own mode, while the top's
sign-off uses the engine's views from ``build/views``. In the top's stream of release 1.3, 162 library cells
of the engine hold their metal shapes more than once after the merge, with the same geometry. ``make handoff`` writes
every view again on each run.

Release 1.2 views
-----------------

The views of release 1.2, the threshold ECO, were written by the ``handoff`` step of one
``make signoff-eco`` of commit 31fa25e from a fresh clone (run eco_threshold_31fa25e), into
``build/eco_threshold/handoff`` of that build, and its ``handoff-check`` step loaded each once and passed in
87 s. Each ``MANIFEST`` names run eco_threshold_31fa25e and commit 31fa25e with a clean tree. The check found
the ECO engine's layout merged into the top's stream with the handed-off engine's extent, cells and metal
geometry. In that stream 162 library cells of the engine hold their metal shapes more than once, with the
same geometry.

Worst slack in ps from that check:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - engine ``func``
     - +16.77
     - +27.05
     - +156.31
     - +11.22
   * - engine ``shift`` and ``capture``
     - +4107.77
     - +27.05
     - +4247.31
     - +11.22
   * - top ``func``
     - +47.32
     - +37.45
     - +187.97
     - +11.29
   * - top ``shift``
     - +453.28
     - +37.45
     - +741.54
     - +11.29
   * - top ``capture``
     - +2899.22
     - +37.45
     - +3374.02
     - +11.29

The netlists with supply pins give the same slack. The engine's LEF equals release 1.1's.

Earlier views
-------------

The views of engine_pass4 and top_pass6, of engine_pass5 and top_pass7, and of release 1.0 (commit 90d6ec5)
were built and loaded the same way, and ``make handoff-check`` passed on each. Their manifests named a
tree with changes. The release 1.0 run's own hand-off step had stopped at its preflight, because the run
name that it gave (``rebuild_90d6ec5``) stood in no row of the run table; the preflight now also takes
``rebuild_`` with the checked-out commit, which ``make signoff`` gives.
