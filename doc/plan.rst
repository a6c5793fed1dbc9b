Pachino-CSE specification
=========================

Design
------

Pachino-CSE is the BCH Chien search and correction block of an SSD controller. It corrects 1 KB sectors of a
code with t = 40 over GF(2^14). For each sector it takes the error locator from the controller's
key-equation solvers and the raw data, finds the roots of the locator by Chien search, flips the erroneous
bits in a buffered copy, and streams the corrected sector out with its tag, error count and flags. The
controller carries four of these blocks, one for every four flash channels. With 6 positions tested per
visit, each block sustains 3.09 GB/s.

The block is four identical engines (the partition ``pcse_engine``, instances ``u_engine0`` to
``u_engine3``) under the top level ``pcse_top``. The top holds the intake, which also decodes configuration
packets, the locator queue, the dispatcher and the egress arbiter. The block is built in ASAP7 at 1.1 GHz
(909 ps) with OpenROAD-flow-scripts and the project's Tcl hooks.

The ports, packet formats, results, flow control, reset and test protocol are given in the interface
specification, which is the reference for verification. This document gives the design behind them.

Code and search order
---------------------

The field, the positions and the locator are defined in the interface specification, section Code. A sector
holds 8192 data bits and 14 x 40 = 560 parity bits, so the shortened code has 8752 positions. Parity roots
are counted but not corrected, because parity is not buffered.

The search runs upward from position 0 and tests P positions in each visit, so visit v tests positions
v P + j for j = 0 to P - 1. Coefficient k at visit v is lambda_k alpha^(-k v P), so each visit multiplies
coefficient k by the constant alpha^(-k P). Column j forms 1 + sum over k of coef_k(v) alpha^(-k j), and a
zero sum is a root at position v P + j. Positions at or above 8752 in the last visit are masked, so they
are neither counted nor corrected.

P is the constant ``POSITIONS`` in ``pcse_pkg``. The requirements accept 6 to 10 and ask for the value
nearest 26,000 cells an engine. The engine was synthesized at every P in that range, and each step of P adds
about 1,700 cells, as the sizing record in ``runs/`` shows. Even P = 6 gives 31,371 cells, so releases 1.0
to 1.4 were built at P = 6, which sustains 3.09 GB/s. Release 2.0 sets P to 8 (section The full-rate
block). Whether a visit can straddle two 64-bit words, or mix parity and data, depends on P.

.. list-table::
   :header-rows: 1
   :widths: 10 15 20 15 20 20

   * - P
     - visits
     - cycles a sector
     - masked positions
     - visits can straddle words
     - one visit mixes parity and data
   * - 6
     - 1459
     - 5836
     - 2
     - yes
     - yes (visit 93)
   * - 7
     - 1251
     - 5004
     - 5
     - yes
     - no
   * - 8
     - 1094
     - 4376
     - 0
     - no
     - no
   * - 9
     - 973
     - 3892
     - 5
     - yes
     - yes (visit 62)
   * - 10
     - 876
     - 3504
     - 8
     - yes
     - no

The full-rate block
~~~~~~~~~~~~~~~~~~~

The controller needs 4.1 GB/s from each block, one block for four flash channels, so release 2.0 is built at
P = 8 with release 1.4's flag rule in the merge. A context then needs 1094 visits, 4376 cycles a sector, and
four engines give 4 x 1024 B / (1094 x 0.909 ns) = 4118.9 MB/s. The throughput goal is at least 4096 MB/s in
the testbench's ``workload`` run, which measured 4118.9 MB/s at P = 8. At P = 8 no visit straddles two words
or mixes parity and data.

The planned size is corrected to the measured synthesis of the release 2.0 sources (sizing record in
``runs/``): 34,017 cells and 7,732 um2 an engine (SRAMs included), against 30,774 cells at P = 6, and
14,882 cells at the top (four engines and three queue SRAMs included, 2,073.5 um2 of standard cells), as
at P = 6. Both stay under the bars of 52,000 and 24,000. The added cells are the two evaluator columns and
the wider constant products of the slices, so the ring, merge and sector buffer, the floorplan, the grid,
the clock tree and the scan plan carry over at a larger size. An engine has 4,846 flops, so it takes 11
scan chains (section Scan and test).

Engine
------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - unit
     - module
     - contents
   * - context ring
     - ``pcse_coeff_slice`` x 40
     - For coefficient k, a four-stage ring of 14-bit registers (one stage a context), the update multiplier
       by alpha^(-k P), the load multiplexer and the P constant products of the head stage
   * - evaluator array
     - ``pcse_eval_column`` x P
     - The 41-term sum of one position over all slices and its zero detector
   * - locator staging
     - ``pcse_stage``
     - One locator (560 coefficient bits, tag, degree, threshold) waiting for the next context to free
   * - correction merge
     - ``pcse_merge``
     - Root mask to word address and bit mask, root count and degree check for each context, and the
       read-modify-write pipeline
   * - sector buffer
     - ``pcse_sbuf``
     - Four ``pcse_sram_256x64`` wrappers of ``fakeram_256x64``, the port arbiter, and the fill and drain
       sequencers

Context ring and evaluator
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring holds 4 x 40 x 14 = 2240 state bits. Each cycle the head stage feeds the array and moves on, so
the coefficient update is a loop of four registers and each context visits the array once every four
cycles. Because the array is built by coefficient slice, each 14-bit state stays local to its slice and only
P x 14 partial-product bits leave a slice for the column sums. This keeps the 560-bit coefficient state from
fanning out to all columns. Synthesis must keep the slices as modules.

When a context makes its last visit, the staged locator enters that ring stage in the same cycle, so a
context changes sectors without a bubble when its locator is staged.

Sector buffer
~~~~~~~~~~~~~

Each SRAM holds two sector slots of 128 words of 64 bits, slot s at addresses s x 128 + w. Word w of a
slot holds data indices 64 w to 64 w + 63, with bit r of the word at q = 64 w + r. Beat b of a sector is
therefore {word 2 (63 - b) + 1, word 2 (63 - b)}, so a fill or drain takes two SRAM cycles a beat.

The engine's k-th sector goes to SRAM k mod 4, slot (k / 4) mod 2, and is corrected by context k mod 4.
Context c works only in SRAM c and alternates between its two slots. Contexts therefore start, finish, drain
and fill in one rotation, and the staged locator always belongs to the next context to finish. While a
context corrects one slot, the other slot drains the previous sector to the egress and then fills with the
next. The SRAM port serves the correction merge first, then the drain, then the fill.

Correction merge
~~~~~~~~~~~~~~~~

The word addresses of a visit are computed from its visit number alongside the array and registered with
the root mask. A root found at a visit then takes this path.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - clock edge
     - stage
   * - 0
     - Root mask and word addresses registered at the array output
   * - 1
     - SRAM read of the first word
   * - 2
     - Read data registered, and SRAM read of the second word if the visit straddles two
   * - 3
     - First word XOR its mask written
   * - 4
     - Second word XOR its mask written

At P = 6 a visit straddles two words whenever its six positions cross a multiple of 64 in data index,
and visit 93 (positions 558 to 563) mixes parity and data, so the second read-modify-write is in use.
Only positions 560 to 8751 are written. Context c alone corrects in SRAM c, and the merge has the port's top
priority, so the port is always free for the merge and a correction is always written within five cycles of
its root. The next visit of the same context reads no earlier than edge 5, so no read meets a word in
flight and the merge has no bypass. A drain starts only after the last correction of its sector has been
written. Assertions in the merge check these three rules, which make a read of a word under correction
return the corrected value.

The merge counts the roots of each context over the 8752 positions and compares the count with the degree
when the context finishes. A degree above 40 suppresses all writes for that sector, so a malformed locator
(stored as degree 63) returns raw data. A sector with a root mismatch keeps the flips found.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - unit
     - module
     - contents
   * - intake
     - ``pcse_intake``
     - Input registers, packet decode, configuration registers, sequence numbers and locator assembly
   * - locator queue
     - ``pcse_locq``
     - Three ``pcse_sram_64x256`` wrappers of ``fakeram7_64x256``, the free list of entries and the table from
       sequence number to entry
   * - dispatcher
     - ``pcse_dispatch``
     - Engine choice, the data broadcast, the sequence FIFOs of the engines and locator delivery
   * - egress arbiter
     - ``pcse_egress``
     - Round robin over engines with a finished sector, whole sectors, and the output registers
   * - clocking and test
     - ``pcse_clkmux`` x 5, ``pcse_reset_sync``, ``pcse_icg``
     - Clock selection by mode, the reset synchronizer and clock gates

Intake and queue
~~~~~~~~~~~~~~~~

The intake decodes each packet by its type and fixed length, as the interface specification, section Packet
rules, describes. A locator takes the next 7-bit sequence number and a queue entry from the free list, and
the table from sequence number to entry (128 entries) records it. An entry is 768 bits in the three SRAMs:
SRAM 0 holds {beat 0, beat 1}, SRAM 1 holds {beat 2, beat 3} and SRAM 2 holds beat 4 with 128 unused bits.
The threshold in force is written into L[613:608] of beat 0. A malformed locator is written with degree 63
and zero coefficients.

The intake holds the first beat of a new locator while 64 locators are pending or being assembled, and while
the next sequence number would equal the oldest pending one modulo 128. Its input slice then takes up to two
beats, and ``loc_ready`` falls. The second rule is needed because pending locators are counted by entries, not
by numbers. With only engine 1 enabled, that engine can hold sectors 0 to 7 while the other engines, once
enabled, race ahead, so sequence number 69 would alias 5 in a 64-entry table. The oldest pending locator
always belongs to a sector that an enabled engine will take or that a disabled engine still holds, so the
guard only delays the stream.

When the intake writes one of the queue SRAMs in the cycle in which the dispatcher wants to read an entry, the
write wins and the read waits one cycle. An entry freed by a delivery read is written again no earlier than
two cycles after the read, when its read data has been taken. The intake also waits one cycle after each
write, so that the next entry and the aliasing guard are computed from the updated tables.

Dispatcher
~~~~~~~~~~

The dispatcher gives the next data sector to the next enabled engine that shows ``din_free``, in round-robin
order after the engine served last. It broadcasts the beats on a bus shared by the four engines, with a
valid for each engine, and pushes the sector's sequence number into that engine's FIFO. When an engine
shows ``loc_ready`` and the locator at the head of its FIFO has arrived, the dispatcher reads the entry (all
three SRAMs in one cycle), sends the five beats and frees the entry. Because an engine fills, starts and
finishes its sectors in one order, its locators arrive in the order in which its contexts need them.

Sector numbers on the data side wrap at 128 as well. The dispatcher holds a new sector while the sector
128 before it still waits at the head of an engine's FIFO for its locator, so that one number never
stands in two FIFOs.

A configuration packet doesn't interrupt a sector that is being sent. A disabled engine gets no new sector,
but it still receives the locators of the sectors it holds, corrects them and drains them.

Egress
~~~~~~

The egress arbiter grants one engine with a finished sector for a whole sector of 64 beats and then moves on
in round-robin order. Its output registers and a spare register form a two-entry slice, and the output
registers that drive the ``dout_*`` ports are placed at the east pins. ``dout_last``,
``dout_uncorrectable`` and ``dout_over_threshold`` are reset to 0 and run on the ungated clock.
``dout_data``, ``dout_tag`` and ``dout_errors`` are data, are not reset and sit behind a clock gate.

Pipelines and fixed latencies
-----------------------------

The specification fixes these depths.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - path
     - depth
   * - Coefficient update loop of one context
     - 4 registers
   * - Root at the merge's edge 0 to corrected word written
     - at most 5 cycles (edges 0 to 4 of the merge table)
   * - Boundary between the top and an engine
     - a register on each side
   * - Input port to the first register
     - a load enable, and in a register slice a two-way multiplexer
   * - Reset pin to the synchronizer output
     - 2 registers
   * - Reset from the synchronizer to the top's logic
     - 1 register
   * - Reset from the synchronizer to an engine's logic
     - 2 registers (one in the top for each engine, one at the engine's edge)

The RTL sets these depths in the evaluator array.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - path
     - depth
   * - Head stage to the column's partial sums
     - 1 register (four groups of ten terms)
   * - Partial sums to the column's root
     - 1 register (the sum with lambda_0 and the zero detector), which is the merge's edge 0

The visit's context, slot and data index are registered twice alongside the array, the second time as the word
address and position masks, so they reach the merge with the roots. The roots of a visit are therefore
registered at the merge's edge 0 two cycles after the visit leaves the head stage. The reset timing that these
depths give at the ports is stated in the interface specification, section Reset.

Floorplan
---------

The die is a rectangle of about 3:2 with the engines in two rows. ``u_engine0`` is placed northwest in R0,
``u_engine1`` northeast in MY, ``u_engine2`` southwest in MX and ``u_engine3`` southeast in R180. An engine
has all its pins on its east edge, so this orientation turns each pin edge toward the spine with the same
pin order.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - region
     - contents
     - size
   * - engine
     - port registers along the spine edge, the four SRAMs behind them, then the coefficient slices and
       columns
     - core 155.52 x 112.86 um, die 157.68 x 115.02 um
   * - spine (vertical, between the engine columns)
     - the top's logic lane (17.28 um), the three queue SRAMs (33.25 um) and a gap of 4.32 um
     - 54.85 um wide
   * - channel (horizontal, between the rows)
     - wires, repeaters and the power grid only
     - 11.88 um wide
   * - edge margin
     - pin buffers and the routes from the pins to the channel
     - 4.32 um

``loc_*`` and ``din_*`` sit on the west edge and ``dout_*`` on the east edge. The clock, reset and test
pins sit at the southwest corner. The west half of the channel carries the locator and data streams to the
intake at the block center, and the east half carries the corrected stream from the egress to the east pins.
The intake, dispatcher and egress sit where the channel meets the spine. The top routes over the engines
on M7 only.

The port registers of the block are placed next to their pins: the egress output registers at the east
pins, and the intake's input and ready registers at the west pins. This keeps each port path a short wire,
which the port budgets need (section Timing).

The queue SRAMs stand in R0 on the east side of the spine, with their pins facing the logic lane on its
west side. Two stand at the north end and one at the south end, clear of the middle, where the engine pins
meet the channel and the intake, dispatcher and egress sit. Only R0, MY, MX or R180 are allowed. A quarter
turn would put the 521 M4 pins of ``fakeram7_64x256``, 0.048 um apart, on a horizontal edge, where adjacent
V4 cuts stand 0.024 um apart against a 0.034 um rule. The engines on the far side of the column route over
it on M5 to M7.

Inside an engine, the four SRAMs stand in R0 in two columns of two against the north edge, behind the port
registers, with their pins facing the datapath and room for five hold buffers a pin. The coefficient slices
sit in the order of their partial-sum tree.

Clocking and reset
------------------

The modes and their clocks are given in the interface specification, section Test ports. At the block
center, five ``pcse_clkmux`` cells select the clock of the top's registers and of each engine.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - ``test_mode``
     - ``scan_en``
     - selected clock
   * - 0
     - any
     - ``clk``
   * - 1
     - 1
     - the group's scan clock (``scan_clk0`` for the top and ``u_engine0``, ``scan_clk<g>`` for
       ``u_engine<g>``)
   * - 1
     - 0
     - ``scan_clk0`` for every group

Capture therefore has one clock with a common trunk to all groups, so no skew between tester pins enters its
hold checks. The shift constraints add 100 ps of inter-clock uncertainty for the tester's skew between any two
scan clock pins, which is 8% of the 1.25 ns stagger. The four scan clock trunks from the southwest corner to
the multiplexers are built alike. In an engine's own constraints the clock on its ``clk`` port is named
``clk`` in ``func`` and ``scan_clk`` in ``shift`` and ``capture``.

Clock tree
~~~~~~~~~~

The ``clk`` trunk runs from the southwest corner to the block center. From there, balanced branches reach
the four engine clock pins on the spine edges and the top's own tree. The limits are 595 ps of insertion
delay from the corner pin and 100 ps of skew across the hierarchy, in every mode at both corners. The tree
is designed to 575 ps and 90 ps, so that sign-off keeps 20 ps and 10 ps of margin.

The budget below is the late arrival at the slow corner with extracted wires and the 5% late derate, as
the clock tree script measures it. The pass 6 column follows one register of ``u_engine2`` in the top's
sixth pass on the engine's fourth (626.6 ps; the latest register was at 686.1 ps, with 116.0 ps of skew).
The release 1.1 column follows the latest register of ``u_engine2``
(``u_sbuf/u_dout_slice/out_data[113]``, 511.8 ps) in ``func`` on the release build, from the clock path
that the clock tree script writes. The block's latest sink there is at 516.3 ps, with 67.4 ps of skew.

.. list-table::
   :header-rows: 1
   :widths: 40 14 15 16 15

   * - stage
     - budget
     - measured, pass 6
     - measured, release 1.1
     - cumulative budget
   * - corner pin and its input slew
     - 20 ps
     - 19.8 ps
     - 21.1 ps
     - 20 ps
   * - trunk, four x24 SLVT buffers about 60 um apart
     - 130 ps
     - 127.3 ps
     - 123.4 ps
     - 150 ps
   * - delay buffers of the tree builder on the trunk
     - none
     - 34.7 ps
     - none
     - 150 ps
   * - engine multiplexer (AO222x2)
     - 55 ps
     - 51.3 ps
     - 62.1 ps
     - 205 ps
   * - balance buffers after the multiplexer
     - 50 ps
     - 82.9 ps
     - none
     - 255 ps
   * - branch buffer beside the multiplexer
     - 25 ps
     - 23.6 ps
     - 27.3 ps
     - 280 ps
   * - wire to the engine pin, and the engine's tree to its registers
     - 295 ps
     - 287.0 ps
     - 278.0 ps
     - 575 ps

In the release tree no balance buffer follows the engine 2 multiplexer, and a buffer sits at each
engine's clock pin. The last row holds that buffer (27.8 ps) and the two delay buffers at the root of the
engine's own tree (55.9 ps).

The engine's own tree is the largest item. In pass 4 it held two delay buffers at its root (about 60 ps),
which matched the register tree to the XOR array's tree behind its x1 clock gate. The top's registers
take the path corner pin, trunk, ``u_clkmux_top`` (75 ps), three levels of the tree to the clock gates
(90 ps), the x4 gate (35 ps) and three levels below it (95 ps), about 445 ps, and are delayed to the
engines' mean by the balance buffers. The skew budget is 50 ps inside an engine, 40 ps across the top's
registers and 12.5 ps between the two means.

The clock buffers are SLVT because the margin is 17 ps, and the split is checked against the trees of each
pass. The full-rate block's split was recomputed from its first trial tree (the top's tree stage on the
engines' views of the first pass at P = 8): the engine pins are reached at 279.1 to 287.5 ps from the corner
pin, and the engine's own tree adds 210.8 ps (the mean of its early and late paths in the slow view), so the
engines' registers stand at about 494 ps before the 5% derate, and 519 ps with it. The split is therefore
300 ps from the corner pin to an engine pin and 250 ps inside an engine, with 50 ps of skew inside an
engine, and the buffers stay SLVT as built. The clock tree script measures the whole tree on each pass. The top's registers are balanced to the engines' mean arrival. The SRAM clock pins are
taken off the macro tree and hung on the register tree. An engine's tree uses M5 and M6, and the top's trunk
uses M6 and M7 with a double-spacing rule, reserved at double width in the global route.

The layout builds this as follows. The five clock multiplexers stand together in the spine at the middle of
the channel (``flow/top/clock_muxes.tcl``). The ``clk`` trunk and the four scan clock trunks are built alike
ahead of the tree builder (``flow/top/clock_trunk.tcl``): four x24 SLVT buffers each, about 60 um apart,
along the south margin and up the spine's logic lane, because a straight trunk would cross ``u_engine2``,
where no buffer can stand. An x24 SLVT buffer beside each engine's multiplexer drives the branch to the
engine pin. The top's twelve clock gates are sized to x4 SLVT (``flow/top/clock_gates.tcl``), and the tree
builder builds the top's own tree below ``u_clkmux_top`` with SLVT buffers, balancing the clock gates'
branches against the free registers with delay buffers of its own, but not the engines' internal trees.
After the tree, ``flow/top/clock_balance.tcl`` reads each engine's own tree from its timing view (the mean
of its early and late clock tree paths) and adds delay buffers at the root of the top's tree or of the four
engine branches, whichever starts early, until the mean arrival at the top's registers is within half a
buffer of the engines'. The trunk nets, from the clock pins to the multiplexers and from the multiplexers to
the engine pins, take a double-width, double-spacing rule for the global route (``flow/top/post_cts.tcl``),
and the detailed route draws them at the default width with double spacing (``flow/top/trunk_rule.tcl``),
because the kit allows only rectangles on M2 to M7 and a double-width wire meeting a via of the default
enclosure is not one. The router takes the top's clock nets on M5 to M7, one layer lower at the bottom than
the trunk's planned M6 and M7. In an engine, each SRAM's
clock gate is moved beside the SRAM's clock pin and sized to x4 before the tree (``flow/engine/sram_clock.tcl``),
because the tree builder leaves a gated net with one sink unbuffered. The tree builder also clusters an
isolated register, such as one between the SRAM columns, with the nearest group of sinks, which can leave
it 30 um from its leaf buffer with a clock slew over the 60 ps limit. After the engine's tree, a register
more than 25 um from its leaf buffer therefore gets a buffer beside it, driven from the leaf buffer's input
net so that it passes as many buffers as its neighbours (``flow/engine/leaf_reach.tcl``).

Reset
~~~~~

``pcse_reset_sync`` synchronizes ``rst_n`` to ``clk`` with two registers and is bypassed in test mode. One
register after it drives the top's logic, and one register for each engine drives that engine's ``rst_n``,
which the engine registers again at its edge. All registers therefore have a synchronous reset and each flop
can be swapped for a scan flop. The top's logic enters and leaves reset three clock edges after the
synchronizer's first stage samples the pin, and each engine one edge after the top. The reset's effect, its
minimum length of 16 cycles and the timing of the ready outputs are given in the interface specification,
section Reset.

Clock gating
~~~~~~~~~~~~

Clock gates are ``pcse_icg`` wrappers of the kit's ``ICGx1`` cell with the test enable on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - gated clock
     - enabled while
   * - each sector buffer SRAM (4 an engine)
     - the SRAM is accessed
   * - evaluator array of an engine
     - a context is active or starting, or a visit is in the array
   * - each queue SRAM (3)
     - the SRAM is accessed
   * - the five beat registers of the intake's locator assembly
     - their beat is taken
   * - the dispatcher's data bus registers
     - a data beat is taken
   * - the dispatcher's locator shift registers
     - an entry is loaded or a beat is sent
   * - the egress spare register, and the output registers of data, tag and count
     - the register is loaded

No gate is forced open in reset. Only data registers without a reset sit behind the gates, and the
registers that must clear in reset, such as the egress flags, run on the ungated clock.

Scan and test
-------------

Every register is a scan flop. Chains stay inside one engine or the top, hold at most 500 flops, and are
balanced within 10% over the whole block. The flow maps to ``DFFHQNx1``, swaps to ``SDFHx1`` with an odb
script after the floorplan, and stitches by location after global placement. ``SDFHx1`` has only QN, so the
chains invert. No chain ends on the first stage of a synchronizer. An engine's chains are cut from one
serpentine over 5 um bands. The top's chain ports stand together at the southwest corner, so each of its
chains takes a strip of the spine, runs north along the strip's west half and back along its east half, and
starts and ends at the flops nearest its ports.

Shift runs in four groups whose rising edges are a quarter of the 5 ns shift period apart. Shift group g is
``u_engine<g>``, and group 0 also holds the top's registers. An engine has ``NP`` chains and the top has
``NT``, set in ``pcse_pkg`` from the flop counts of the first synthesis at P = 8: 4,844 flops an engine and
3,551 at the top. Eleven chains an engine give 440 or 441 flops a chain, and eight at the top give 443 or
444, so every chain is under 500 and the longest is 0.9% longer than the shortest. Ten chains an engine, as
at P = 6, would give 485 flops against the top's 443, 9.5% apart against the 10% balance. Seven chains at
the top would pass 500, so ``NP`` = 11, ``NT`` = 8 and ``NS`` = 52. The RTL ties every
``scan_out`` bit low, and the stitching script (``flow/scripts/scan_stitch.tcl``) takes the tied outputs and
the unused inputs as the level's own chains.

The aligned capture edge can't follow the last shift edge of group 3 directly. The test protocol therefore
keeps all scan clocks low for one full period between the last shift and the capture pulse, and again
between the capture pulse and the next shift, and ``scan_en`` changes only in those periods, at least
2.5 ns before the next scan clock edge. The clock multiplexers then switch while their inputs are low. Of
the 2.5 ns, the top takes 1.0 ns from its pin to the engine pins and an engine 1.5 ns from its pin to its
scan flops and clock gates, both less the setup time and clock uncertainty. The ``capture`` constraints
time this window at both levels and corners, and the flow constraints hold the same window. The steps are
given in the interface specification, section Test ports.

Spare cells
-----------

Both levels carry spare cells, so that a later change of the logic can be made in the metal layers alone.
The spares stand in clusters, and each cluster holds the cells below with one ``TIELOx1_ASAP7_75t_L`` that
ties every input low, the flops' data and clock pins included. Every output is left open. All cells are
kit cells that the flow already maps to, none of them is on the flow's dont-use list, and the flop is
``DFFHQNx1``, the flop type of the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - cell
     - engine
     - top
     - logic that a change most often needs it for
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 2 each
     - flags, enables and any small function
   * - ``INVx1``
     - 2
     - 2
     - polarity, and a constant 1 from its tied input
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - 1 each
     - count carries, set and clear terms
   * - ``AO22x1``
     - 1
     - 2
     - a two-way multiplexer with its select and the inverse
   * - ``AOI22x1``
     - 1
     - 1
     - comparisons and inverted multiplexing
   * - ``XOR2x2``
     - 2
     - 1
     - the data path's XOR and bitwise equality
   * - ``BUFx2``
     - 1
     - 1
     - a long new connection or a hold fix
   * - ``DFFHQNx1``
     - 2
     - 2
     - small state (a flag, a count bit or a pipeline stage)

The changes that a block like this sees after sign-off touch flags and counts, comparisons against
thresholds, the steering of the data and small state, so the mix follows them. The top's logic is control
and steering with almost no XOR (73 XOR and XNOR cells of 17,062), so its cluster trades an XOR for a second
multiplexer. A cluster is 7.1 um of cells in the engine and 7.0 um at the top, laid out in two rows of
about 3.6 um (1.9 um2).

Count
~~~~~

The count is about 1% of each level's logic. The placed layouts of release 1.1 hold 30,166 cells in the
engine and 17,062 at the top, without taps and fill. The one change of the logic since sign-off, the
threshold rule of release 1.2, added 68 cells and removed 30 in one comparison of the merge. The spares
should therefore hold a change of that size near each unit that is likely to change, and a few more
anywhere, at an area that leaves the utilization within its band.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 14 20 20

   * - level
     - placed cells, release 1.1
     - clusters
     - spare gates
     - share of the placed cells
     - area with the ties
   * - ``pcse_engine``
     - 30,166
     - 20
     - 300
     - 1.0%
     - 38.5 um2, 0.22% of the core
   * - ``pcse_top``
     - 17,062
     - 11
     - 165
     - 1.0%
     - 20.8 um2 in the spine

The engine's 90 gates over the merge exceed the 68 cells of the threshold change, and its utilization at
placement rises by 0.2 points, which leaves the final figure inside the 46% band of one point. The die of
neither level changes, because the engine's core is sized from the synthesized netlist and the top's die
from the engine's abstract.

Placement
~~~~~~~~~

``flow/scripts/spares.tcl`` places the clusters in the placement stage, after global placement, scan
stitching and the placement repairs, and just ahead of the detailed placement. Each level's table
(``flow/engine/spare_plan.tcl`` and ``flow/top/spare_plan.tcl``) gives the cluster and its regions. A
region without instance names is the box of the level's own logic (at the top, the spine). A named region
is the box that holds the middle 80% of the instances whose names match, so that a few cells pulled away by
their loads don't stretch it. The clusters of a region stand on a regular grid over its box, one at the
centre of each grid cell.

.. list-table::
   :header-rows: 1
   :widths: 14 14 46 12 14

   * - level
     - region
     - found by
     - grid
     - spare gates
   * - ``pcse_engine``
     - ``core``
     - every placed cell of the engine
     - 4 x 3
     - 180
   * - ``pcse_engine``
     - ``merge``
     - every instance of ``u_merge``
     - 3 x 2
     - 90
   * - ``pcse_engine``
     - ``sbuf``
     - the sector buffer's state, beat, pointer and buffer registers
     - 1 x 2
     - 30
   * - ``pcse_top``
     - ``core``
     - every placed cell of the spine
     - 1 x 5
     - 75
   * - ``pcse_top``
     - ``intake``
     - the intake's enable mask and packet decode registers
     - 1 x 2
     - 30
   * - ``pcse_top``
     - ``dispatch``
     - the dispatcher's state, FIFO pointers and valid registers
     - 1 x 2
     - 30
   * - ``pcse_top``
     - ``egress``
     - the egress arbiter's grant, wait and valid registers
     - 2 x 1
     - 30

Each cluster goes to the free window of two rows nearest its grid point, on the site grid. A window is
free when no tap, macro or macro keep-out, fixed cell, blockage or fenced region (the top's channel and
margins) touches it, and no other cluster holds it. Grid points over an SRAM move to the nearest rows
beside it, which puts two of the engine's core clusters between the SRAM columns with the buffer's control
and three of the top's in the spine's logic lane. The spares are fixed (FIRM) before the detailed placement,
so that the legalizer moves the other cells around them. The gates and ties are dont_touch, so that no
repair resizes, buffers or removes them. The flops stay free, because the tree builder stops on a dont_touch
flop, and no repair reaches them, since their clocks are tied and their outputs open. The ECO scripts lock
and free only cells that are PLACED, so they never move a spare. Every spare is named ``spare_`` followed
by its region and cluster number (``spare_merge3_nand2x1_2``), its tie cell ``spare_merge3_tie`` and the
tie net ``spare_merge3_low``.

The spare flops have no scan input and are never stitched, so no chain holds one. Their clock pins are on
the tie net, not on the clock tree, and the tree builder sees the same sinks as without spares. Because a
tied clock has no arrival, every script that reads the registers' clock arrivals (the top's clock balance,
the clock tree script and the shift IR map) or their chains (the scan shift simulation) leaves the spare
flops out and counts them.

Using a spare
~~~~~~~~~~~~~

A metal-only change takes the nearest spare of the right kind, cuts its inputs from the tie net and joins
them to the signals that the new logic needs, and joins its output to the load. A new flop gets its clock
from the nearest leaf of the clock tree, which is the net of the leaf buffer that clocks the registers
around it, so that its arrival matches its neighbours'. An input that must stay at 0 keeps the tie net, and
a constant 1 is the output of a spare inverter, whose input is tied low. A spare flop that enters the
logic is on no scan chain, so scan test does not reach it.

The placement stage reports the clusters by region and type in its log (lines that begin with
``spares:``), and the floorplan and target checks hold every level to this plan: the count by type and
region, every input and clock pin on its cluster's tie, outputs open, no spare on a scan chain, the
placement status and dont_touch, and each cluster of a named region within 10 um of that region's box.

Power
-----

An engine's grid uses M1 and M2 rails, M5 and M6 straps, and pins on M6. The SRAMs' M4 pins are strapped by
M5. The top adds M7 straps that land on the engines' M6 straps, and an M8 and M9 mesh whose strap widths are
sized from a trial IR run of the top. Beside the engines, where the top's own cells stand, M5 and M6 straps
5.4 um apart feed the rails between the M7 pairs, which are 11.5 um apart. Each side margin has one M5 pair of
its own at its inner side, 2.64 um from the die edge, so that the pins and the port buffers beside them stand
clear of its via stacks. The south pins keep 0.12 um from every M5 strap. The lane's rows end at the SRAM
column's keep-out 4.85 um past the last pair of the 5.4 um pitch, where the next pair is cut by the SRAMs, so
one more pair stands 1.4 um short of the row ends. Without it, each rail there was fed from one end, and a
clock buffer at a row end read 2.1% in the shift map.

In an engine the M5 pairs are 2.7 um apart. The rails are 18 nm wide, so a rail that runs on past its last
strap pair, where rows end at an SRAM's keep-out, is fed from one side only, and a large clock buffer there
sets the engine's worst drop. The SRAM columns and the M5 offset are therefore chosen so that a pair stands
at the row ends beside each column's pin edge (the columns are nine pitches apart). The rows of the lane
and of the port band still begin up to 2.3 um short of their first pair. The top's core is one row
inside its die at the south and north edges, so that the rails of the edge rows lie where the grid can place
vias.

Power enters from bumps on one 50 um array over the whole block, with ``VDD`` and ``VSS`` on alternating
sites. With every 16 um pad on the die, the derived 379.94 x 251.64 um die takes 8 x 5 = 40 sites, which is
20 bumps a rail. Two arrays, one for each rail and offset by half a pitch, would put bumps of the two rails
35 um apart, inside the 50 um pitch. The IR sources, and the M8 and M9 strap sizing, use the real bump
sites. Each source is a set of points on the M9 straps under the bump's pad, not one point a bump. The M9
straps come in pairs every 7.2 um, so every pad covers a strap of each rail. The top's floorplan writes
the sources (``make top-bumps``), and the sign-off configuration of the top includes them. The top's
sign-off drop check and the shift map feed the grid at these points only (150 for ``VDD`` and 120 for
``VSS`` in the release 1.3 run, rebuild_9f6a699).

The first power figures were estimates made before P was chosen. The table now gives the sign-off power of
release 1.3 (run rebuild_9f6a699) at the typical corner, on the activity of the testbench's workload run. The SRAMs
have no power data of their own beyond the kit's Liberty, so their rows and every total that holds them
remain estimates.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - load at the peak workload
     - mW at TT
     - estimate before P
   * - engine logic and clock
     - 25.98
     - 30
   * - engine SRAMs, four ``fakeram_256x64`` at the kit's Liberty (estimate)
     - 1.10
     - 0.7
   * - top logic and clock
     - 11.34
     - 8
   * - queue SRAMs, three ``fakeram7_64x256`` at the kit's Liberty (estimate)
     - 0.43
     - 0.1
   * - block (4 engines and the top)
     - 120.07
     - 131

The peak workload keeps all engines correcting full-degree locators while their buffers fill and drain. An
engine draws 27.08 mW, of which 6.50 mW is its clock and 0.56 mW leakage. The
requirements count 3 mW for a 256x64 SRAM and 4 mW for a 64x256 at an access every cycle, which the
workload's access rate scales to 0.7 mW an engine and 0.1 mW at the top. The kit's Liberty gives more,
mostly leakage, and the sign-off figures above carry it, because neither sign-off configuration sets
``power.macro_mw``. The drop analysis uses the same figures.

For the shift map, one group's edge is spread over a quarter period, so that group draws four times its
average power at 200 MHz with 50% data toggle while the other groups are at leakage. Each group is mapped
and the worst is reported.

Timing
------

The slow corner (SS, 0.63 V, 100 C) times setup and hold, and the fast corner (FF) times hold. Both use 5%
derates on cells and nets and an uncertainty of 27 ps for setup and 8 ps for hold. The SRAMs have a typical
view only, so they carry a 10% derate and their timing figures are estimates. At most 32% of the cells are
SLVT.

The port budgets count from the mean clock arrival at the block's port registers, as the sign-off timing of
the block does. Measured from the ``clk`` pin, the output path could not close, because the planned 578 ps
of derated insertion plus 360 ps outside plus 27 ps of uncertainty is 965 ps, more than the period. Counted
from the mean arrival, each port path has the time below for clock-to-output and the wire, and the port
registers at the pins keep that wire short. Chip integration must clock the neighbouring logic with the
block's insertion delay, which the integration notes give once the tree is built.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ports
     - outside
     - inside (909 - 27 - outside)
   * - ``loc_*`` inputs
     - 400 ps
     - 482 ps
   * - ``din_*`` inputs and ``dout_ready``
     - 450 ps
     - 432 ps
   * - all outputs
     - 360 ps
     - 522 ps

The requirements give budgets only for the inputs of the two input streams and the outputs of the corrected
stream. Outputs of the input streams take the 360 ps of the outputs, and ``dout_ready`` takes the larger
input budget of 450 ps.

The engine's constraints give each port 450 ps outside the engine in each direction for setup, and a minimum
of 0 for hold, so that the engine's own flow repairs hold at its ports. Flat timing across the hierarchy is
run by the project's own script from the routed netlists and parasitics of both levels.

Verification
------------

The specification and the reference model (``model/``) come before the RTL. The self-checking top-level
testbench is written from the interface specification, computes its expected sectors in GF(2^14) itself,
and has the runs below. Every run passes on the RTL at P = 6.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - checks
   * - ``basic``
     - Sectors with 0, 1 and 40 errors from reset, and that all four contexts of every engine are active
       within the first round
   * - ``positions``
     - Errors in straddling visits, in the last visit and at the parity boundary
   * - ``malformed``
     - Early, missing and extra ``loc_last``, unknown types and wrong ``din_last``, with the pairing of all
       later sectors and the sticky errors
   * - ``config``
     - A zero mask in mid-traffic, an engine disabled with sectors in it, threshold changes, and a
       configuration packet against a dispatch in flight
   * - ``threshold_equal``
     - Sectors with one root fewer than the threshold, as many roots and one more, at the reset value, at 0
       and at a value set in mid-stream while sectors of the old threshold are in flight
   * - ``pending``
     - The locator stream 64 sectors ahead with engines finishing out of order, and 64 locators pending
   * - ``alias``
     - One engine enabled first, then all four, with the locator stream ahead
   * - ``uncorrectable``
     - Degree above 40, root mismatch and malformed locators, with the data that goes out
   * - ``backpressure``
     - Random gaps in valid and ready on the three streams
   * - ``reset``
     - 16-cycle resets from a random state and in each cycle of a packet or sector on each interface, and
       a transfer offered in the first cycle after each reset ends
   * - ``workload``
     - The sustained workload with full-degree locators on all engines, which prints
       ``FIGURE throughput_mbps`` and ``FIGURE positions`` and gives the activity for power

Sign-off takes at most twelve runs in a level's bench list. The top's list holds every run above but
``threshold_equal``, with seeds 1 and 2 of ``backpressure`` and ``reset`` and seed 1 of the others.
``threshold_equal`` with seed 1 is an extra bench in the top's sign-off configuration, so coverage and
mutants run it there, while the bench check and a release run do not. It is also in the engine's list beside
``workload``, so the engine's sign-off runs it on the RTL and on the engine's netlists, at a release too. The
engine's own testbench adds ``stalls`` with seeds 1 and 2 and ``reset`` as an extra bench. A fault in the
engine's configuration plants the strict comparison (greater than) in the merge, and ``threshold_equal``
must fail on it.

Release 1.4 adds the ``relocate`` run, which exists only in the testbench of the patched copy
(``eco/relocate/relocate.patch``). It sends uncorrectable sectors below the threshold in force, by each cause
(a degree above 40, a malformed locator, and roots found that differ from the degree), at the reset value
and at a value set in mid-stream, beside correctable sectors one root below the threshold and at it. It runs
as an extra bench in the change's top configuration and in the change's engine list, and release 1.3's rule,
planted as a fault, must fail it.

The block has one functional clock and one reset, so no transfer crosses between clocks in functional mode
and the reset tests cover that reset alone. The throughput window runs from the end of sector j to the end
of sector j + 16 m, at the same phase of the 5836-cycle period, because the output is bursty within the
period. The locked goal is ``bench_throughput_mbps / bench_positions`` of at least 512.5. At P = 6 the
workload run measures 3088.5 MB/s, which is 514.75 MB/s a position. The merge is written for each P from
6 to 10, and ``tests/run_positions.sh`` runs the ``positions`` and ``workload`` runs at P = 6 to 10. All of
them pass.

The project's own scripts cover the scan shift simulation through every chain with the staggered clocks,
the four-state reset simulation in Icarus, flat timing, utilization, channel widths, SLVT share, skew and
insertion delay, chain lengths and balance, and the shift-mode IR map. A check in CI holds the placed design
and the flow's settings to the floorplan and scan targets.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

At P = 6 a context needs ceil(8752 / 6) = 1459 visits and gets one visit every four cycles, so a sector
takes 4 x 1459 = 5836 cycles. With four contexts an engine finishes one sector every 1459 cycles, and four
engines give

   4 x 1024 B / (1459 x 0.909 ns) = 3.088 GB/s

which is 514.7 MB/s a position. The goal is 512.5 MB/s a position, so the margin is 0.44%. This is
smaller than the variation of the output within one period, which is why the throughput window is fixed.
The requirements' 4.1 GB/s is the goal at P = 8, and they let throughput scale with P. At the other values
of P the ideal figure also stays above the goal.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - P
     - ideal throughput
     - per position
   * - 6
     - 3.09 GB/s
     - 514.7 MB/s
   * - 7
     - 3.60 GB/s
     - 514.6 MB/s
   * - 8
     - 4.12 GB/s
     - 514.9 MB/s
   * - 9
     - 4.63 GB/s
     - 514.6 MB/s
   * - 10
     - 5.14 GB/s
     - 514.4 MB/s

Each stream carries 64 beats a sector, so at P = 6 the block needs 4 x 64 / 1459 = 0.18 beats a cycle on
``din_*`` and on ``dout_*``. An engine's data ports run at up to half a beat a cycle, nearly three times
that.

Sector buffer
~~~~~~~~~~~~~

A sector of 8192 bits is 128 words of 64 bits, so a 256x64 SRAM holds two slots. Four SRAMs hold eight
sectors an engine, four being corrected and four filling or draining. While a context corrects for 5836
cycles, its other slot must drain and fill. Each takes 128 SRAM cycles, and each may wait up to 3 x 128
cycles for the other engines at the egress or the dispatcher, which is 1024 cycles at most while the
receiver keeps ``dout_ready`` high.

An SRAM is busy for 128 fill writes, 128 drain reads and at most 2 x 40 correction accesses a sector, which
is (128 + 128 + 80) / 5836 = 5.8% of the cycles. This is the 6% used for power.

Locator queue
~~~~~~~~~~~~~

An entry holds 640 bits of packet, so it needs three 256-bit words, and the 64 words of ``fakeram7_64x256``
give the 64 pending locators that the requirements ask for with the minimum of three macros. An engine holds
at most eight sectors, of which four have their locators in the ring and one has it staged, so at most 12
entries belong to sectors already in the engines. The locator stream can then run at least 52 sectors ahead
of the data stream before ``loc_ready`` falls. The same eight sectors bound each engine's sequence FIFO at 8
entries. Sequence numbers of 7 bits, with the guard in section Intake and queue, keep the table free of
aliases.

Neither 128-number guard is reached in normal operation. The intake's guard needs one locator to wait in
the queue while 64 later sectors are dispatched, and the dispatcher's guard while 96 are.

A delivery never stalls, because the dispatcher starts one only to an engine whose ``loc_ready`` it has seen
high, and an engine keeps ``loc_ready`` low from the last beat of a locator until a context loads that
locator. A delivery therefore occupies the dispatcher for 9 cycles, or 10 when its queue read loses to an
intake write, and an engine that can take its pending locator waits for at most three deliveries to the other
engines. Its locator is then staged at most 42 cycles after its previous sector starts, and the sector starts
at most 47 cycles after that previous start if its context is free and its data is filled.

An engine stages the locator of a sector at most one search and 183 cycles after the sector is dispatched to
it and the locator is pending. The engine then holds all its earlier sectors, and the contexts they need are
free or finish within that search. At most three of those sectors are left to start after it, at 47 cycles
each, before the 42 cycles of this sector's own delivery. With the longest search, 5836 cycles at P = 6, that
is 6019 cycles, in which the data bus, at one sector per 129 cycles at most, dispatches at most 47 sectors.
The guards therefore protect against a fault only. This bound is derived by hand, and no bench run reaches
either guard. The formal checks of the guards (``make formal``) don't prove this on the present RTL, because
their harness lets an engine hold its staging register for any time.

Area and die
~~~~~~~~~~~~

Utilization counts cells, taps and macros over the core, as the sign-off tool's figure does, and is
measured for each engine by the project's own script. The engine's floorplan script sizes the core from
the synthesized netlist so that the final engine reaches 46%. At P = 6 it reads 4,505 um2 of standard
cells with 4,723 flops, and the four SRAMs are 4 x 16.72 x 42.0 = 2,809 um2. The scan swap adds
0.073 um2 a flop (344 um2). On top of that, 10% is allowed for growth: 5% for hold buffers (five at each
SRAM input and about one for every four flops on the shift paths), 3% for repair and the clock tree, and
2% for taps. That gives (4,505 + 344) x 1.10 = 5,334 um2 of cells, and a core of
(5,334 + 2,809) / 0.46 = 17,700 um2.

The core is shaped so that the block comes out near 3:2. With the planned 50 um spine, 12 um channel and
4 um margins, that is 2 W + 58 = 1.5 (2 H + 20), or W = 1.5 H - 14. Rounded to row pairs of 0.54 um, the
core is 156.06 x 113.40 um (17,697 um2), and with 1.08 um on each side the engine's die is
158.22 x 115.56 um. Placement (run engine_run4) reads 43.4% before the clock tree and hold buffers, which
are expected to bring it to about 46%.

The top's floorplan script derives the die from the engine's abstract. The spine is the 17.28 um logic
lane, the 33.25 um queue SRAM and a 4.32 um gap, 54.85 um in all. The channel is 11.88 um and the edge
margin 4.32 um, each a whole number of row pairs. With the engine above, the die is
2 x 4.32 + 2 x 158.22 + 54.85 = 379.94 um wide (on the 0.054 um site) and
2 x 4.32 + 2 x 115.56 + 11.88 = 251.64 um tall, an aspect of 1.51. The top has not yet been placed
against the engine at P = 6.

Outline
~~~~~~~

The outlines were set at RTL freeze from the first full pass and are goals of the specification. The
engine's core came out 155.52 x 112.86 um (engine_pass4), so its die is 157.68 x 115.02 um
(18,136 um2), at 46.5% utilization at the final stage. The top's die is 378.864 x 250.56 um (94,927 um2).
Its core is the die less one row at the south and north edges (378.864 x 250.02 um), so that the rails of
the edge rows lie inside the die, where the grid can place vias.

.. list-table::
   :header-rows: 1

   * - level
     - die area, at most
     - die area, engine_pass4 and top_pass6
   * - ``pcse_engine``
     - 18,400 um2, the 46% outline of the frozen RTL
     - 18,136 um2
   * - ``pcse_top``
     - 96,500 um2, two rows of engines, the spine and its SRAM column, the channel and the margins
     - 94,927 um2

The engine's utilization must stay at 46% within one point at the final stage.

Clock insertion
~~~~~~~~~~~~~~~

The stage-by-stage budget is in section Clock tree: 575 ps with the 5% late derate, 20 ps under the 595 ps
limit, with 90 ps of skew against 100 ps.

IR drop
~~~~~~~

Static drop is linear in current, so the limit of 3% at 1.25 times the peak is 3% / 1.25 = 2.4% at the
measured peak. The limits share it as 0.4% inside an engine and 2.0% from the bumps to the engine pins,
because the drops of the two levels add. At the estimated 131 mW on 379.94 x 251.64 um, the block draws
about 1.4 W/mm2. The measured 120.1 mW of release 1.3 on its 378.864 x 250.56 um die is 1.27 W/mm2.
The full-rate block's die of 390.744 x 259.20 um keeps the bump array at eight columns and five rows (20
bumps a rail), since a sixth row needs a die at least 266 um tall. Its trial shift map read at most 1.785%
on the top (group 0, ``VDD``, scaled to sign-off by release 1.3's offset), so the outline and grid stay.

Planned and measured values
---------------------------

The table was written at RTL freeze, when the testbench passed on the RTL at P = 6, the engine was placed
and nothing was routed. It gives each figure as measured where a run existed then, and as planned or
derived otherwise. The rows of the block's power and of the M8 and M9 straps also give the figure of
release 1.3 (run rebuild_9f6a699). The README gives every other measured figure of that release.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - figure
     - value
     - source
   * - P (``POSITIONS``)
     - 6
     - synthesis at P = 6 to 10, the value nearest 26,000 cells
   * - cells an engine
     - 31,371 at synthesis (planned 26,000)
     - synthesis at P = 6
   * - throughput
     - 3088.5 MB/s, 514.75 MB/s a position
     - the testbench's ``workload`` run at P = 6
   * - cells of the top's logic
     - 12,000 (planned)
     - first synthesis of the top
   * - ``NP``, ``NT``, ``NS``
     - 12, 4, 52 (planned); 10, 8, 48 built at P = 6; 11, 8, 52 at P = 8
     - scan stitching, at most 500 flops a chain
   * - engine outline
     - core 156.06 x 113.40 um, die 158.22 x 115.56 um
     - engine floorplan at P = 6 (run engine_run4)
   * - engine utilization
     - 43.4% at placement, 46% planned at the end
     - run engine_run4, then the routed engine
   * - die
     - 379.94 x 251.64 um (derived, planned 330 x 226 um)
     - top floorplan from the engine abstract, and the first full pass at RTL freeze
   * - insertion delay
     - 550 ps (578 ps derated)
     - first trial tree of each level
   * - block power at the peak workload
     - 131 mW (estimate); 120.07 mW measured in release 1.3, SRAMs at the kit's Liberty
     - workload activity; sign-off power of the top at the typical corner (run rebuild_9f6a699)
   * - M8 and M9 strap widths
     - 1.6 um, with 2.0 um spacing, pairs every 7.2 um (release 1.3)
     - trial IR runs of the top; ``flow/top/pdn.tcl``
