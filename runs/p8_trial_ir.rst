Trial IR of the full-rate top
=============================

The top's outline at 8 positions follows from the engines. The placed engine measures 163.62 x 118.8 um, and
the trial top derived from it measures 390.744 x 258.120 um. At that size the bump array has 8 columns and
5 rows, which gives 20 bumps for each rail. A sixth row would need a die at least 266 um tall. This record
estimates the top's shift and functional drop on that trial top and compares them with the shares of the
IR limit (0.4% inside an engine, 2.0% from the bumps to the engine pins). Every figure here is a trial
estimate. None of them is a sign-off figure.

Method
------

The shift map has a trial mode (``SHIFT_IR_TRIAL=place``). It reads ``3_place.odb``, connects a quick
clock tree built the same way as the trial abstract's (BUFx4, BUFx8 and BUFx12, legalized, supplies
connected), and uses parasitics from ``estimate_parasitics -placement`` after the kit's ``setRC.tcl``. It
does not read a SPEF. The tree is needed because an unbuffered clock gate or clock multiplexer drives
thousands of pins. Without the tree, OpenSTA caps those pins' toggle rate at one over their slew of several
ns. The first try without a tree failed the map's own check (2582 of 4725 register clock pins with no
clock). A second try with a 60 ps slew set on every clock pin put the whole clock net's switching power on
``u_clkmux_top`` and read 3.043% at the block centre, so that version was dropped.

Two runs were made with the same script. The first was on release 1.3's placed databases in
the build folder of run relocate_20077aa (engine and top ``3_place.odb``, the views of release 1.3, and the bumps of
9f6a699). It gives the trial's offset from the signed-off shift map (rebuild_9f6a699). The second was on
the P = 8 inputs, which were copied from the working build at 22:32 (engine) and 22:41 (top) into
a folder of their own. At the top, each engine's Liberty cell comes from the trial abstract in
``build/orfs_top/abstract`` (written 22:33 from the placed P = 8 engine), because ``build/views`` still
holds release 1.x's engine views from 03:01. Only the cell comes from that file. The engine's power comes
from the engine map of the same run.

Runs: ``a trial folder`` (run rel13_trial, exit 0) and ``a trial folder``
(run p8_trial, exit 0).

::

    shift_ir: group engine averages 8.858 mW in shift, of which 0.543 mW leakage      (release 1.3, trial)
    shift_ir: group engine averages 9.458 mW in shift, of which 0.544 mW leakage      (P = 8, trial)
    shift_ir: group 0 averages 16.534 mW in shift ...                                 (release 1.3, trial)
    shift_ir: group 0 averages 17.363 mW in shift ...                                 (P = 8, trial)
    shift_ir: PASS top, worst 1.586% (group 1, VSS) within the 2.0% limit, ..., trial estimate from
      placement, not a sign-off figure                                                 (P = 8)

Offset of the trial
-------------------

The trial reads lower than sign-off. Groups 1 to 3 are set by the engine pins, and there the offset is
1.037 to 1.046, which is close to the load ratio of 1.047 (39.23 against 37.47 mW). Group 0 is set by a
spine cell. On ``VDD``, the trial's worst cell (``place4674`` at 163.3, 145.3) stands beside the signed-off
worst cell (``place4672`` at 163.5, 144.7) and reads 8.62 mV against 12.31 mV, an offset of 1.428. The
trial has no post-placement repair or hold buffers and no built tree at that site. So each map is scaled in
two parts, the worst cell by release 1.3's cell offset and the worst engine pin by its pin offset, and the
larger result is kept.

.. list-table:: Top, staggered shift, % of 0.7 V (limit 2.0%)
   :header-rows: 1

   * - Group
     - Rail
     - 1.3 sign-off
     - 1.3 trial
     - P = 8 trial
     - P = 8 load (mW)
     - P = 8 scaled
     - Worst site at P = 8 (trial)
   * - 0
     - VDD
     - 1.757
     - 1.486
     - 1.250
     - 71.08
     - 1.785
     - ``_13694_`` (170.1, 139.3), spine lane
   * - 0
     - VSS
     - 1.471
     - 1.210
     - 1.457
     - 71.08
     - 1.560
     - ``u_engine0`` pins, 1.456%
   * - 1
     - VDD
     - 1.297
     - 1.241
     - 1.154
     - 39.88
     - 1.206
     - ``u_engine1`` pins, northeast corner
   * - 1
     - VSS
     - 1.486
     - 1.429
     - 1.586
     - 39.88
     - 1.651
     - ``u_engine1`` pins, northeast corner
   * - 2
     - VDD
     - 1.457
     - 1.393
     - 1.287
     - 39.88
     - 1.345
     - ``u_engine2`` pins, south edge
   * - 2
     - VSS
     - 1.349
     - 1.290
     - 1.330
     - 39.88
     - 1.390
     - ``u_engine2`` pins, south edge
   * - 3
     - VDD
     - 1.236
     - 1.183
     - 1.243
     - 39.88
     - 1.298
     - ``u_engine3`` pins, southeast corner
   * - 3
     - VSS
     - 1.600
     - 1.543
     - 1.500
     - 39.88
     - 1.574
     - ``u_engine3`` pins, southeast corner

The worst figure is 1.785% (group 0, ``VDD``), which leaves 0.215% of the share. Two other ways of scaling
bracket it. If each map is scaled as a whole by its own offset, the worst is 1.771% (group 0, ``VSS``). If
the signed-off 1.757% is scaled by the group 0 load alone (67.77 to 71.08 mW, with no change of geometry),
the result is 1.843%, which leaves 0.157%. The larger die moves the bumps against engine 0. Group 0's
``VDD`` pin drop falls from 1.491% to 1.233% in the trial, so the load-only figure is the pessimistic one.

The engine's own map reads 0.164% (``VDD``, ``u_sbuf/_5389_`` at 133.4, 83.4) and 0.138% (``VSS``) in the
trial. Scaled by release 1.3's engine offset (0.166 against 0.106, and 0.181 against 0.117), it gives
0.257% and 0.213% against 0.4%. That margin of 0.143% is a little under 0.15%.

Functional drop
---------------

The sign-off ``ir`` item could not be pointed at the trial top. It takes its power from the ``power``
check, which simulates the workload on the final netlist with parasitics extracted from the routed
layout. It also charges each engine with the power of its own sign-off run. The trial top is not routed,
and no engine sign-off run exists at P = 8. So release 1.3's signed-off figures (rebuild_9f6a699, 120.07 mW,
``VDD`` 1.268% and ``VSS`` 1.379%) were scaled. The engines' share is 4 x 27.08 mW, and the top's own share,
queue SRAMs included, is 11.77 mW. The engine's power ratio is taken from the two trial shift maps
(9.458 / 8.858 = 1.068), because no P = 8 workload activity exists. That ratio measures switched
capacitance, not the workload's activity.

.. list-table:: Top, functional workload, % of 0.7 V (limit 2.0%)
   :header-rows: 1

   * - Case
     - Block power (mW)
     - VDD
     - VSS
   * - Release 1.3, sign-off
     - 120.07
     - 1.268
     - 1.379
   * - P = 8, engine power x 1.068
     - 127.40
     - 1.345
     - 1.463
   * - P = 8, engine power x 8/6 (bound)
     - 156.18
     - 1.649
     - 1.794

The bound treats all of the engine's power as scaling with P, which the ring, merge, buffer and clock do
not. In groups 1 to 3 of the shift trial, the drop per mW at the engine pins changes by a factor of
0.87 to 1.04 from the old outline to the new one. The worst factor, 1.04, would take the middle row to
1.53% on ``VSS``.

Outline
-------

Both shares are held at the derived outline, 390.744 x 258.120 um with five bump rows and the present
grid. The worst top estimate is 1.785% (or 1.843% by load alone), and the functional estimate is 1.46 to
1.53%. The engine's 0.257% is about 0.15% under its share. Because the shares are held, no fix was tried.
No other floorplan was run, so the outline stays as the flow derives it. A sixth bump row
would need the die 7.88 um taller (266 um), which is about 3.1% more die area (3,079 um2). It was not
measured.

Not checked
-----------

- The trial's group 0 offset comes from one cell site in one build. The P = 8 worst cell is a different
  instance at a different site of the same lane.
- The quick tree is not the top's own trunk, multiplexer and balance scripts, and the trial has none of the
  flow's later repairs, hold buffers or fill.
- The functional figures are scaled, not mapped. The P = 8 engine's functional power is unknown until its
  workload runs on a P = 8 netlist.
- The shift map's default mode was run again on release 1.3's final engine only, not on the top.
