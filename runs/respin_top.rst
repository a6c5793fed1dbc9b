Top of the respin
=================

The top of main was built in the working build on the engine views of respin_engine_3 (commit b66968c,
``runs/respin_engine.rst``), with the spare cells, the new side-margin strap pairs and pin plan, and the
out-and-back chain order, at the pinned 8 threads (run respin_top_1, commit b66968c, ``make top-final``). It is the first
build that holds all three changes with the respin's engine. The spare-cell trial and the route trial had
each taken one change alone on release 1.1's engine views.

Placement and global route
--------------------------

The placement stage placed the 176 spares in 11 clusters and stitched 3,551 flops into 8 chains of 443 and
444. The global route has no overflow on any layer. Setup is not met, and the repairs could not mend it:

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1 (rebuild_3b108b1)
     - route trial (top_route_scan)
     - respin_top_1
   * - worst setup slack after the tree's repair
     - +61.2 ps
     - +64.2 ps
     - -83.4 ps, ``din_valid`` to ``u_intake.u_din_slice.out_valid``
   * - worst setup slack after the global route's repair
     - +61.6 ps
     - +49.8 ps
     - -123.2 ps, ``din_valid`` to ``u_intake.u_din_slice.spare_valid``
   * - worst hold slack after the global route's repair
     - +15.0 ps
     - +12.6 ps
     - +14.5 ps

The failing paths start at the ``din_valid`` pin on the west edge and end at the intake's input slice in the
spine, 165 um east. Its data path takes 421 ps from the pin, where release 1.1's took 269 ps at the same step. After the AOI21 that
gates ``din_valid`` in the spine (``_24368_`` at x = 168 um), the net runs through a chain of ten repeaters
that goes west to the die edge (``place4534`` at x = 2.2 um) and back east to the OR3 beside the register
(x = 166 um), although no load of the net stands west of the spine::

    _24368_ (168.2) > wire5814 (155.3) > wire5813 (125.0) > wire5812 (94.7) > wire5811 (64.4)
      > wire5810 (34.1) > place4534 (2.2) > place4533 (24.3) > wire6487 (98.3) > _24455_ (165.6)

The chain is what the placement's repeaters leave when the logic that they served moves. The channel
fence moves logic that the global placement left in the margins and the channel into the spine, and the
repeaters stay where they were. The top keeps its repeaters through every repair (``SKIP_BUFFER_REMOVAL``),
so no later step shortens the detour. The global placement of this build differs from that of both trials,
since the engine's new timing views steer the timing-driven placer: the fence moved 839 logic cells into the
spine here, against 1,129 in release 1.1 and 1,302 in the route trial, and the placement's repair already
ended at +0.3 ps on this path, where release 1.1's needed none.

Repeater chains in the margins
------------------------------

The global placement had put the AOI21 and two of its repeaters (``place4534`` and ``place4533``) beside
the west pins, at x = 2.2 to 24.2 um. ``flow/top/channel.tcl`` moved the AOI21 to the spine with the other
logic, and brings a repeater back to the spine when the centroid of its pins lies there. For a chain of
two repeaters, each one's centroid lies between the margin and the spine (96 um and 84 um), so neither
moved, and the placement's repair then strung five more repeaters out to them.

The centroid now counts the cells at the far ends of the net, passing through any repeater of the fenced
region, so that a chain counts the logic at both of its ends. On the same global placement (run
respin_top_2, of the commit that brings this change), 189 repeaters came back to the spine against 177, the two
repeaters of ``din_valid``'s chain among them, at x = 165.5 um, and the placement's repair found no setup
violation. The tree's repair then ended at +61.2 ps of setup and +15.0 ps of hold, as in release 1.1.
After the global route's repair the top has +60.0 ps of setup (at ``u_egress.u_spare_icg``'s enable) and
+15.0 ps of hold, with no overflow on any layer and no load pin within 10% of its slew limit, against
+61.6 ps and +15.0 ps in release 1.1:

.. list-table::
   :header-rows: 1

   * - step
     - respin_top_1
     - respin_top_2
   * - repeaters brought back to the spine
     - 177
     - 189
   * - setup and hold after the tree's repair
     - -83.4 ps, +15.0 ps
     - +61.2 ps, +15.0 ps
   * - setup and hold after the global route's repair
     - -123.2 ps, +14.5 ps
     - +60.0 ps, +15.0 ps
   * - global route overflow
     - 0
     - 0

Route and sign-off (rebuild_bb54170)
------------------------------------

The top of respin_top_2 was then routed and signed off by ``SIGNOFF_RECORD=1 make signoff`` in the working
build at 8 threads (run rebuild_bb54170, commit bb54170, whose design, constraints and flow are those of
f6034ba), which also renewed the sign-off record (e375394). It reused the engine of respin_engine_3 and the
top's stages through the global route.

The detailed router went from 9,720 violations to none in ten iterations, without the plateau of release
1.1, which fell to 135 by its fourth iteration and then stayed between 59 and 175 until its twentieth:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - violations
     - 9,720
     - 1,866
     - 1,361
     - 88
     - 27
     - 24
     - 24
     - 2
     - 2
     - 0

The route step took 1 h 3 min. Both levels passed sign-off::

    SIGNOFF PASS pcse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS pcse_top: 30 passed; not applicable: frozen, antenna, faults, record

The engine has +45.1 ps of setup and +9.8 ps of hold, and the top +49.3 ps and +8.2 ps, in every mode at
both corners. The top's worst slew is 0.266 ns (``_17803_/A2``), and the top reads 1.271% of functional
drop on ``VDD`` and 1.389% on ``VSS``. The four-state simulation, the target checks, the scan shift
simulation (10 and 48 chains), flat timing (+38.2 ps and +8.2 ps, on ``u_engine1``'s ``in_ready`` into the
dispatcher) and the clock tree script (516.6 ps of insertion and 63.6 ps of skew in ``func`` at the slow
corner) passed.

``make scan-slew`` reads the worst slew on the top's own chains (scan inputs, repeaters and port buffers)
from the sign-off parasitics at the slow corner in ``shift``. It gives 277.2 ps (``wire6582/A``, 13.4% under
the 0.32 ns limit) on release 1.1's build, the figure that sign-off gave there, and 246.2 ps (23.1%) on
this one. The worst net is now the top's last stretch of chain 40, from ``scan_out_buffer_40`` in the spine
at y = 85.6 um to the repeater ``wire6575`` near the south edge, on its way to the corner port. The route
trial read 210.2 ps with the flow's own extraction on release 1.1's engine.

Two steps failed. The hand-off step refused the run's name, because the checkout had moved to the record's
commit while the run went on, and ``handoff-check`` then passed on release 1.1's views that were still in
``build/handoff``. It now holds each manifest to the run under check and to the final results that the
views were made from, and it fails on those old views.

The shift IR map failed at the top, with 2.100% of ``VSS`` drop in group 0 against the 2.0% share
(release 1.1: 1.871%)::

    level   group  rail   load mW   drop mV   drop %   pins %  limit %  worst cell                     result
    top     0      VDD      73.36     12.50    1.786    1.561      2.0  place4672 (163.5,144.7)        pass
    top     0      VSS      73.36     14.70    2.100    1.267      2.0  clkbuf_leaf_1_top_clk (177.3,177.4) fail

Shift drop in the spine's lane
------------------------------

The worst cell is a ``BUFx24`` leaf buffer of the top's clock tree at the east end of a lane row, beside the
locator queue's SRAM column. The lane's rows run from x = 163.08 to 178.2 um, where the SRAMs' keep-out
begins, and the last M5 pair of the spine stands at 173.04 to 173.35 um. The next pair, at 178.44 um, is cut
at the SRAMs, so beside them the last 4.85 um of every rail is fed from its west end only. Release 1.1 had
the same grid and its worst cell on the same stretch, a flop at (177.3, 165.5) at 1.871%, and the group's
load in a window around the spot is the same in both builds (0.57 and 0.58 mW). The engine pins nearby
read 1.27%, so about 0.8% of the drop lies between the M5 straps and the cell.

The grid now has one more M5 pair in the lane, from x = 176.488 to 176.8 um, so that no rail of the lane
runs more than 1.4 um past a strap (``flow/top/geometry.tcl``, ``flow/top/pdn.tcl``, commit a0929dd). The
SRAMs' 521 signal pins stand on every M4 track in four groups over their whole west edge, and they keep
2.5 um of M4 before the new pair's via stacks.

The top was built again from its floorplan with the new pair, and ``SIGNOFF_RECORD=1 make signoff`` then
signed off both levels and renewed the record in the working build at 8 threads (run rebuild_a0929dd). The
global placement, the channel script (189 repeaters back to the spine) and the tree's repair (+61.2 ps and
+15.0 ps) came out as before, and the global route had no overflow. The detailed router went from 9,779
violations to none in seven iterations (9,779, 1,877, 1,906, 177, 6, 1, 0) and 43 minutes. Every step of
the run passed::

    SIGNOFF PASS pcse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS pcse_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rebuild_3b108b1)
     - rebuild_bb54170
     - rebuild_a0929dd
   * - shift drop of group 0, ``VSS``
     - 1.871%
     - 2.100%, over the 2.0% share
     - 1.471%
   * - worst shift drop of the top, every group and rail
     - 1.871% (group 0, ``VSS``)
     - 2.100% (group 0, ``VSS``)
     - 1.757% (group 0, ``VDD``, ``place4672``)
   * - top setup and hold (sign-off)
     - +47.3 ps, +11.3 ps
     - +49.3 ps, +8.2 ps
     - +44.8 ps, +9.8 ps
   * - top functional drop, ``VDD`` and ``VSS``
     - 1.233%, 1.312%
     - 1.271%, 1.389%
     - 1.268%, 1.379%
   * - top worst slew (sign-off)
     - 0.277 ns
     - 0.266 ns
     - 0.307 ns (``u_intake.coefficient_tail[93]/D``)
   * - worst slew on the top's chains (``make scan-slew``)
     - 277.2 ps, 13.4% under the limit
     - 246.2 ps, 23.1%
     - 222.2 ps, 30.6%
   * - detailed route iterations to no violation
     - 27 (0 to 26)
     - 10
     - 7
   * - flat timing, setup and hold
     - +49.7 ps, +11.2 ps
     - +38.2 ps, +8.2 ps
     - +34.6 ps, +9.8 ps
   * - insertion and skew, ``func`` at the slow corner
     - 516.3 ps, 67.4 ps
     - 516.6 ps, 63.6 ps
     - 513.6 ps, 61.7 ps

The new pair took the lane's worst ``VSS`` drop down by 0.63 points. The map of rebuild_bb54170 is in
``runs/img/respin_top_shift_vss_bb54170.png``, and that of this run in ``runs/img/pcse_top_shift_ir.png``.
The top's worst slew rose to 0.307 ns, 4% under the limit, on a data input of the intake's coefficient
register. The top's ECO stage reports such pins and leaves them, so it stands as sign-off measured it.

Release run
-----------

One ``make signoff`` from a fresh clone of 9f6a699, with ``build/`` empty and without ``SIGNOFF_RECORD``
(run rebuild_9f6a699), gave SIGNOFF PASS on both levels with every project step passing, and its layouts
have the same DEF and netlists as this record's (``runs/release_1.3.rst``).
