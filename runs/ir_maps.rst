IR maps
=======

Each level has three static IR maps for hand-off: ``VDD`` and ``VSS`` under the functional workload, drawn
from the sign-off ``ir`` check, and the worst rail and group under staggered scan shift, drawn from the
project's shift map. The pictures are ``runs/img/pcse_<level>_ir_vdd.png``, ``pcse_<level>_ir_vss.png`` and
``pcse_<level>_shift_ir.png``. Every picture carries a caption with the level, the net, the mode and group,
the worst drop and where it is, the run, the activity and the SRAM power with its source. The colour scale
runs from no drop (blue) to the level's share of the IR limit (red), and nodes over the share are magenta.

You regenerate the pictures and the table below with ``make ir-maps``, after sign-off and ``make shift-ir``
have run. The run names are passed in, because no output file records them:

.. code-block:: sh

    make ir-maps ENGINE_RUN=rebuild_9f6a699 TOP_RUN=rebuild_9f6a699

``TOP_ENGINE_RUN`` names the engine run whose sign-off power the top's sign-off read, and
``SHIFT_ENGINE_RUN`` and ``SHIFT_TOP_RUN`` name the runs of the shift map. Each defaults to ``ENGINE_RUN``
or ``TOP_RUN``, which is right for one clean rebuild. The ``IR_*`` folders default to
``build/signoff/pcse_engine``, ``build/signoff/pcse_top`` and ``build/shift_ir``. The figures here come from
the release 1.3 build (commit 9f6a699), whose ``make signoff`` from a fresh clone drew them under the run
name rebuild_9f6a699, both as signed off and as mapped in shift. Its top has M8 and M9 pairs every 7.2 um,
and one more M5 pair in the spine's lane 1.4 um short of its row ends. The working build of a0929dd
(rebuild_a0929dd) drew the same figures. The first build of the respin (rebuild_bb54170), without that
pair, read 2.100% on ``VSS`` in the top's group 0 shift map. Release 1.1 (rebuild_3b108b1) read 0.255% and
0.257% in the engine, 1.233% and 1.312% at the top and 1.871% in the top's shift map (group 0, ``VSS``).
Earlier draws came from release 1.0 (rebuild_90d6ec5, pairs every 10.8 um, top VSS 1.723% in the workload
and 2.257% in shift), engine_pass5 and top_pass7, and top_pass6, which had no ``VSS`` result at the top.

SRAM power
----------

The two modes take their SRAM power from different sources, and the table says which.

.. list-table::
   :header-rows: 1

   * - Mode
     - SRAM power
     - Source
   * - functional workload
     - each SRAM's Liberty power at the activity of the sign-off workload run
     - the kit's Liberty models (``fakeram_256x64`` and ``fakeram7_64x256``), not the estimates
   * - staggered shift
     - 3 mW for each ``fakeram_256x64`` and 4 mW for each ``fakeram7_64x256`` at an access every
       909 ps cycle, times the access rate, spread over the 5 ns shift period
     - the requirements' estimates

Sign-off computes functional power from copies of the kit's SRAM Liberty files in
``build/signoff/pcse_<level>/power``. ``tests/ir_map/maps.py`` compares each copy with the kit's file and
finds one difference, a ``timing_type`` of ``rising_edge`` read as ``combinational``, which leaves the power
groups as the kit has them. Neither level's sign-off configuration sets ``power.macro_mw``, so no figure is
added to the Liberty power. The functional SRAM power is therefore the kit's model, which is itself a stand-in
for a real memory. It is not the requirements' estimate, and the pictures and the table say so. The access
rate is the SRAM clock's transition count over the core clock's in the workload activity, because the SRAM
clock is gated for each access. Divided by that rate, the kit's model gives 3.05 mW for a
``fakeram_256x64`` and 3.09 mW for a ``fakeram7_64x256`` at an access every cycle, against the estimates of
3 mW and 4 mW. In the workload, the engine's SRAMs are clocked in 4.55% to 5.41% of the cycles
and the queue SRAMs in 0.46%, so the Liberty leakage of 0.129 mW a macro is most of their power.

The shift map sets the estimates at an access rate of 1.00, the default of ``SRAM_ACCESS_RATE``, because
``scan_en`` holds the SRAM clock gates open and every shift edge clocks the SRAMs. A ``fakeram_256x64`` then
draws 0.545 mW and a ``fakeram7_64x256`` 0.727 mW. At the top, each engine draws the power of the engine's
own shift map, estimates included. At the top's functional map, each engine counts with the power of its
own sign-off run, which also takes its SRAM power from the kit's Liberty, since no configuration in the
repository's history sets ``power.macro_mw``.

Results
-------

Worst drop is the rail's worst node, which is the judged figure. For the functional maps it is read from the
sign-off voltage table and checked against the solver's log. For the shift maps it is the figure that
``make shift-ir`` judged, from the solver's log at three significant digits, so the picture's figure can
differ in the last digit. Total power is the level's sign-off power for the functional maps, engines
included at the top, and the load of the solved map for the shift maps: the active group at four times its
average power with every other instance at leakage. Only the worst shift map of a level is drawn.
``tests/shift_ir/run.sh`` draws the same captioned picture into its own output folder, with the run named by
``RUN`` or, without it, the database and its checksum.

.. ir-maps table start

.. This table is written by make ir-maps (tests/ir_map/maps.py).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Group
     - Net
     - Worst drop (mV)
     - Drop (%)
     - Limit (%)
     - Result
     - Total power (mW)
     - SRAM power
     - SRAM estimate
     - Run
     - Activity
   * - pcse_engine
     - functional workload
     - all
     - VDD
     - 1.52
     - 0.2179
     - 0.4
     - within
     - 27.08
     - 4 x 0.275 mW, access rate 4.55% to 5.41%
     - no, kit Liberty
     - rebuild_9f6a699
     - sign-off workload test=workload,seed=1 (func, TT)
   * - pcse_engine
     - functional workload
     - all
     - VSS
     - 1.53
     - 0.2179
     - 0.4
     - within
     - 27.08
     - 4 x 0.275 mW, access rate 4.55% to 5.41%
     - no, kit Liberty
     - rebuild_9f6a699
     - sign-off workload test=workload,seed=1 (func, TT)
   * - pcse_top
     - functional workload
     - all
     - VDD
     - 8.88
     - 1.268
     - 2.0
     - within
     - 120.07
     - 3 x 0.143 mW, access rate 0.46%
     - no, kit Liberty
     - rebuild_9f6a699
     - sign-off workload test=workload,seed=1 (func, TT)
   * - pcse_top
     - functional workload
     - all
     - VSS
     - 9.66
     - 1.379
     - 2.0
     - within
     - 120.07
     - 3 x 0.143 mW, access rate 0.46%
     - no, kit Liberty
     - rebuild_9f6a699
     - sign-off workload test=workload,seed=1 (func, TT)
   * - pcse_engine
     - staggered shift
     - engine
     - VDD
     - 1.16
     - 0.166
     - 0.4
     - within
     - 37.01
     - 4 x 0.545 mW (3 mW at access rate 1.00)
     - yes
     - rebuild_9f6a699
     - shift, 50% data toggle at 200 MHz, 4.00 x average
   * - pcse_engine
     - staggered shift
     - engine
     - VSS
     - 1.27
     - 0.181
     - 0.4
     - within
     - 37.01
     - 4 x 0.545 mW (3 mW at access rate 1.00)
     - yes
     - rebuild_9f6a699
     - shift, 50% data toggle at 200 MHz, 4.00 x average
   * - pcse_top
     - staggered shift
     - 0
     - VDD
     - 12.30
     - 1.757
     - 2.0
     - within
     - 73.36
     - 3 x 0.727 mW (4 mW at access rate 1.00), each engine 4 x 0.545 mW (3 mW at access rate 1.00)
     - yes
     - rebuild_9f6a699 (engines rebuild_9f6a699)
     - shift, 50% data toggle at 200 MHz, 4.00 x average
   * - pcse_top
     - staggered shift
     - 0
     - VSS
     - 10.30
     - 1.471
     - 2.0
     - within
     - 73.36
     - 3 x 0.727 mW (4 mW at access rate 1.00), each engine 4 x 0.545 mW (3 mW at access rate 1.00)
     - yes
     - rebuild_9f6a699 (engines rebuild_9f6a699)
     - shift, 50% data toggle at 200 MHz, 4.00 x average
   * - pcse_top
     - staggered shift
     - 1
     - VDD
     - 9.08
     - 1.297
     - 2.0
     - within
     - 39.23
     - 3 x 0.727 mW (4 mW at access rate 1.00), each engine 4 x 0.545 mW (3 mW at access rate 1.00)
     - yes
     - rebuild_9f6a699 (engines rebuild_9f6a699)
     - shift, 50% data toggle at 200 MHz, 4.00 x average
   * - pcse_top
     - staggered shift
     - 1
     - VSS
     - 10.40
     - 1.486
     - 2.0
     - within
     - 39.23
     - 3 x 0.727 mW (4 mW at access rate 1.00), each engine 4 x 0.545 mW (3 mW at access rate 1.00)
     - yes
     - rebuild_9f6a699 (engines rebuild_9f6a699)
     - shift, 50% data toggle at 200 MHz, 4.00 x average
   * - pcse_top
     - staggered shift
     - 2
     - VDD
     - 10.20
     - 1.457
     - 2.0
     - within
     - 39.23
     - 3 x 0.727 mW (4 mW at access rate 1.00), each engine 4 x 0.545 mW (3 mW at access rate 1.00)
     - yes
     - rebuild_9f6a699 (engines rebuild_9f6a699)
     - shift, 50% data toggle at 200 MHz, 4.00 x average
   * - pcse_top
     - staggered shift
     - 2
     - VSS
     - 9.44
     - 1.349
     - 2.0
     - within
     - 39.23
     - 3 x 0.727 mW (4 mW at access rate 1.00), each engine 4 x 0.545 mW (3 mW at access rate 1.00)
     - yes
     - rebuild_9f6a699 (engines rebuild_9f6a699)
     - shift, 50% data toggle at 200 MHz, 4.00 x average
   * - pcse_top
     - staggered shift
     - 3
     - VDD
     - 8.65
     - 1.236
     - 2.0
     - within
     - 39.23
     - 3 x 0.727 mW (4 mW at access rate 1.00), each engine 4 x 0.545 mW (3 mW at access rate 1.00)
     - yes
     - rebuild_9f6a699 (engines rebuild_9f6a699)
     - shift, 50% data toggle at 200 MHz, 4.00 x average
   * - pcse_top
     - staggered shift
     - 3
     - VSS
     - 11.20
     - 1.6
     - 2.0
     - within
     - 39.23
     - 3 x 0.727 mW (4 mW at access rate 1.00), each engine 4 x 0.545 mW (3 mW at access rate 1.00)
     - yes
     - rebuild_9f6a699 (engines rebuild_9f6a699)
     - shift, 50% data toggle at 200 MHz, 4.00 x average

.. ir-maps table end

Misses
------

No map of release 1.1 is over its share. ``make ir-maps`` draws and tabulates every map, and it lists a drop
over its share without failing, because sign-off and ``make shift-ir`` judge it. Earlier builds had these
misses: the engine's functional ``VDD`` and ``VSS`` at 0.4426% and 0.4003% (engine_pass5), and the top's
shift map at 2.100% and 2.457% in group 0 and 2.000% to 2.243% in groups 1 to 3 (top_pass7), set by the top's
grid over the engines.

The check fails on a bad input
------------------------------

A copy of the engine's sign-off output had row 5000 of ``VDD.voltage.csv`` replaced by one with an empty Y
location. ``maps.py`` named the row, left the picture out and exited with status 1::

    python3 tests/ir_map/maps.py --engine-signoff build/ir/bad/pcse_engine ...
    ir_maps: FAIL pcse_engine VDD functional: unparsed row 5000 of build/ir/bad/pcse_engine/ir/VDD.voltage.csv:
      {'Instance': 'u_sbuf/g_sram[0]', 'Terminal': 'VDD', 'Layer': 'M1', 'X location': '12.3450',
      'Y location': '', 'Voltage': '0.699100'}

``make ir-maps`` without ``ENGINE_RUN`` and ``TOP_RUN`` stops before it writes anything::

    ir_maps: FAIL no run named for --engine-run, --top-run, ...

Not checked
-----------

The run names are taken as given, and nothing matches them against the databases. The ``power.macro_mw``
test reads the configuration at the time of ``make ir-maps``, not at the time of the sign-off run. The shift
maps of the groups other than the worst are tabulated and not drawn.
