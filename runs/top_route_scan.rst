Top detailed route and scan chain order
=======================================

Two weak points of release 1.1's top layout were traced to their cause and fixed in the floorplan and in
the scan stitching: the detailed router's long plateau at the west edge, and the top's own scan chains,
whose long port nets set the top's worst slew. Both fixes were judged at placement and global route
against release 1.1's build (rebuild_3b108b1), and the top was then routed in detail once and taken to
GDS (run top_route_scan, commits 70197ff and 9a9eee6). The run used release 1.1's engine views and the
same synthesized top netlist as release 1.1 (``1_2_yosys.v`` is byte-equal), at 6 threads.

Detailed route plateau
----------------------

Release 1.1's detailed router fell to 135 violations by its fourth iteration and then stayed between 59 and
175 until its twentieth. Its reports of every fifth iteration put nearly all of them on the ``din_*`` and
``loc_*`` pin nets against ``VSS`` at x = 0.25 to 0.35 um, and the last few on three scan inputs against
``VSS`` at the south edge::

    violation type: Short
        srcs: net:din_data[53] net:VSS
        bbox = (0.2480, 120.1440) - (0.3520, 120.1620) on Layer M4
    violation type: Short
        srcs: net:scan_in[42] net:VSS
        bbox = (5.7590, 0.2480) - (5.7610, 0.3230) on Layer M5

.. list-table::
   :header-rows: 1

   * - report of iteration
     - all
     - west pins against ``VSS`` (x under 1 um)
     - south pins against ``VSS`` (y under 1 um)
     - elsewhere
   * - 5
     - 126
     - 118
     - 4
     - 4
   * - 10
     - 92
     - 81
     - 4
     - 7
   * - 15
     - 59
     - 53
     - 4
     - 2
   * - 20
     - 15
     - 10
     - 4
     - 1
   * - 25
     - 3
     - 0
     - 2
     - 1

The cause is the first M5 strap pair of the grid. With the pitch of 5.4 um from x = 0.3 um, that pair was the
only one in the west margin and stood at the die edge: ``VSS`` at x = 0.24 to 0.36 um and ``VDD`` at 0.432 to
0.552 um, with an M2 to M5 via stack on every rail of its net. The west pins are M4 shapes from x = 0 to
0.192 um, so each pin ended 0.048 um short of the ``VSS`` stacks, whose M4 pads (0.104 x 0.024 um, off the
track grid by 6 nm) block two M4 tracks at every ``VSS`` rail. The first column of port buffers stood at
x = 0.324 um, so their inputs lay under the same pair. About one pin in five had to leave its track within
those 0.048 um. At the south edge, the pins of ``scan_in[40]`` to ``scan_in[44]`` stood under or beside the
M5 pair at x = 5.64 to 5.952 um, where they could not run north on their own tracks. The same pins also made
the grid drop that pair's via stack to the south row (``PDN-0195`` at x = 5.7 um).

The fix is in the grid and the pin plan (``flow/top/geometry.tcl``, ``flow/top/pdn.tcl``,
``flow/top/pins.tcl``):

- The M5 pairs over the spine and the channel keep the 5.4 um pitch from x = 5.7 um. Each side margin gets
  one pair of its own at its inner side, next to the engines' keep-out, 2.64 um from the die edge
  (x = 2.64 to 2.952 um in the west, 375.912 to 376.224 um in the east). The pins and the first two columns
  of port buffers (247 of the 264 west pin buffers in the trial) are then clear of any via stack, and the
  margin rails are fed from one end over at most 2.64 um.
- The south pins pass over every M5 track that comes within 0.12 um of an M5 strap. At 0.096 um the grid
  still dropped the via stack. With 0.12 um, no stack is dropped.

The grid is otherwise unchanged, and so are the bump sources (``make top-bumps`` writes a file equal to
``signoff/pcse_top_bumps.toml``).

Scan chain order
----------------

The top's eight chains (``scan_in[40]`` to ``scan_in[47]``) took consecutive pieces of one serpentine over
5 um bands of the whole die, so chain k started and ended about k / 8 of the way up the spine. Their ports
stand at the southwest corner, so each port net ran along the south margin and then up the spine, and the
longest reached 445 um at placement. The worst slew of the whole top at sign-off was on one of them
(``wire6582/A``, 0.277 ns on ``scan_out[45]``, 13.4% under the 0.32 ns limit).

``flow/scripts/scan_stitch.tcl`` now orders a level that holds partitions (the top) from its ports. Each
chain takes a strip of the spine by x, with the same lengths as before (443 and 444 flops), and runs north
along the strip's west half and back south along its east half. The flop nearest the chain's ``scan_in``
port comes first and the flop nearest its ``scan_out`` port comes last. Every chain therefore starts and ends
at the spine's south end, nearest the corner. The stitching runs after global placement, and the channel
fence later moves about 300 flops from the margins and the channel into the spine's west columns at their
own height. In release 1.1 they landed 3 to 23 um inside the spine's west edge, so the stitching counts
them 10 um inside it. The rule that no chain ends on the reset synchronizer's first stage is kept.

A level without partitions (the engine) keeps the serpentine, and its code is unchanged. On release 1.1's
engine placement (``3_2_place_iop.odb``), the old and the new script connect all 4,721 scan inputs of the
engine alike.

The slew below is the worst at any pin on the top's chains (port buffers, repeaters and scan inputs), at
the slow corner in ``shift``. The stitch length is the sum of the Manhattan distances along each chain,
port to port through the repeaters. The routed length counts the nets that carry scan alone (from each
``scan_in`` port to its first flop, and from the ``scan_out`` buffer of each last flop to its port).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this run
   * - worst slew at placement (placement parasitics)
     - 241.4 ps (``wire6400/A``), 24.6% margin
     - 179.6 ps, 43.9% margin
   * - worst slew at global route (global route parasitics)
     - 221.3 ps (``wire6081/A``), 30.9% margin
     - 197.9 ps (``wire6732/A``), 38.1% margin
   * - worst slew on the routed layout (the flow's extraction)
     - 277.2 ps (``wire6582/A``), 13.4% margin
     - 210.2 ps (``u_egress.dout_data[23]$_DFF_P_/SI``), 34.3% margin
   * - stitch length at placement
     - 15,407 um, of it 5,080 um on port nets
     - 13,010 um, of it 4,099 um on port nets
   * - stitch length at global route
     - 20,703 um, of it 6,875 um on port nets
     - 16,337 um, of it 4,133 um on port nets
   * - longest port net at global route
     - 866 um (``scan_out[46]``)
     - 347 um (``scan_in[46]``)
   * - routed nets that carry scan alone
     - 106 nets, 7,093 um, longest 245.8 um
     - 66 nets, 4,181 um, longest 183.4 um

The routed slew of release 1.1 equals its sign-off figure, so the two columns of that row are measured
alike. The new routed figure has not been through sign-off yet.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this run
   * - global placement overflow when reverted (``GPL-0999``)
     - 0.208
     - 0.191
   * - legalized wire length (HPWL)
     - 304,109 um
     - 306,287 um
   * - port buffers and repeaters of ``repair_design`` after placement
     - 529 on 518 nets
     - 513 on 505 nets
   * - setup after the tree's repair (flow estimate)
     - +61.2 ps
     - +64.2 ps
   * - hold buffers of the tree step
     - 3,968
     - 3,887
   * - global route overflow
     - 0
     - 0
   * - global route wire length
     - 402,543 um
     - 399,442 um
   * - setup at global route, before and after its repair
     - +39.6 ps, +61.6 ps
     - +42.4 ps, +49.8 ps
   * - hold at global route after its repair
     - +15.0 ps
     - +12.6 ps
   * - repeaters of the route slew step (``route_slew``)
     - 3, on ``scan_in[46]`` and ``scan_in[41]``
     - 1, on a net at the southwest corner

The setup figure after the global route's repair is 11.8 ps lower. Its endpoint is the enable of
``u_egress.u_spare_icg``, from ``dout_ready``, whose data arrival is the same as in release 1.1 (1,096 ps
against 1,098 ps). The gate's clock arrives 21 ps earlier (310.4 ps against 331.4 ps), which is a
difference of the rebuilt tree, not of the grid or the chains.

Detailed route
--------------

The trial ran ``make top-route NUM_CORES=6`` from the global route above. The router skipped iterations 12
to 14 of the trial and 21 and 22 of release 1.1.

.. list-table::
   :header-rows: 1

   * - iteration
     - release 1.1 (8 threads)
     - this run (6 threads)
   * - 0
     - 10,554
     - 11,032
   * - 1
     - 2,455
     - 2,749
   * - 2
     - 2,108
     - 2,726
   * - 3
     - 284
     - 345
   * - 4
     - 135
     - 32
   * - 5
     - 126
     - 30
   * - 8
     - 113
     - 26
   * - 9
     - 106
     - 2
   * - 10
     - 92
     - 2
   * - 16
     - 59
     - 2
   * - 17
     - 175
     - 2
   * - 20
     - 15
     - 2
   * - 21 to 25
     - 5 to 3
     - 1
   * - 26
     - 0
     - 0
   * - wire length, vias
     - 355,001 um, 270,583
     - 353,197 um, 269,260
   * - elapsed time, user CPU time of the stage
     - 1 h 22 min, 19,954 s
     - 1 h 38 min, 25,059 s

No violation of the trial lay at the west or the south edge in any report. The plateau is gone, but the count
of iterations is not lower. At iteration 5, 27 of the 30 violations were at the five clock multiplexers in
the spine at the middle of the channel (x = 173 to 178 um, y = 125 to 130 um, on the select nets of
``u_clkmux_engine0``), where release 1.1 also kept one to four violations until its last iterations. The
ninth iteration cleared them and took 21 minutes of the stage (117 CPU minutes). From then on one short
was left between the net that drives ``u_engine0/scan_in[8]`` and the engine's own obstruction at the pin
(x = 161.9 um, y = 179.1 um, on M5 and M6), which the router took until iteration 26 to move, at under a
minute an iteration.

The flow's extraction of the routed trial (the ECO stage's report) reads setup +57.8 ps and hold +7.3 ps,
against +48.9 ps and +6.2 ps in release 1.1, with no pin within 5% of the slew limit.

Checks of the routed trial
--------------------------

After ``make top-final NUM_CORES=6``, ``signoff run signoff/pcse_top.toml`` ran on the trial with
``--only routing,grid,placement,macros,slack,clocks,electrical,power,ir,drc,lvs`` at 6 jobs. Routing, DRC
(198 of 988 windows), LVS, grid, placement, macros, slack, clocks and electrical passed. Power and IR could
not run, because this build holds no sign-off report of the engine. A second run with ``--only power,ir``,
after ``--only power,ir`` on release 1.1's engine build, passed both, but it counted 0.43 mW of macro power
against 109.2 mW in release 1.2's sign-off, so the engines' own current was left out, and its drop
(1.162% on ``VDD`` at ``clkload0`` in the spine, 1.035% on ``VSS`` beside ``u_engine2``'s clock pin) is
the top's own cells alone. Given release 1.2's engine report (``-D engine_judged=...``), it counted the
same. Neither worst point lies in a margin, where the grid changed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (sign-off)
     - this run (checks above)
   * - setup, worst mode and corner
     - +47.3 ps
     - +62.1 ps (``dout_tag[12]``, ``func`` at SS)
   * - hold, worst mode and corner
     - +11.3 ps
     - +9.0 ps (``u_locq.sequence_valid[102]`` scan input, FF)
   * - worst slew of the top
     - 0.277 ns (``wire6582/A``, a scan port net)
     - 0.292 ns (``_16991_/A1``)
   * - port register skew
     - 21.3 ps
     - 19.9 ps
   * - DRC, routing
     - clean
     - clean
   * - wire length, cells, cell area
     - 355,002 um, 21,907, 3,187.6 um2
     - 353,197 um, 21,797, 3,175.3 um2

The top's worst slew moved from the scan port net to the intake's net ``place5085/Y``, a BUFx5 that the
placement's repair left driving 57 loads over 23 x 16 um. It reads 292 ps at its farthest load, within the limit
but with 8.7% margin. Release 1.1's placement buffered the same loads differently (``wire5959``, a
BUFx16f with 20 of them), so the figure follows the placement's repair rather than either fix.

What was run and what was not
-----------------------------

Run: the top's stages from the floorplan to the GDS at 6 threads, starting from release 1.1's synthesized
top and engine views; the floorplan and target checks (``make top-check``, every item passed, chains of 443
and 444 flops, no chain ending on the synchronizer's first stage); the engine chain comparison above; and
the sign-off checks listed above. The floorplan and global placement were run again after two comment
lines of ``flow/top/geometry.tcl`` and ``flow/top/pins.tcl`` changed, and gave byte-equal databases, so the
later stages were kept. The slew, stitch and routed lengths were measured by OpenROAD sessions on the
databases of both builds (``estimate_parasitics`` at placement and global route, ``extract_parasitics``
with the kit's rules on the routed databases).

Not run: the rest of sign-off (function, logic, the record and the levels check), the IR drop with the
engines' current, the scan shift simulation, flat timing and the clock tree script on the trial, and the
engine with the present RTL. The trial's engine is release 1.1's, so its figures are estimates for
release 1.3, whose engine changes. The clock multiplexer cluster and the engine pin short that kept the
router going are left for a later pass, as is the slew margin of ``place5085``.
