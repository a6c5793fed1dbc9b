Top first full pass
===================

These runs took ``pcse_top`` past placement for the first time, against the engine's own views written one
corner a session (``make engine-views``), and added the scan chains, the clock trunks, the tree and the
fence that keeps the channel plain. Runs that failed are listed with the tool's lines and what changed.

Channel and margins
-------------------

The earlier trial left logic in the channel after legalization (top_run11, 162 cells). The fence is now an
exclusive region over the channel and the margins around the engines, whose only members are the flow's
own buffers and inverters, and which is brought up to date before every legalization
(``flow/top/channel_fence.tcl``). Getting there took these tries:

.. list-table::
   :header-rows: 1

   * - Try
     - Setting
     - Result
   * - 1
     - fence over the channel only
     - ``DPL-0036``: 502 port registers that the global placement had put in the west margin found no
       site within reach, since the channel was closed to them
   * - 2
     - hard blockages over the margins as well
     - ``GPL-0305``: the global placement diverged, with the pin buffers starting inside the blocked margins
   * - 3
     - margins blocked and ports left unbuffered
     - ``GPL-0305`` again
   * - 4
     - margins open to the global placement and fenced after it, logic moved to ten columns of the lane
     - ``DPL-0036``: 759 cells, from the columns at one height and from cells left over the engines
   * - 5
     - nearest free slot of the lane for each moved cell, cells over the engines moved too
     - legal, but the improver moved three fence members out of the region (``DPL-0008``), so it is off
   * - 6
     - as 5, the improver off
     - legal; the tree's own legalization then failed on trunk buffers over ``u_engine2`` (``DPL-0036``)

The legalizer keeps every cell that is not a member out of a region, inclusive or not, so the fence is
removed for the tree step and the global route's repair, whose legalizations run before any hook, and made
again after the tree.

Clock trunks
------------

With the clock pins at the southwest corner and the multiplexers at the block center, the tree builder's
trunk crossed ``u_engine2``, and its own repair put ten buffers over the engine where no site was in reach.
The five trunks are now built alike before the tree builder, along the south margin and up the spine
(``flow/top/clock_trunk.tcl``). The first version, six x12 buffers 40 um apart, timed as follows at the
slow corner with placement parasitics (pass 2 views)::

    clock_trunk_clk_04840/Y (BUFx12_ASAP7_75t_L)       240.7
    u_clkmux_top.u_cell/Y (AO222x2_ASAP7_75t_R)        333.3
    network latency u_engine0/clk                      385.55
    network latency u_locq.u_sram1.u_macro/clk         799.36

The tree builder also inserted 30 delay buffers to balance the top's clock gates against its registers,
which took the top's registers to 880 ps and its own skew to 414 ps. The trunks now have four x24 buffers
about 60 um apart, and the tree builder inserts no delay buffers; the balance script sets the top against
the engines instead.

Pass 2
------

Against the views of engine pass 2, the top reached global routing and failed with seven overflows, all at
the spine's west edge, where the logic moved from the margins stood in slots 1.35 um apart::

    M4              507242        162765           32.09%             1 /  0 /  3
    M6              430502         89555           20.80%             1 /  0 /  3
    [ERROR GRT-0116] Global routing finished with congestion.

Setup after the tree and repair was -112.6 ps, on a data-in port register
(``u_intake.u_din_slice.out_data[78]``). Its input delay counts from the mean arrival of the top's
registers, which the 30 delay buffers had spread over 414 ps, and the path was not analysed further
because the tree was rebuilt. The moved cells now take slots 2.7 um apart across the
whole spine, clear of the SRAMs.

Passes 3 and 4
--------------

Against the views of engine pass 3, with the trunks of four x24 buffers, no delay buffers from the tree
builder and the balance script, the tree step ended with setup at -101.2 ps and hold at +15.0 ps
(placement parasitics, slow corner for setup, both corners for hold). The balance script read the
engines' registers at 721.6 ps and the top's at 767.5 ps, and added four buffers to each engine branch.

The project's clock tree script (``tests/flat_timing/run.sh clock``) on the top's tree netlist with the
engine's final netlist, without parasitics, because neither level's sign-off parasitics exist for this
pair (a development run, which the script marks as such)::

    clock: clk, mode func, slow corner, 22454 sinks: insertion 593.4 ps against the limit of 595 ps, PASS
    clock: clk, mode func, slow corner: skew 147.2 ps (446.2 to 593.4) against the limit of 100 ps, FAIL
      top         3554 sinks  earliest   446.2 ps  latest   593.4 ps
      u_engine0   4725 sinks  earliest   488.9 ps  latest   526.9 ps

With wire delay the insertion is over the limit: the same tree timed with placement parasitics gave 206 ps at the
last trunk buffer, about 300 ps at the multiplexer output and 484 ps at ``u_engine3/clk``, where a weak x4
balance buffer drove the 37 fF branch to the engine pin. The plan's split (300 ps to an engine pin, 250 ps
inside it) is missed on both sides: the engine's own tree is 247 to 341 ps, and the multiplexer and branch
add about 200 ps to the trunk's 206. The next pass needs the engines' trees shorter, the multiplexers nearer
the engine pins or driven by larger cells, and x12 or larger buffers on the branches.

Pass 3's global route (30 congestion iterations) did not converge. A probe of the same database with five
iterations found the overflow at the spine's east edge and over ``u_engine1`` and ``u_engine3`` beside it,
with capacity 0 (only M7 is free over an engine), from nets such as the dispatcher's data bus, whose
repeaters the repair had put in the east channel::

    net3952 u_dispatch.engine_din_data[102]$_DFF_P_ D  at x 163.3
    net3952 place3953 Y BUFx3_ASAP7_75t_L             at x 224.8 (east channel)

Pass 4 routes past the overflow (``-allow_congestion``) so that detailed routing and sign-off can run; its
global route had not finished when this record was written, so no routed top exists and ``signoff`` has
not run on the top's layout. The slots of moved logic across the whole spine, which pass 3 introduced to
cure pass 2's overflow at the west edge, are the first suspect, since pass 2 with the logic lane alone had
overflowed by only 7.

Pass 5: port buffers beside their pins
--------------------------------------

Pass 4's global route ran for 78 minutes and ended with 9,300 overflows, every one in a global-route cell
of capacity 0 over ``u_engine1`` and ``u_engine3``. The congestion report named the top's input nets::

    violation type: Horizontal congestion
        srcs: net:din_data[96]
        comment: capacity:0 usage:1 overflow:1
        bbox = (247.9500, 176.1300) - (248.5200, 176.7000) on Layer -

The port buffer of ``din_data[96]``, whose pin is on the west edge, stood at x = 223 um in the east channel.
The placement step moves each port buffer beside the port of a net with one port, and it took the supply
nets for such nets too, so all 495 port buffers went to the VSS pin at the block center, and the
legalizer spread them into the nearest free sites of the fenced region, mostly in the east channel. Every
west input then crossed the spine twice. With the supply nets left out (``flow/top/channel.tcl``), the
same database routed globally with no overflow:

.. list-table::
   :header-rows: 1

   * - Pass
     - Port buffers away from the edges
     - Global route overflow
     - Wire length (um)
     - Global route time
   * - 4
     - 412 of 417, in the east channel
     - 9,300
     - 715,180
     - 78 min, not converged
   * - 5
     - 2 of 417
     - 0
     - 427,471
     - 2 min

Pass 5 kept the tree of pass 3 and was routed in detail as a preview, outside the staged build, while
pass 6 was built with the engine of pass 4.

Clock insertion
---------------

The top's registers came out late in passes 3 to 5 for two reasons, read from development timing of the
tree databases at the slow corner with clock wires on M5:

- The tree builder balances the top's clock gates and free registers, and the engines' internal trees
  from their views, with chains of x24 delay buffers. Pass 5 had 30 of them, ten in a row ahead of the
  top's free registers, and one on the trunk ahead of three multiplexers.
- Each engine branch was driven by its multiplexer cell alone, 38 fF from the block center to the
  engine pin, with a slew of 0.38 ns and 230 ps from the multiplexer input to the pin.

A trial of the tree with ``-no_insertion_delay`` removed every delay buffer but left the top's gated
registers 300 ps after its free ones, because each clock gate is a leaf of the main tree with a tree of
its own below it. Pass 6 keeps the tree builder's balance of the gates, and shortens the paths instead:
x24 SLVT buffers on the trunks and a branch buffer beside each engine multiplexer, SLVT tree buffers,
the top's twelve clock gates sized from x1 to x4 SLVT (an x1 gate took 123 ps to drive its branch) and the
engine's own tree in SLVT (pass 4). On the pass 5 placement with the pass 3 engine views, this gave::

    clock_balance: 1897 free registers at 689.2 ps, 1657 gated at 686.5 ps
    clock_balance: engine tree 293.9 ps, engines' registers 634.8 ps, top's 687.9 ps

against 721.6 ps and 770.7 ps in pass 5, so the insertion delay is still about 100 ps over the 595 ps
limit. The rest needs the clock gates higher in the top's tree, which is not done in this pass.

Pass 6: engine pass 4, trunk rule and spine straps
--------------------------------------------------

Pass 6 is built by ``make top-final`` against the views of engine pass 4 (commit a807c0f for the tree and
grid, 57de026 and later for the route stage). It adds M5 and M6 straps 5.4 um apart beside the engines, the
clock changes above, and a trunk rule kept to the trunks.

Pass 5's detailed route, run as a preview, converged slowly: 7,308 violations after the first iteration
and 1,731 after the ninth, when it was stopped. The report of its fifth iteration put most of them on the
clock tree's own nets::

    ('Rect Only', 'M5'): 1012, ('Rect Only', 'M4'): 409, ('Short', 'M3'): 194
    net:clknet_N_N_N_top_clk_regs 615, net:clknet_N_u_intake.g_store_clk[N].u_icg.gated_clk 223, ...

The post-tree hook had given the double-width rule to every clock net that fed no register, which took in
60 of the tree builder's nets, and missed the trunk nets themselves. The kit allows only rectangles on M2
to M7, and a double-width wire that meets a via of the default enclosure is not one. With the rule on the
34 trunk nets alone, pass 6's detailed route went from 13,743 violations to 458 in six iterations, and of
those 458, 270 were rectangle-only violations on the trunk nets (``clk``, ``scan_clk0`` to ``scan_clk3``,
the trunk buffers' outputs and ``top_clk``). The detailed route was stopped there and started again from
the same global route with the trunks drawn at the default width and double spacing
(``flow/top/trunk_rule.tcl``, a hook before the detailed route), since the global route had already
reserved the double width.

Pass 6 results
--------------

With the trunks at the default width, the detailed route ended with no violation after 25 iterations
(10 threads). The final report stopped on the flow's own drop analysis (``PSM-0069``, the VSS rail of the
south edge's row) and the GDS merge found no layout for ``pcse_engine``; the final stage now leaves the
analysis to sign-off and merges the engine's GDS. The whole sign-off run is recorded with ``--record`` in
``runs/signoff.csv``. It passed 24 checks, among them DRC (on 198 of 988 windows), LVS as far as the kit
allows, routing, equivalence, the top's clocks (port register skew 17.5 ps), coverage and mutants.
What it found::

    fail connected/VSS: 399 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_928/VSS, FILLER_0_2/VSS, hold9222/VSS, ...
    fail slew/func/SS: 244 pins over; worst u_dispatch.engine_din_data[14]$_DFF_P_/D 0.536 ns (at most 0.32)
    fail setup/func/SS: -0.08044 ns, din_data[88] to u_intake.u_din_slice.out_data[88]$_DFFE_PP_/D; 23 of 8759 endpoints miss
    fail hold/shift/SS: -0.14639 ns, scan_in[13] to u_engine1/scan_in[3]; 2 of 8806 endpoints miss
    fail hold/capture/FF: -0.005785 ns, u_egress.engine_dout_ready[1]$_SDFF_PN0_/QN to u_engine1/dout_ready; 6 of 8806 endpoints miss
    pass drop/VDD: 1.7211 % (at most 2), 12 mV at hold9065 (163.377, 137.97)
    error drop/VSS: VSS is not in one piece; see the check grid
    fail unlisted/func: 41 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage1 (clk), scan_in[39] ...
    fail synth/test=basic,seed=1: fails from seed1, seed2, seed3, ones: %Error: pcse_merge.sv:275: Assertion failed in pcse_top_tb.dut.u_u_engine1.u_merge

The causes, as far as they were read:

- The row on the die's south edge has its VSS rail on the edge, where the grid places no via
  (``PDN-0195``: 10,524 M1 to M2 vias removed at y = 0), so its taps, fillers and the cells placed there
  hang on a rail that no strap feeds. A trial that removed that row before the taps failed the detailed
  placement's region check on the taps of the top row, and was not pursued in this session.
- The top's repair keeps no slew margin. The engine's 15% margin cleared its slew misses in pass 4.
- The data-in port registers sit in the spine, 170 um from their west pins, with 450 ps of the period
  outside the block.
- The shift hold miss is the top's view of an engine scan input, measured against the mean clock arrival
  at the engine pins; the flat timing, with both netlists, reads hold met in ``shift`` (+35.5 ps at the slow
  corner).
- The crossings were the raw reset into its synchronizer and the scan inputs in functional mode. Both are
  now listed in the top's configuration; ``signoff run --only crossings`` then passed.
- The top's bench on the synthesized netlist runs the engines' RTL, whose assertions are checked whenever
  the engine's ``rst_n`` is high. From a random or all-ones start, that input is high in the first cycle,
  before the top's reset reaches it, so an assertion fires at cycle 0. The assertions need a reset seen
  first. That is an RTL change after freeze, with this failing run as its reason, and was not made in this
  session.

The project's own scripts on the final layouts of top_pass6 and engine_pass4:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation (``make scan-sim``)
     - engine 10 chains and the whole block 48 chains pass, through shift, capture and back
   * - targets (``make targets``)
     - every target passes at both levels: channel 11.88 um with no logic cell, 48 chains of 443 to 473
       flops (6.8% apart), SLVT 1.4% of the block's cells
   * - clock tree (``make clock-tree``)
     - insertion 686.1 ps and skew 116.0 ps in ``func`` at the slow corner, 497.1 ps and 122.0 ps at the fast corner (limits 595 ps and 100 ps); ``shift`` slow corner 646 to 676 ps with 193 ps of skew on ``scan_clk0`` and 68 ps on the others; ``capture`` 692.5 ps and 227.6 ps at the slow corner, 502.7 ps and 196.8 ps at the fast corner: FAIL
   * - flat timing (``make flat-timing``)
     - ``func``: setup -113.1 ps on 97 endpoints at the slow corner and -10.9 ps on one at the fast corner, hold met (+2.1 ps at the fast corner); ``shift``: setup met, hold +35.5 ps at the slow corner and -8.6 ps on one endpoint at the fast corner; ``capture``: setup met, hold -27.5 ps on 75 endpoints at the fast corner: FAIL
   * - shift IR map (``tests/shift_ir/run.sh``)
     - engine 0.356% on VDD (pass); top group 0 2.086% on VDD against 2.0%, and no VSS result, because VSS
       is not in one piece

Floorplan and scan targets of the top
-------------------------------------

``make top-check`` on the third pass's placed database, and again on its database after the tree
(``TOP_CHECK_ODB=.../4_cts.odb``), passed every item, the plain channel included::

    PASS  channel-width      11.880 um between the engine rows (at most 12 um)
    PASS  channel-cells      0 logic cells in the channel, 0 of them netlist buffers or inverters
    PASS  engine-chains      40 engine chains, 0 not joined port to pin
    PASS  chain-length       8 complete chains of 443 to 444 flops (at most 500)
    PASS  chain-ends         0 chains end on a synchronizer's first stage, 1 such stages found (expected 1)

The same check on top_run11 had failed on 162 logic cells in the channel. Buffers and inverters that
synthesis made count as logic here, so only the flow's own repeaters may stand in the channel.

Pass 7: the supply rows, the trunks and the channel repeaters
-------------------------------------------------------------

Pass 7 was built against engine pass 5 with the fixes for pass 6's misses, each from a report of pass 6:

- The core is inset by one row at the south and north edges, so that the edge rows' rails lie inside the
  die. Only one of the grid's M2 to M5 via stacks on the south row's VSS rail was then removed
  (``PDN-0195``), against 10,524 in pass 6.
- The clock balance script first removes the tree builder's delay buffers on the trunks and on the engines'
  branches (five in pass 6: one on the shared ``clk`` trunk and four ahead of ``u_clkmux_top``, 131 ps that
  the scan clocks' trunks did not have). It then balances the top's registers against the engines after the
  multiplexers, where every mode sees the same delay. On the tree of pass 7 it removed three and found the
  two means within 12.5 ps (engines 490.2 ps with the view's 222.2 ps tree, top 480.7 ps), so it added no
  buffer. Pass 6 had 82.9 ps of balance buffers ahead of each engine.
- Repeaters that the global placement had left at the west pins, after their logic was moved to the spine,
  move back to the spine (64 of them). In pass 6 the path from ``din_data[88]`` crossed the channel twice,
  through ``place3464`` at x = 2.16 um, between two gates at x = 164.7 and 172.1 um.
- The top's repair keeps 15% slew and load margins, as the engine does.
- The shift constraints count the scan budgets of groups 1 to 3, which clock no register of the top's own,
  from group 0's mean arrival.

Two further changes were tried and taken back. M5 straps every 2.7 um over the top's own cells, for the
shift drop of the spine, took M3 and M4 tracks at their via stacks, and the global route's overflow at its
fifth iteration rose from 2,762 to 42,039, in the spine north of the channel. With the inset core, the
global placement at a density of 0.60 diverged at an overflow of 0.19 and was reverted to that point
(``GPL-0324``), with or without the slew margin and with or without timing-driven placement. At 0.55 it
converged, and pass 7 uses 0.55.

Pass 7's global route ended with no overflow after 25 extra iterations (pass 6: 11). Its detailed route
(8 threads) took 26 iterations to reach no violation. From the tenth iteration it held at about 132, on M4
at the west pins (``din_*`` and ``loc_*``) against the VSS via stacks of the first M5 strap pair at
x = 0.24 um. With the core one row in, VDD and VSS changed places, so the VSS stacks, which stand nearer
the edge than the VDD ones, came beside the pins' tracks. A trial with the core inset by a row pair, which
keeps every rail where pass 6 had it, was started as a fallback and stopped once pass 7 routed clean; its
global placement diverged as well (``GPL-0324``, reverted at an overflow of 0.19).

Pass 7 results
--------------

The timing ECO stage found setup -49.8 ps and hold -17.7 ps in the flow's own extraction, the hold on an
engine-group scan input that the flow's constraints count from the corner pin. Its repair by threshold
voltage alone swapped 72 cells and met setup there (+0.1 ps), but sign-off of that layout found 146 nets
with partial parasitics, about two for each swapped cell, and new hold misses of up to -27 ps from the
data-in pins to the spare registers of the input slice, whose short paths the faster cells had shortened.
The same layout without the swaps has neither. The stage now only reports and passes the database
through, and pass 7's final stage was run again from the routed database.

Sign-off of that final layout passed 24 checks, among them DRC (198 of 988 windows), LVS, routing,
equivalence, the top's clocks, crossings, the bench on the synthesized and final netlists (the RTL change
after freeze), the supply grid with VSS in one piece, and the static drop on both rails. What stays open::

    fail setup/func/SS: -0.038924 ns, din_data[115] to u_intake.u_din_slice.out_data[115]$_DFFE_PP_/D; 23 of 8759 endpoints miss
    fail hold/shift/FF: -0.018887 ns, scan_in[19] to u_engine1/scan_in[9]; 3 of 8806 endpoints miss
    fail hold/func/FF: -3.6e-05 ns, u_intake.coefficient_beat2[88]$_DFF_P_/QN to u_dispatch.shift_beat[0][358]$_DFF_P_/SI; 1 endpoint
    fail slew/func/SS: 119 pins over; worst wire5139/A 0.4278 ns (at most 0.32)

The project's scripts on top_pass7 with engine_pass5:

.. list-table::
   :header-rows: 1

   * - Script
     - Pass 6
     - Pass 7
   * - clock tree, ``func`` slow corner
     - insertion 686.1 ps, skew 116.0 ps
     - insertion 565.6 ps (pass), skew 114.8 ps
   * - clock tree, ``capture`` slow corner
     - 692.5 ps, skew 227.6 ps
     - 565.1 ps (pass), skew 115.3 ps
   * - clock tree, ``shift`` slow corner
     - skew 192.9 ps on ``scan_clk0``
     - 522.7 to 558.4 ps, skew 49.9 to 81.3 ps (pass)
   * - clock tree, fast corner
     - ``func`` skew 122.0 ps
     - ``func`` 121.4 ps and ``capture`` 121.5 ps, ``shift`` 61.9 to 89.9 ps (pass)
   * - flat timing, ``func`` slow corner
     - setup -113.1 ps on 97 endpoints
     - setup -66.3 ps on 106 endpoints
   * - flat timing, fast corner
     - hold -27.5 ps on 75 endpoints in ``capture``
     - hold -0.04 ps on one endpoint in every mode
   * - shift IR, top, worst group
     - 2.086% on VDD, VSS not solved
     - 2.457% on VSS and 2.100% on VDD in group 0; groups 1 to 3 at 2.000% to 2.243%
   * - targets, scan shift simulation
     - pass
     - pass (48 chains of 443 to 473 flops; 10 and 48 chains simulated)

The skew that remains is between the top's registers, which start at 450.8 ps, and ``u_engine1``, whose
registers end at 565.6 ps. The balance script matches the mean of the top's registers to the mean of the
four engines, but ``u_engine1``'s branch is about 35 ps longer than the others' (its registers start at
515.7 ps against 479.4 to 495.3 ps). Balancing each engine branch to the latest one and then the top's
registers to them would leave the engines' own 50 ps and the top's 46 ps. The shift drop of the engine
groups is set at the engine pins, so the top's M7 to M9 grid over the engines carries it, while the top
group's worst point is in the spine logic north of the channel.

Pass 8 and the release top
--------------------------

Top_pass7's record named the causes: the branch to each engine pin was a long, resistive wire loaded by the
engine's 22 fF clock pin, which the placement estimate read alike for all four engines while the routed
branch to ``u_engine1`` read 2.45 kohm and 51 ps of wire at the fast corner; the data-in paths began with
the pins' BUFx2 buffers driving 50 fF across the channel (0.287 ns of slew, 188 ps at the repeater after
it); the flow's hold repair met the scan inputs of groups 1 to 3 within its margin on estimated wires, and
routing took 34 ps of it. The flow then took four changes together:

- a BUFx16f beside each engine's clock pin (``flow/top/clock_balance.tcl``), so that the long branch wire
  carries one buffer's input;
- the input pin buffers whose nets span more than 30 um sized to BUFx12f after repair_design
  (``flow/top/place_repair.tcl``; 257 of them in pass 8);
- a 30% slew margin and a 20% load margin for every repair;
- 25 ps more hold asked of the flow's repair on the scan inputs of groups 1 to 3, in the flow's constraints
  only; sign-off's shift constraints keep ``-min 0``.

Trial top pass 8 (``build/orfs_t8``, 6 threads) was built on trial engine pass 7's views. At global route
it had no overflow and setup -17.8 ps in the flow's estimate. Its sign-off
(``signoff run signoff/pcse_top.toml -D top_work=build/orfs_t8 ...``, not recorded) read SIGNOFF FAIL on the
engine's verdict (pass 7's) and on the record, with no routing or DRC error, hold met in every mode at both
corners (+9.2 ps), the clocks check passing, the drop within its share, setup -5.6 ps on two data-in
registers and -31.7 ps on three data-out ports (``u_egress.dout_data[4]``, whose path crosses the channel
through five repeaters and ends in a BUFx2 pin buffer 142 ps after the last), and 17 pins over the slew
limit (worst ``output631/A`` at 0.38 ns).

The release top (commit 90d6ec5, on the release engine's views) read the same classes with other figures:
setup -29.7 ps on two data-in registers and -52.8 ps on two data-out ports, 50 pins of slew (worst
``wire5145/A`` at 0.429 ns), hold met everywhere, and one M6 short at the east edge of ``u_engine0`` that the
detailed router left after 57 iterations (1 h 44 min). The project's clock tree script reads 514.9 ps of
insertion and 62.3 ps of skew in ``func`` at the slow corner (top_pass7: 565.6 ps and 114.8 ps), and every
mode at both corners passes. Flat timing reads setup -47.2 ps on 7 endpoints in ``func`` at the slow
corner, the same port paths, with the paths across the engine boundary at +7.0 ps, and hold met in every
mode.

An ECO trial on a copy of trial pass 8's routed database found, with the kit's 320 ps limit less 5% applied
to every pin, 363 pins over, most of them engine input pins, which carry no limit of their own in the
engine's view and so are not judged by sign-off: up to 1.82 ns at ``u_engine1/scan_in[1]``, at the end of a
45.8 fF, 16.6 kohm wire. Those slews are real and reach the engine's first cells; the engine's view should
state the limit of the cells behind its pins. The trial added 143 slew buffers and one hold buffer, and the
detailed router, routing every signal net again, reached 0 violations in 19 iterations. In the flow's own
extraction setup went from -29.7 to -4.0 ps and the pins over the slew limit from 17 to 12, but hold read
-19.3 ps on ordinary top paths at the slow corner (``dout_ready`` to ``u_egress.dout_valid``) and down to
-292 ps on the group 1 scan inputs. The hold step had read the old extraction of the long wires that the
slew step had split, so it saw those paths as slow as before, and the clock nets had been routed again with
the rest. The top's ECO stage is therefore set to report only (``ECO_MODE = report``); the engine's mends.

Pass 9: repeaters kept in place
-------------------------------

Reading the release top's worst data-out path (``dout_tag[10]``, -52.8 ps) showed 197 ps in one stage: a
147 um run on M2 from the repeater ``wire9351`` to the pin buffer ``output632``, whose input then read
0.329 ns of slew. The repeaters of the release top had not stayed where ``repair_design`` put them.
Comparing each cell's place before and after the detailed placement of the release top found 493 flow
repeaters moved 30 to 117 um. The fence script (``flow/top/channel_fence.tcl``) runs ahead of each
legalization and sent every non-member that overlapped an engine or straddled the fence's edge to the
spine's free slots with the logic. ``repair_design`` puts repeaters along the Steiner tree, over the
engines too, so such repeaters ended in the spine and the runs between them grew long.

Four changes went into pass 9 (commit f1dc09f):

- The fence script moves a repeater that lies over an engine or across the fence's edge to the nearest
  place inside the fence, and takes it into the fence's group. On the trial placement the legalizer then
  moved no cell more than 5 um.
- ``repair_design -max_wire_length 100`` after placement (``TOP_MAX_WIRE_LENGTH``), the repairs keep
  their buffers (``SKIP_BUFFER_REMOVAL``), and they aim 60 ps above the estimate
  (``SETUP_SLACK_MARGIN``), the gap between the release's global route (+1.1 ps) and its extraction
  (-50.8 ps) on the data-in registers.
- The engine's views give every input the kit's 320 ps slew limit, so that the top's repairs and its
  sign-off hold the engine's pins to it (review row R29).
- The M8 and M9 pairs come every 7.2 um instead of 10.8 um, for the shift map's VSS drop at the spine, where
  the nearest VSS source point stands 29 um away against 8.7 um for VDD.

Trial ``top_t9`` (``build/orfs_t9``, 7 threads, release engine views with the slew limit added) ran the
first three changes to global route. Before the fence fix it read -18.1 ps after the tree on the enable of
``u_egress.u_out_icg``, whose first repeater from ``dout_ready`` had moved 189 um from the pin; with it,
+60.1 ps after the tree and +57.6 ps at global route, against +0.8 ps and +1.1 ps in the release (with no
margin then), and no overflow.

Pass 9 results
--------------

Pass 9 (commit f1dc09f, ``make top-final`` at 8 threads on engine pass 9's views) met setup at global route
with +61.6 ps in the estimate and no overflow. Its detailed route lingered near 100 violations from the
10th to the 19th iteration, nearly all of them between the ``din`` and ``loc`` pin nets and the VSS via
stacks of the M5 strap at x = 0.3 um on the west edge, and reached 0 at the 27th (1 h 50 min). The flow's
extraction read setup +39.9 ps and hold +6.1 ps.

``SIGNOFF_CORES=8 make signoff`` in the same build (commit 2f0938b, every flow stage unchanged) then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - pass 9
   * - verdict
     - FAIL: routing, levels; open: slack, electrical
     - FAIL: record; open: electrical
   * - setup, hold (worst mode and corner)
     - -52.8 ps, +7.1 ps
     - +39.9 ps, +11.1 ps
   * - pins over the slew limit
     - 50, worst 0.429 ns
     - 2, worst 0.415 ns
   * - routing and DRC
     - one M6 short
     - clean
   * - functional drop, VDD and VSS
     - 1.575%, 1.723%
     - 1.233%, 1.312%
   * - shift drop, worst group and rail
     - 2.257% (group 0, VSS)
     - 1.871% (group 0, VSS)
   * - flat timing, setup and hold
     - -47.2 ps, +7.1 ps
     - +49.7 ps, +11.1 ps
   * - clock tree, ``func`` at the slow corner
     - 514.9 ps insertion, 62.3 ps skew
     - 516.6 ps insertion, 68.0 ps skew
   * - wire length
     - 368,890 um
     - 354,975 um

The engine passed (SIGNOFF PASS, 29 checks), and the top's ``levels`` check with it. ``record`` failed
because setup and wire length had moved beyond their tolerance from the figures of record, which were
release 1.0's. A second run, ``signoff run signoff/pcse_top.toml -j 8 --record`` on the same build, gave
SIGNOFF OPEN (29 passed; open: electrical) and wrote the top's rows of ``runs/signoff.csv``. The scan shift simulation, targets, four-state run, clock tree script (every
mode at both corners; 74.5 ps of skew in ``func`` at the fast corner), hand-off views and their check all
passed.

The two slew pins are ``wire6391/A`` (0.415 ns) and ``wire6400/A`` (0.350 ns). Each is the load of a BUFx16f
that the global route's repair added (``wire11046``, ``wire11047``) and its legalization put in the south
margin below ``u_engine2``. The fence is lifted for that step, so the fence script's fix does not apply. Each
wire runs 76 um east on M2 along the margin and 106 um north on M3 up the spine's west edge to the channel,
210 um in all.

A slew ECO on pass 9, tried and stopped
---------------------------------------

A trial script, run on a copy of pass 9's routed and filled database (6 threads), put a BUFx12f on each of
the two nets: first halfway between driver and load, then halfway along the net's global route guides. It
legalized the new cells with every other cell locked, gave the changed nets new guides, cleared their wires
and those of every cell within 2 um of a new buffer (125 nets), and routed in detail.

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - straight midpoint
     - the first buffer was over ``u_engine2``, and the legalizer moved it 59 um into the south margin
       beside the driver, where it would split nothing
   * - midpoint along the guides
     - both buffers landed on the spine's west edge (163.2, 56.7 and 163.2, 110.4 um), on the routes
   * - detailed route, first attempt
     - stopped on DRT-1231 (no access point) on ``u_dispatch.fifo_read[1][2]/SE``, a pin of an untouched
       net 30 um from either buffer, in every try
   * - detailed route after clearing that cell's nets
     - 1,846 violations after the first pass, 1,021 after the second and 2,121 after the third, about
       12 minutes a pass over the whole die; stopped as not converging

With the router's first pass reporting well over a thousand violations on a block that had routed clean,
clearing the wires of only the changed nets does not serve the top, and the whole-block reroute of the
engine's ECO would take most of the top's 1 h 50 min detailed route. The better fix is in the flow: the
global route's repair should not leave a repeater where the legalizer cannot keep it near its nets. The two
pins stay open.

Pass 10: repeaters along the global route
-----------------------------------------

Reading pass 9's global route put the cause of the two slew pins earlier than the record above says. The
global route's legalization moved no repeater more than 17.2 um. Both nets are scan inputs of the top's own
chains (``scan_in[46]`` and ``scan_in[41]``), whose pins stand at the southwest corner and whose first
flops stand in the spine, above and below the channel. The placement's repair had buffered them along the
south margin and then, past the fence script, from the margin straight to the channel at x = 114 and
130 um, across ``u_engine2``. The global route took each such net around the engine instead, east along
the margin, up the spine's west edge on M3 and back west along the channel. The net to
``wire6391`` ran 245 um along its guides against 146 um between its pins, and read 546 ps at global route.
The global route's repair did split the net, but on its Steiner tree, so the new repeater
(``wire11046``) stood at the margin's end of the detour.

Pass 10 adds a step after the stock repair of the global route (``flow/top/route_slew.tcl``). It reads the
slew report, and each load pin within 10% of its limit gets a BUFx16f every 100 um of its net's route.
The route is the path through the net's guides, and each repeater stands on the nearest point of that path
that is off the engines and SRAMs. The repeaters are legalized and their nets routed again, and the step
repeats until no pin is left. On pass 9's global route (every earlier stage unchanged):

.. code-block:: text

   route_slew: round 1, 2 load pins within 10% of their slew limit
   route_slew: wire6391/A at 546 ps (limit 320) on a 245 um route of net11038: 2 repeaters at (162.7, 89.8) (162.7, 7.7)
   route_slew: wire6400/A at 342 ps (limit 320) on a 194 um route of net11039: 1 repeaters at (162.2, 66.4)
   route_slew: round 2, 0 load pins within 10% of their slew limit

The legalizer moved the three repeaters at most 1.6 um, and the two pins then read 82 and 88 ps in the
global route's estimate. ``insert_buffer -location`` stops with signal 8 in the legalizer when called from
this step, so the step makes each repeater in the database and legalizes them together.

Pass 10 results
---------------

``SIGNOFF_RECORD=1 make signoff`` at commit e082fed (run name rebuild_e082fed, 8 threads) kept every
engine stage and the top's stages to the tree, and ran the top again from its global route. The step
added the same three repeaters as on pass 9's global route. The detailed route reached 0 violations in
90 minutes, and the ECO stage found no pin within 5% of the slew limit and no hold slack under 3 ps.

The top's sign-off passed every check and failed only on its pending row for the two slew pins, under
which nothing failed any more. With the row removed (commit ba19970), ``signoff run
signoff/pcse_top.toml -j 8 --record`` on the same build gave ``SIGNOFF PASS pcse_top: 30 passed``, and
wrote the top's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - pass 9
     - pass 10
   * - verdict
     - OPEN: electrical
     - PASS
   * - setup, hold (worst mode and corner)
     - +39.9 ps, +11.1 ps
     - +47.3 ps, +11.3 ps
   * - pins over the slew limit
     - 2, worst 0.415 ns
     - 0, worst 0.277 ns (``wire6582/A``)
   * - functional drop, VDD and VSS
     - 1.233%, 1.312%
     - 1.233%, 1.312%
   * - shift drop, worst group and rail
     - 1.871% (group 0, VSS)
     - 1.871% (group 0, VSS)
   * - flat timing, setup and hold
     - +49.7 ps, +11.1 ps
     - +49.7 ps, +11.2 ps
   * - clock tree, ``func`` at the slow corner
     - 516.6 ps insertion, 68.0 ps skew
     - 516.3 ps insertion, 67.4 ps skew
   * - wire length, cells
     - 354,975 um, 21,904
     - 355,002 um, 21,907

The engine's sign-off in the same build passed (28 checks, with its figures recorded), and the scan shift simulation, targets,
four-state run, clock tree script in every mode at both corners, shift IR map, hand-off views and their
check all passed. The worst setup path is now the output path to ``dout_data[42]``, and the worst hold path
lies inside the locator table's scan chain, at the fast corner.

A rebuild of commit e082fed from a fresh clone, in an empty build folder at 8 threads, made the same
engine and top. Their ODB, DEF and netlist files equal the build above byte for byte, the SPEF files
differ only in their date line, and ``strmcmp`` finds no difference between the GDS files of either level.
Every step of its ``make signoff`` passed but the top's sign-off, which failed on the same stale pending row
alone. ``signoff run signoff/pcse_top.toml -j 8`` from a checkout of commit 29b1680 on that rebuild's
results gave ``SIGNOFF PASS pcse_top: 30 passed``.
