Pachino-CSE design review
=========================

The review read the plan against the requirements. It worked concrete cases through the plan (areas and pin
counts against the floorplan, timing budgets across the boundary and the corners, the clock and power plans,
and the design's own hazards), recomputed its budgets, and kept only the faults that a failing case shows.
R16 to R19 came from a further reading of the plan. Every fix below is in the specification. R20 to R26
came from reading the first full pass, R27 to R30 from the passes up to release 1.0, R31 and R32 from
the passes after it, and R33 to R35 from the findings of release 1.3, whose status is that of release
1.4's release run (commit 20077aa, run relocate_20077aa). R36 to R46 belong to release 2.0, the full-rate
block at P = 8. R36 to R44 give the status of its first full pass (run full_rate_pass1) unless they name a
later run (the second pass, full_rate_pass2, or the rebuild rebuild_0545381), and R45 and R46, found
after the first pass, that of the second, which is not signed off. The status of the others gives the result of the covering test or run in the build of release 1.3
(commit 9f6a699, run name rebuild_9f6a699), which one ``make signoff`` made from a clean checkout, with the design at
P = 6. Release 1.3 is a full-layer respin of both levels, and where its changes bear on an item, the status
says so. Where that build does not repeat a test, the status names the earlier run and says whether its
result still holds.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - R1
     - After reset, an engine's second sector went into the other slot of SRAM 0. Its staged locator could
       enter only context 0, which left contexts 1 to 3 idle (about 2.06 GB/s), or it entered context 1,
       whose SRAM doesn't hold the sector, and the sector was never corrected.
     - serious
     - Sector k of an engine goes to SRAM k mod 4 and context k mod 4. ``din_free`` shows only the slot whose
       turn it is, and a staged locator loads only into its own context.
     - bench run ``basic``
     - passes on the RTL and on the synthesized and final netlists (release 1.3, sign-off bench and
       gatesim)
   * - R2
     - At P other than 8, a visit can straddle two words (P = 6, visit 1437, positions 8622 to 8627), the
       last visit tests positions above 8751, and at P = 6 and 9 one visit mixes parity and data. A root was
       then counted and not flipped without a flag, a root outside the code was counted, or the neighbouring
       slot was corrupted. A second read-modify-write one cycle behind the first also wrote six cycles after
       the root.
     - serious
     - Positions at or above 8752 are masked, only positions 560 to 8751 are written, and a straddling visit
       makes a second read-modify-write. Word addresses come from the visit number alongside the array, so
       both writes land within five cycles of the root.
     - bench run ``positions``, and ``tests/run_positions.sh`` at P = 6 to 10
     - passes at P = 6 on the RTL and both netlists (release 1.3, sign-off bench and gatesim). At P = 7 to 10
       ``tests/run_positions.sh`` passed 8 of 8 runs (``positions`` and ``workload`` at P = 6, 7, 9 and
       10) on the RTL of release 1.3, run from a clone of 9f6a699 (``rtl/`` as in e4f565d, where the
       threshold rule entered). The script does not run P = 8, which last passed by hand in the record
       "Code coverage of the RTL", on RTL without the threshold rule
   * - R3
     - A locator with ``loc_last`` on beat 3 was dropped without a sequence number. Every later data sector
       was then corrected with the next sector's locator and went out flagged correctable.
     - serious
     - Packet length is fixed by type. A malformed locator keeps its sequence number, and its sector goes out
       unchanged and uncorrectable. An unknown type takes no number. ``loc_error`` and ``din_error`` are
       sticky.
     - bench run ``malformed``
     - passes on the RTL and both netlists (release 1.3, sign-off bench and gatesim)
   * - R4
     - A configuration packet with mask 0000 stopped all dispatch. No locator was freed, the queue filled,
       and the packet that would enable the engines again waited behind it.
     - serious
     - A zero mask is malformed and leaves the mask unchanged. The mask resets to 1111.
     - bench run ``config``
     - passes on the RTL and both netlists (release 1.3, sign-off bench and gatesim)
   * - R5
     - With the queue indexed by sequence number modulo 64, engines that took their locators out of order
       held ``loc_ready`` low with fewer than 64 locators pending.
     - minor
     - Entries come from a free list, with a table from sequence number to entry.
     - bench run ``pending``
     - passes on the RTL and both netlists (release 1.3, sign-off bench and gatesim)
   * - R6
     - The bypass of the read-modify-write pipeline could never be used, because no read meets a word in
       flight. It was dead logic whose mutants no test can kill.
     - minor
     - No bypass. Corrections have the SRAM's top priority, visits of one context are four cycles apart, and
       a drain starts after the last write. Assertions check the three rules.
     - assertions in ``pcse_merge`` on every bench run
     - pass on every bench run of the RTL (release 1.3, sign-off bench)
   * - R7
     - At P = 8 the ideal 514.9 MB/s a position is 0.46% above the 512.5 goal, and the output is bursty
       within the 4376-cycle period, so a loosely chosen window misreads the throughput by more than the
       margin. At P = 6 the margin is 0.44% over a 5836-cycle period.
     - minor
     - The window runs from the end of sector j to the end of sector j + 16 m, at the same phase of the
       period.
     - window of the bench run ``workload``
     - passes, 514.75 MB/s a position at P = 6 (release 1.3, sign-off goals)
   * - R8
     - In capture, four aligned scan clocks from separate pins gave hold between the top and engines 1 to 3
       no common-path credit (about 56 ps of derate on 560 ps of insertion, -4 ps of hold at FF before any
       skew) on about 1,300 boundary bits, and tester skew was not modelled.
     - minor
     - Capture clocks every group from ``scan_clk0`` through a common trunk. The shift constraints add an
       inter-clock uncertainty for tester skew.
     - sign-off hold in capture at both levels, and flat timing in capture
     - closed: capture hold +37.7 ps at the slow corner and +9.8 ps at the fast in the top's sign-off, and
       +34.6 ps and +9.8 ps in flat timing (release 1.3), against -27.5 ps flat in top_pass6
   * - R9
     - With the staggered waveforms, the aligned capture edge can't follow the last shift edge of group 3
       directly, and a change of ``scan_en`` was never timed: every sign-off mode held it by case analysis,
       and the protocol gave no time from its change to the next scan clock edge.
     - moderate
     - Every scan clock stays low for one period between shift and capture in both directions, and
       ``scan_en`` changes only then, at least 2.5 ns before the next scan clock edge. The ``capture``
       constraints of both levels leave ``scan_en`` free and time it in that window, at the top to every
       scan flop, clock gate, engine pin and clock multiplexer select (a data check against the clock that
       the select gates), and in an engine from 3.5 ns after the edge to every scan flop and clock gate.
     - sign-off setup and hold in ``capture`` at both corners of both levels, and the scan shift
       simulation on the final netlists for the stitching and the protocol's order
     - closed in the second pass (run full_rate_pass2): ``capture`` setup +703.2 ps in the engine's sign-off
       (``scan_en`` to the staging register's input slice) and +1,022.7 ps in the top's (``scan_en`` to a
       queue SRAM's clock gate) at the slow corner, with the multiplexer data checks in the mode; hold
       +9.8 ps and +8.2 ps at the fast corner. The scan shift simulation passes on both final netlists and
       fails if its stimulus moves ``scan_en`` within a limit that it does not meet (6 ns, seen once)
   * - R10
     - With every SRAM at its full 3 or 4 mW, the block drew 188 mW on 300 x 200 um (3.1 W/mm2). Scaled from
       the kit's figures, the top alone read 2.5% at peak and 3.2% at 1.25 times peak, and one source point
       a bump read twice that.
     - serious
     - SRAM estimates are scaled by their access rate (about 6% busy at P = 6), the die grows because
       utilization counts the macros (R12), sources are pad-sized, the drop is split 0.4% and 2.0%, and the
       M8 and M9 straps are sized from a trial IR run. In release 1.3 the spine's logic lane has one more M5
       pair, 1.4 um short of its row ends beside the SRAM column (``flow/top/geometry.tcl``,
       ``flow/top/pdn.tcl``).
     - sign-off IR at both levels, and the shift-mode IR map
     - closed: engine 0.218% in the workload and 0.181% in the shift map, top 1.268% on ``VDD`` and 1.379%
       on ``VSS`` in the workload and 1.757% in the shift map (group 0, ``VDD``), each within its share
       (release 1.3, record "IR maps"). The first top of release 1.3 (rebuild_bb54170) read 2.100% on
       ``VSS`` in group 0 at a clock leaf buffer at the east end of a lane row, where the rails ran 4.85 um
       past the last M5 pair beside the SRAM column. With the added pair, that map reads 1.471% (record
       "Top of the respin"). Release 1.1 (rebuild_3b108b1) read 1.871% on it
   * - R11
     - Turned a quarter, ``fakeram7_64x256`` puts its 521 M4 pins, 0.048 um apart, on a horizontal edge,
       where adjacent V4 cuts stand 0.024 um apart against a 0.034 um rule. Only every other pin can be
       reached, and the 46.8 um macro fills a 50 um spine.
     - serious
     - The queue SRAMs stay in R0, MY, MX or R180, in a column on one side of the spine with their pins facing
       a logic lane of about 17 um.
     - floorplan check in CI, and global routing of the top
     - closed: the three queue SRAMs stand in R0 in one column at x = 179.28 um with a lane of 17.28 um
       (target checks), and the top routed to no violation (release 1.3)
   * - R12
     - The plan counted utilization without macros (44.8% for a 125 x 95 um engine), while the sign-off
       figure counts cells, taps and macros and reads 57.9% for the same engine.
     - serious
     - Utilization counts cells, taps and macros over the core and is measured by the project's own script.
       The engine's core is sized from its synthesized area for 46%, 156.06 x 113.40 um at P = 6.
     - floorplan check in CI, utilization of the routed engine, and the die area goal at RTL freeze
     - closed: utilization 46.1% with the engine's 320 spare cells (target checks), and the die area goals
       set at freeze are met with 18,136 and 94,928 um2 (sign-off goals, release 1.3)
   * - R13
     - A split of 330 ps to an engine pin and 230 ps inside is 588 ps with the late derate, 7 ps under the
       595 ps limit, and RVT clock buffers over about 220 um of tree exceed it.
     - minor
     - 300 ps and 250 ps (578 ps derated), LVT clock buffers, and the split checked against the first trial
       tree of each level.
     - the project's insertion-delay script on the final layout
     - closed: insertion 513.6 ps at most in every mode at both corners (release 1.3), against 686.1 ps in
       top_pass6. The stage budget is in the specification's section Clock tree
   * - R14
     - The engine's 450 ps outside delay also served as its hold budget, so the engine's flow repaired no
       port hold. The true outside minimum at FF is about 37 ps, and flat hold slack goes negative once skew
       passes 12 ps.
     - minor
     - A minimum of 0 on the engine's ports for hold.
     - flat timing in every mode at the fast corner
     - closed: flat hold +9.8 ps at the fast corner and +34.6 ps at the slow corner in every mode
       (release 1.3)
   * - R15
     - The clock trees were planned on M5 to M7, while an engine may route only M1 to M6.
     - minor
     - The engine's tree uses M5 and M6, and M7 is used only by the top.
     - sign-off routing layer check of the engine
     - closed: the engine's routing check finds no net above M6, and the project's layer checks pass
       (release 1.3)
   * - R16
     - With an insertion delay of about 550 ps (578 ps derated), 360 ps outside and 27 ps of uncertainty, a
       ``dout_*`` path timed from the ``clk`` pin is late on the launching edge alone (965 ps against
       909 ps).
     - serious
     - Port budgets count from the mean clock arrival at the port registers, as the sign-off timing does.
       The egress output registers are placed at the east pins, and the integration notes give the insertion
       delay that the chip must match.
     - sign-off port timing and skew of the top
     - closed: top setup +44.8 ps in ``func`` at the slow corner with every port path met, the worst at
       ``loc_data[11]`` into the intake's input slice and the worst output at ``dout_data[125]``
       (+64.2 ps), and flat setup +34.6 ps on the same ``loc_data[11]`` path (release 1.3). In the engine,
       the buffers that ``flow/engine/leaf_reach.tcl`` gives registers far from their leaf keep the port
       register ``u_sbuf/write_pointer`` 26.0 ps from the port registers' mean at the slow corner, within
       45.5 ps
   * - R17
     - More than 64 sequence numbers can be pending. With engine 1 alone enabled holding sectors 0 to 7
       while the other engines race ahead, locator 69 aliased 5 in a 64-entry table.
     - serious
     - 7-bit sequence numbers, a 128-entry table, and ``loc_ready`` held low while the next number would
       equal the oldest pending one modulo 128.
     - bench run ``alias`` for the failing case, and ``make formal`` (``tests/formal/run.sh``) and
       ``tests/formal/pdr.sh`` for the two 128-number guards of the intake and the dispatcher.
     - closed. The ``alias`` run passes on the RTL and both netlists (release 1.3). With 6-bit numbers it
       fails, as the record "Cases from the second reading of the plan" shows, which also derives by hand
       that no legal stream reaches either guard. On the RTL of release 1.3, ``make formal`` proved both guards
       unreachable on ``pcse_top`` in functional mode, with each engine reduced to its staging register and
       every engine, data and configuration behaviour left free. On the present RTL its proof fails on the
       four ``skip_turn`` invariants, because the harness lets an engine hold its staging register for any
       time. On release 1.3's RTL the induction step of the 1,989 assertions of the invariant set passed
       one assertion at a time (``tests/formal/split.sh``, Yices), and so did the base case; mutants of
       both guards failed as they should, and the intake mutant also failed the split. ``make formal``
       from a clone of 9f6a699 gave 5 passed and 0 failed, with the proof passed in 1,295 s and its base
       case in 28.6 s. That proof covered one reset from power-up and not test mode, and it rested on one
       solver: of 13 checks run again in Z3, 10 passed and 3 timed out (record "Formal checks of the
       sequence guards")
   * - R18
     - Two offset arrays of 30 bumps a rail put bumps of the two rails 35 um apart on a 50 um pitch, so the
       IR sources and strap sizing rested on sites that can't exist.
     - serious
     - One 50 um array with ``VDD`` and ``VSS`` on alternating sites, 20 a rail on the die derived for
       P = 6. The IR sources and the M8 and M9 strap sizing use the real sites.
     - sign-off IR run of the top
     - closed: the bump script laid one array with the rails alternating, 20 bumps a rail with 150
       source points on ``VDD`` and 120 on ``VSS``, and the top's sign-off checked that its configuration
       holds the same list. The top's functional drop is within its share on both rails, 1.268% on ``VDD``
       and 1.379% on ``VSS`` (release 1.3). The shift map uses the same sources, and R10 gives its result
   * - R19
     - The plan did not say what data an uncorrectable sector carries, so the bench and the RTL could
       disagree on a sector with a root mismatch or a degree above 40.
     - minor
     - A root mismatch keeps the flips found. A degree above 40, and so a malformed locator (degree 63),
       flips nothing and returns raw data. ``dout_uncorrectable`` does not imply raw data.
     - bench run ``uncorrectable``
     - passes on the RTL and both netlists (release 1.3, sign-off bench and gatesim)
   * - R20
     - The routed picture in the README was the viewer's heat map, in which the engines, SRAMs, spine,
       channel and trunks could not be told apart.
     - minor
     - Plain routed pictures of each level, drawn on the upper layers with macro outlines and no heat map
       (``flow/scripts/routed_image.tcl``).
     - ``make engine-final-image`` and ``make top-final-image``
     - closed: ``make signoff`` drew both pictures from the final layouts (``runs/img/pcse_top_final.png``
       and ``runs/img/pcse_engine_final.png``, release 1.3)
   * - R21
     - Capture puts every group on ``scan_clk0``, but the balance set only ``clk``, whose trunk held 131 ps of
       the tree builder's delay buffers that the scan trunks lacked: 227.6 ps of capture skew.
     - serious
     - The balance script removes the tree builder's delay buffers on the trunks and balances after the
       multiplexers, where every mode sees it.
     - the project's clock tree script in every mode
     - closed: capture skew 62.1 ps at the slow corner and 63.6 ps at the fast, against 61.7 ps and
       63.6 ps in ``func`` (release 1.3)
   * - R22
     - The top's core equalled its die, so the south row's VSS rail lay on the die edge with no via, and 399
       pins hung on it.
     - serious
     - The core is one row inside the die at the south and north edges.
     - sign-off grid and IR checks of the top
     - closed: both supply nets in one piece and both rails analysed, on a grid with M5 pairs of their own
       in the side margins and one more in the spine's lane (release 1.3, sign-off grid and IR)
   * - R23
     - The top's repair kept no slew margin, while the engine's 15% margin cleared the same class.
     - minor
     - 15% slew and load margins at the top.
     - sign-off electrical check of the top
     - 244 pins over to 119 (top_pass7), 50 with a 30% margin (release 1.0), then 2 with the repeaters
       kept in place (R31). Closed with repeaters along the global route (R32), with no pin over in any
       mode or corner and the worst at 0.277 ns on a scan port net (release 1.1, rebuild_3b108b1). In
       release 1.3 no pin is over. The worst is 0.307 ns at the slow corner, 4% under the limit, at a data
       input of the intake's coefficient register (``u_intake.coefficient_tail[93]$_DFF_P_/D``), and
       0.253 ns at the fast corner (``_22064_/C``). The top's own chains read at most 222.2 ps (R32)
   * - R24
     - The data-in and locator paths crossed 170 um of channel with no planned repeaters, and 28 of them
       crossed it two to four times, through repeaters left at the west pins after their logic moved to
       the spine.
     - serious
     - Repeaters whose pins' centroid lies in the spine move there with their logic
       (``flow/top/channel.tcl``). From release 1.3 the centroid counts the cells at the far ends of a
       chain of repeaters, so that such a chain comes back with its logic.
     - sign-off setup of the top and flat timing
     - -80.4 to -38.9 ps at the top and -113.1 to -66.3 ps flat (top_pass7), then -29.7 and -52.8 ps and
       -47.2 ps flat (release 1.0). Closed with the repeaters kept in place (R31), +49.7 ps flat in
       release 1.1 (rebuild_3b108b1). Before the chain rule, ``din_valid`` ran out to the west edge and
       back through ten repeaters (-123.2 ps at global route, respin_top_1). Release 1.3 reads +79.6 ps on
       the worst data-in port register, +44.8 ps on the worst locator port register and +64.2 ps on the
       worst output port at the top, and +34.6 ps flat. No wire and register budget split has been written
   * - R25
     - The engine's placement leaves its northwest nearly empty while the XOR array sits denser than 46%.
     - minor
     - A trial placed the engine at a target density of 0.50 against the flow's 0.60. The tree came
       1.9 ps later and spread 3 ps wider with five more buffers, and setup at global route gained 9 ps for
       8% more wire. The placement stays at 0.60.
     - trial engine_r25 against engine pass 9 (the engine record, "Placement density against the tree")
     - closed: spreading serves neither the tree nor a timing need. The trial was made on the layout of
       engine pass 9, which release 1.1 kept. It is not repeated for release 1.3, whose engine is a new
       layout at the same density of 0.60
   * - R26
     - Skew across the hierarchy matched means only: the top's registers start at 450.8 ps while
       ``u_engine1``, whose routed branch is 35 ps longer than the others, ends at 565.6 ps.
     - serious
     - The balance script brings each engine pin to the latest before matching the top.
     - the project's clock tree script
     - 114.8 ps in ``func`` (top_pass7). Closed with a buffer beside each engine pin as well (R27), 67.4 ps
       in ``func`` at the slow corner in release 1.1 (rebuild_3b108b1). Release 1.3 reads 61.7 ps in
       ``func`` at the slow corner and at most 63.6 ps in every mode at both corners. The balance script
       leaves the spare flops out of the top's mean, because their tied clocks have no arrival, which
       stopped the tree stage of the spare cell trial
   * - R27
     - The branch buffer to each engine's clock pin stood at the multiplexers, 45 to 80 um from the pins,
       and the engine's 22 fF hung on that wire: the routed branch to ``u_engine1`` read 2.45 kohm and 51 ps
       at the fast corner, while the placement estimate on which the balance works read the four alike.
     - serious
     - A BUFx16f beside each engine's clock pin (``flow/top/clock_balance.tcl``).
     - the project's clock tree script
     - closed: skew 61.7 ps in ``func`` at the slow corner, and every mode passing at both corners
       (release 1.3)
   * - R28
     - Slew and hold that the flow met on its estimates missed on the routed wires by a few picoseconds or
       a few percent (the release engine: one pin at 0.3378 ns), and the ECO stage only reported them.
     - serious
     - The ECO stage buffers each pin within 5% of the slew limit and each endpoint under its hold margin
       from the flow's own extraction, and routes every signal net again (``flow/scripts/eco.tcl``).
     - sign-off of the ECO'd engine
     - closed: the engine's ECO stage found 2 pins within 5% of the slew limit or over it (``scan_out[8]``
       at 357.3 ps and ``scan_out[6]`` at 327.8 ps) and 3 endpoints under 5 ps of hold slack, and added
       3 buffers, after which its own extraction read no pin over the limit and a worst hold slack of
       5.6 ps. The engine passes sign-off. The top's stage only reports. It found one pin within 5% of the
       slew limit, ``u_intake.coefficient_tail[93]$_DFF_P_/D`` at 307.2 ps, and no hold slack under 3 ps,
       and left the pin as it was. Sign-off reads it at 0.307 ns, under the limit (release 1.3). The top's
       slew pins of top_pass9 were closed in the flow instead (R32)
   * - R29
     - The engine's timing views state no slew limit at its input pins, so sign-off does not judge the slew
       that the top drives into them; a trial top read up to 1.82 ns at ``u_engine1/scan_in[1]``.
     - serious
     - The engine's views and hand-off Liberty give every input the kit's 320 ps limit
       (``flow/scripts/write_views.tcl``, ``flow/handoff/liberty_supply.py``).
     - sign-off electrical check of the top, which now judges the engine pins
     - closed: every signal input of the engine's views carries the 320 ps limit, and the top's electrical
       check finds no pin over it in any mode or corner (release 1.3)
   * - R30
     - The top's detailed router left one M6 short at the east edge of ``u_engine0`` after 57 iterations in
       the release build.
     - serious
     - None up to release 1.1. The detailed router of top_pass9 reached 0 violations in 27 iterations,
       after lingering near 100 on the din and loc pins at the west edge, where the M5 straps' via stacks
       stand at x = 0.3 um. In release 1.3 each side margin has its own M5 pair at its inner side, 2.64 um
       from the die edge, and the south pins keep 0.12 um from every M5 strap (``flow/top/geometry.tcl``,
       ``flow/top/pdn.tcl``, ``flow/top/pins.tcl``).
     - sign-off routing and DRC checks of the top
     - closed: the detailed router reached 0 violations in 7 iterations (9,779, 1,877, 1,906, 177, 6, 1
       and 0 violations) in a route step of 43 min, and routing and DRC pass (release 1.3). Release 1.1
       (rebuild_3b108b1) took 27 iterations and stayed between 59 and 175 violations from its fourth to
       its twentieth, much as top_pass9 lingered near 100 at the west-edge straps
   * - R31
     - The fence script sent every flow repeater that lay over an engine or across the fence's edge to the
       spine with the logic, so 493 repeaters of release 1.0 moved 30 to 117 um at legalization, and the
       channel runs between them grew long.
     - serious
     - Such repeaters move to the nearest place inside the fence and join its group
       (``flow/top/channel_fence.tcl``). Repeaters that the global route's repair adds over an engine are
       still placed by the legalizer alone.
     - sign-off setup and slew of the top, flat timing
     - closed: setup from -52.8 ps (release 1.0) to +47.3 ps (release 1.1, rebuild_3b108b1) and +44.8 ps
       (release 1.3), with no slew pin over. The 2 slew pins that top_pass9 left had another cause (R32)
   * - R32
     - Two scan inputs of the top's own chains were buffered from the south margin straight to the channel
       across ``u_engine2``. The global route went round the engine, up the spine's west edge on M2 and M3,
       on up to 245 um, and its repair split the net on the Steiner tree, so both loads kept 0.415 and
       0.350 ns of slew.
     - serious
     - A step after the global route's repair puts a repeater every 100 um along the route of each net
       whose load is within 10% of its slew limit, on free sites off the macros
       (``flow/top/route_slew.tcl``). From release 1.3 each of the top's chains runs out and back along a
       strip of the spine from its corner ports (``flow/scripts/scan_stitch.tcl``).
     - sign-off electrical check of the top
     - closed: in release 1.1 (rebuild_3b108b1) the step put the same three repeaters on the spine's west
       edge, and the worst pin read 0.277 ns on a scan port net. In release 1.3 no load pin came within 10%
       of its limit after the global route, so the step put none, and no pin is over the limit. The worst
       slew on the top's own chains is 222.2 ps at ``wire6573/A``, 30.6% under the limit
       (``make scan-slew``), against 277.2 ps and 13.4% in release 1.1. The top's worst pin, 0.307 ns, is
       on a logic net (R23)
   * - R33
     - The engine's Liberty carried nominal setup and hold checks timed at an ideal input slew, and one
       clock-to-output arc with the latest arrival that also served hold. A top timed on it read setup into
       an engine 11.7 to 69.3 ps better and hold out of an engine up to 19.9 ps better than flat timing of
       the same layouts (release 1.3).
     - moderate
     - With ``VIEW_BOUNDARY_ARCS=1`` the views carry derated checks as tables over the input slew and an
       earliest clock-to-output arc (``flow/scripts/view_boundary_arcs.tcl``), in the flow's views and in
       the hand-off's models from release 1.4. Release 1.3's views stay as they were, so that
       ``make signoff`` rebuilds release 1.3.
     - top sign-off of release 1.4, hand-off check, the comparison in the record "Release 1.4"
     - closed: on corrected views the top agreed with flat timing of release 1.3's layouts within 3.4 ps on
       hold and 8.6 ps on setup across the boundary. The whole-block gap (+34.6 ps flat against +44.8 ps)
       is the port budgets' reference register, which flat timing takes over every register of the block
   * - R34
     - Release 1.2's functional ECO rerouted 73 nets beyond its patch, the clock nets ``clk``,
       ``clk_regs`` and ``array_clk`` among them, because its detailed router took every net with a guide
       as its own and ripped up each window in its passes over the whole die.
     - moderate
     - A metal-only change routes its nets in a session of their own in which every other routed net is a
       special net with its shapes held (``flow/eco/hold_route.py``), and splices the wires back
       (``flow/eco/splice_wires.py``).
     - [frozen] and the ``nets_rerouted`` goal of the change's sign-off
     - closed: release 1.4 rerouted the 5 nets of its plan and no other
   * - R35
     - The top's worst slew rose to 0.307 ns, 4% under the limit, on ``u_intake.head_data[125]``, whose
       ``INVx1`` driver read 190.5 ps at the global route's repair and 232.9 ps after a later legalization
       moved it, and no step held the 30% margin after that.
     - minor
     - The next full-layer change of the top runs ``repair_design`` once more after the global route step's
       last incremental route, before the route slew step. The top is frozen in release 1.4.
     - sign-off electrical check of the top
     - open: 0.307 ns in release 1.4, as in release 1.3
   * - R36
     - The engine's cell area grows about 12% at P = 8, most of it XOR array that toggles in shift. The top's
       group 0 shift load rises from 73.4 to about 77.6 mW, and its drop from 1.757% to about 1.86 to 1.95%
       against the 2.0% share, while a die under 266 um tall keeps five bump rows.
     - serious
     - The top's shift map was drawn on the trial top with the P = 8 engines' shift power before the outline
       was fixed (``SHIFT_IR_TRIAL=place``, record "Trial IR of the full-rate top"): 1.785% in group 0 on
       ``VDD`` scaled by release 1.3's offset, 1.843% by load alone, so the derived outline of
       390.744 x 258.120 um with five bump rows and the present grid was kept. A sixth row would cost about
       3% of die area.
     - shift IR map and sign-off ir of the first full pass
     - closed on the first pass: the shift map read 1.657% at worst (group 1, ``VSS``) and 1.384% in group 0 on
       ``VDD``, the engine 0.343%, and the top's sign-off ir 1.106% and 1.374% on the new bump sources
   * - R37
     - The plan said LVT clock buffers and 40 ps of skew inside an engine. The signed-off trees are SLVT, and
       the P = 8 trunk and engines add about 15 ps, so a tree built to the plan's text would miss 595 ps.
     - serious
     - SLVT clock buffers as built, 50 ps of skew inside an engine, and the split recomputed from the
       full-rate block's trial tree (section Clock tree of the specification).
     - clock tree script in every mode at both corners on the first full pass
     - closed on the first pass: 532.8 ps of insertion and at most 72.3 ps of skew across the hierarchy in every
       mode at both corners, engine port register skew 37.0 ps
   * - R38
     - At P = 8 an engine chain would hold about 485 flops against 443 at the top with ten chains an engine,
       9.5% apart against the 10% balance, and CI already took 20.0 minutes.
     - minor
     - ``NP`` = 11: an engine's 4,844 flops make chains of 440 or 441 against the top's 443 or 444.
     - target checks of the first full pass, CI
     - closed for the chains: 52 chains of 440 to 444 flops, 0.9% apart (target checks of the first pass). CI
       is open: 12 passed in 28.4 minutes on an idle machine (commit 162a6fa), where the engine through global
       placement (598 s) and the top's bench with mutants (332 s) grew
   * - R39
     - Releases 1.x sustain 3088.5 MB/s at P = 6, and the controller needs 4.1 GB/s from each block.
     - serious
     - P = 8 (1094 visits, 4376 cycles a sector), with a locked goal of at least 4096 MB/s in the
       ``workload`` run.
     - bench of the top, ``FIGURE throughput_mbps``
     - closed: 4118.9 MB/s at P = 8 (record "Release 2.0 sources at 8 positions"), against an ideal of 4118.9
   * - R40
     - The positions test ran P = 6, 7, 9 and 10 beside the committed value, so at P = 8 it would have run 8
       only as the committed value and never beside the others.
     - minor
     - ``tests/run_positions.sh`` runs every P from 6 to 10 and fails when the committed value lies outside.
     - positions test
     - closed: 10 passed, 0 failed, every P at its ideal throughput
   * - R41
     - Release 1.4's flag rule lived in a patch applied to a copy, so main's sources, model and testbenches
       still held release 1.3's rule.
     - moderate
     - The rule is folded into ``pcse_merge``, the model, the interface specification and both testbench
       lists, and ``tb/`` equals the locked testbench byte for byte. Release 1.3's rule is a fault of the
       engine's sign-off (``tests/cases/count_only_flag.patch``) that the ``relocate`` run must catch.
     - sign-off lock, bench and faults
     - closed: ``tb/`` equals the locked testbench, the lock check passed, and both faults were caught in
       the engine's sign-off (faults 2 of 2)
   * - R42
     - The port budgets counted from the register nearest the mean clock arrival in each session, which moved
       in release 1.4 (a metal-only change) on femtoseconds of extracted arrival, and which at the tree stage
       of release 1.3 stood 1.26% from the mean on sign-off's extraction.
     - moderate
     - The engine's constraints take the register that ``at_mean_arrival`` picks in each session, nearest the
       mean at every corner loaded. Sessions that write views or hand-off constraints load one corner and
       stop on an offset beyond 0.5 ps, and the hand-off check holds each resolved file to one register.
     - view sessions, hand-off check, sign-off sdc and clocks
     - closed: in the rebuild of both levels from synthesis at 0545381 (run rebuild_0545381), the view and
       hand-off sessions picked registers within 0.002 ps of the mean, the hand-off check passed, and the
       engine's sign-off passed sdc (29 of 29) and clocks (15 of 15)
   * - R43
     - The top's worst slew rose to 0.307 ns in releases 1.3 and 1.4, because a legalization after the global
       route step's repair moved a driver with no margin held (R35).
     - minor
     - ``flow/top/route_repair.tcl`` repairs slew and load with the 30% and 20% margins once more after the
       step's last incremental route, and legalizes and routes the changed nets. ``make top-slew`` reports
       the worst slew at every corner with its margin.
     - sign-off electrical, ``make top-slew``
     - open: in the second pass the repair left 252.3 ps at the global route, but the routed top reads
       312.5 ps at ``wire5562/A`` at the slow corner, 2.3% under the limit (first pass 302.8 ps)
   * - R44
     - The engine's M5 strap offsets were numbers tuned to release 1.3's SRAM columns. At P = 8 the wider core
       moves the columns 5.94 um east, and an x16 clock buffer at a row end beside the east column read
       0.448% of functional drop against the 0.4% share.
     - moderate
     - ``flow/engine/pdn.tcl`` counts the offsets from the east column, which gives release 1.3's offsets on
       its geometry.
     - sign-off ir of the engine
     - closed in the second pass: 0.224% on ``VDD`` and 0.216% on ``VSS`` in the engine's sign-off (0.448% in
       the first pass)
   * - R45
     - A locator delivery to an engine whose staging register was full stalled after two beats, and the
       dispatcher's one delivery held every other engine's locator until a context of that engine finished:
       a sector on ``u_engine3`` came out 7,636 cycles after both halves were in, against a search of 4,376.
     - serious
     - An engine keeps ``loc_ready`` low from the last beat of a locator until a context loads it, so the
       dispatcher starts a delivery only into an empty staging register. The interface specification bounds
       the start at 50 cycles after the later half when the context is free.
     - bench run ``stalled_delivery`` (top and engine lists), which fails above search + 50 + 32 cycles
     - closed on the RTL: 7,513 cycles on the previous RTL, 4,401 now, and the run passes at every P from 6
       to 10. The guards' proof is open on the repaired RTL (record "Formal checks of the sequence guards")
   * - R46
     - ``loc_ready`` and ``din_ready`` were high in the cycle in which the top's logic was already in reset,
       so a beat offered then was taken at the edge that cleared the input slice and lost. An engine's
       ``loc_ready``, ``din_ready`` and ``din_free`` were one edge late the same way.
     - moderate
     - Every port's ready register clears on the reset one edge ahead of the logic behind it. The release
       is unchanged.
     - bench runs ``reset_ready`` of both testbenches, and the reset checks of every run
     - closed on the RTL: both fail on the previous RTL (a beat taken at edge 4 of the top's reset and edge
       2 of an engine's) and pass now
