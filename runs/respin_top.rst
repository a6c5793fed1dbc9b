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

What is next
------------

The top is to be routed and signed off on this placement. The detailed route of respin_top_1 was stopped in
its first iteration, when the cause had been found.
