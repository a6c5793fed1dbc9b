Pachino-CSE integration notes
=============================

Pachino-CSE is the BCH Chien search and correction block of the SSD controller. It is a hardened top level
(``pcse_top``) that contains four hardened engines (``pcse_engine``, instances ``u_engine0`` to
``u_engine3``), built in ASAP7 for 1.1 GHz. Your controller carries four instances of the block, one for
every four flash channels. Each instance tests 6 positions a visit and sustains 3.09 GB/s, which the
testbench's workload run measures at 3088.5 MB/s on the RTL (release 1.3, sign-off bench). Its ports,
packets and flow control are given in the interface specification. These notes give what you need to place,
clock, reset, test and power it.

Release 1.4 is the delivered release. It is release 1.3 with one change of the interface, made in the
metal and via layers of release 1.3's routed engine on two of its spare cells: ``dout_over_threshold`` is
also 1 when the sector is uncorrectable (section Relocate change (release 1.4)). It was built from a clean
checkout of commit 20077aa by one ``make signoff-relocate`` (run name relocate_20077aa), which rebuilt
release 1.3's layouts, made the change on them, signed off both changed levels and ran every one of the
project's own checks on the changed layouts. The sign-off tool ended with these lines::

    SIGNOFF PASS pcse_engine_relocate: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pcse_top_relocate: 32 passed; not applicable: antenna, faults

These notes describe release 1.4. Release 2.0, the full-rate block, is being built and is not delivered. It
tests 8 positions a visit and sustains 4.12 GB/s (4118.9 MB/s in the workload run), keeps release 1.4's flag
rule, and changes what you integrate in five ways: the block has 52 scan chains (``scan_in`` and
``scan_out`` are 52 bits wide, eleven chains an engine and eight at the top), its die grows (390.744 x
259.20 um in its second full layout pass, full_rate_pass2), every pin position follows from that outline,
``loc_ready`` and ``din_ready`` are low after edge 3 of a reset rather than edge 4, and ``scan_en`` must
change at least 2.5 ns before the next scan clock edge, which the ``capture`` constraints of both levels
time at both corners. Wait for its release before you take its views.

Every layout figure below that is labelled "release 1.3" holds for release 1.4 too, unless the section
Relocate change (release 1.4) gives another, because no cell, pin or wire of either level moved but the
engine's five changed nets.

Release 1.3 is commit 9f6a699, a full-layer respin of the engine and the top built by one ``make signoff``
(run name rebuild_9f6a699), in which both levels passed sign-off and every one of the project's own checks
passed::

    SIGNOFF PASS pcse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pcse_top: 31 passed; not applicable: frozen, antenna, faults

Release 1.3 carries the threshold rule of release 1.2 in its sources, so ``dout_over_threshold`` is set when
``dout_errors`` is at least the threshold in force, as the interface specification gives it. Both levels
were placed and routed again, so every view is new and every measured figure was taken again. Beyond that,
these changes reach you:

- Both levels hold spare cells for a later metal-only change, 320 in each engine and 176 at the top
  (section Spare cells).
- ``scan_in[9]`` to ``scan_in[47]`` and all 48 ``scan_out`` pins have moved east on the south edge, so
  that every south pin keeps 0.12 um from the M5 straps of the top's grid (section Pins). Every other pin
  of both levels is where releases 1.1 and 1.2 had it.
- The top's own chains connect its flops in a new order, out along a strip of the spine and back to the
  corner. Their lengths are unchanged, but patterns generated from an earlier netlist do not apply
  (section Scan test).

Every measured figure below is from the release build (rebuild_9f6a699) and is labelled "release 1.3". A figure
labelled with an earlier release is that release's own figure. A figure without a run is a limit of the
specification, or is planned or derived as its row says.

Two releases came before release 1.3. Release 1.1 is commit 3b108b1, whose design, constraints and flow
are those of commit e082fed. One ``make signoff`` from a clean checkout (run name rebuild_3b108b1) gave
SIGNOFF PASS on both levels, and every project check passed.

Release 1.2 is commit 31fa25e. It changed one rule of the interface, when ``dout_over_threshold`` is set,
by an ECO on release 1.1's routed engine. One ``make signoff-eco`` from a clean checkout (run name
eco_threshold_31fa25e) gave SIGNOFF PASS on the ECO engine and on the top that holds it. Section "Threshold
ECO (release 1.2)" says what remains of it.

Outline and layers
------------------

The block is a rectangle of 378.864 x 250.56 um (94,928 um2, release 1.3) against an outline goal of at most
96,500 um2. The engines stand in two rows with a vertical spine between the columns, which holds the top's
logic and its three queue SRAMs, and a plain channel of 11.88 um (release 1.3) between the rows. The top's
standard cell rows start one row (0.27 um) inside the die at the south and north edges.

.. list-table::
   :header-rows: 1
   :widths: 22 18 28 32

   * - instance
     - position
     - orientation
     - die
   * - ``u_engine0``
     - northwest
     - R0
     - 157.68 x 115.02 um (release 1.3)
   * - ``u_engine1``
     - northeast
     - MY
     - the same
   * - ``u_engine2``
     - southwest
     - MX
     - the same
   * - ``u_engine3``
     - southeast
     - R180
     - the same

The top routes signals on M1 to M7 and routes over the engines on M7 only. An engine routes on M1 to M6.
The top's supply mesh covers the whole die on M8 and M9.

Pins
----

Every signal pin of the top is a rectangle 0.192 um deep and 0.024 um wide on the die edge, on every second
track, so adjacent pins of a group stand 0.096 um apart, except where a south pin skips an M5 strap pair.
The coordinates are pin centers in um from the die's southwest corner, read from the final layout of
release 1.3. Within each group the pins follow in dictionary order (``din_data[0]``, ``din_data[1]`` and so
on, then the scalars).

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 10 50

   * - group
     - side
     - layer
     - pins
     - position
   * - ``loc_*``
     - west
     - M4
     - 132
     - x = 0.096, y from 125.340 (``loc_data[0]``) up to 137.916 (``loc_valid``)
   * - ``din_*``
     - west
     - M4
     - 132
     - x = 0.096, y from 125.244 (``din_data[0]``) down to 112.668 (``din_valid``)
   * - ``dout_*``
     - east
     - M4
     - 155
     - x = 378.768, y from 117.900 (``dout_data[0]``) up to 132.684 (``dout_valid``)
   * - ``clk``, ``rst_n``
     - south, at the southwest corner
     - M5
     - 2
     - y = 0.096, ``clk`` at x = 0.972 and ``rst_n`` at 1.068
   * - ``scan_clk0`` to ``scan_clk3``, ``test_mode``, ``scan_en``
     - south, at the southwest corner
     - M5
     - 6
     - y = 0.096, x from 1.164 (``scan_clk0``) to 1.644 (``scan_en``)
   * - ``scan_in[47:0]``
     - south, at the southwest corner
     - M5
     - 48
     - y = 0.096, x from 1.740 (``scan_in[0]``) to 7.260 (``scan_in[47]``), in three runs: ``scan_in[0]``
       to ``scan_in[8]`` from 1.740, ``scan_in[9]`` to ``scan_in[34]`` from 3.084 and ``scan_in[35]`` to
       ``scan_in[47]`` from 6.108
   * - ``scan_out[47:0]``
     - south, at the southwest corner
     - M5
     - 48
     - y = 0.096, x from 7.356 (``scan_out[0]``) to 12.348 (``scan_out[47]``), in two runs: ``scan_out[0]``
       to ``scan_out[37]`` from 7.356 and ``scan_out[38]`` to ``scan_out[47]`` from 11.484
   * - ``VDD``, ``VSS``
     - over the die
     - M8, M9
     - 52 M9 straps of ``VDD`` and 53 of ``VSS``, and the M8 mesh
     - see section Power

The two west groups meet at the middle of the channel (y = 125.28 um), so the locator and data streams enter
straight into the channel that carries them to the intake. The corrected stream leaves from the east end of
the same channel.

The south pins keep at least 0.12 um from the top's M5 straps. Near the corner these stand in pairs at
x = 2.64 to 2.952, 5.64 to 5.952 and 11.04 to 11.352 um, and each pair leaves a gap in the run of pins. In
release 1.1 the pins stood in one run without gaps, so ``scan_in[9]`` to ``scan_in[34]`` have moved east by
0.48 um, ``scan_in[35]`` to ``scan_in[47]`` and ``scan_out[0]`` to ``scan_out[37]`` by 1.008 um, and
``scan_out[38]`` to ``scan_out[47]`` by 1.488 um. The other pins of the top and every pin of the engine
keep their release 1.1 positions.

Each engine has all its pins on its east edge in R0, on M4 at the same 0.096 um step, from the south end
in this order. The orientations above turn every engine's pin edge toward the spine.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - group
     - position on the engine's east edge in R0 (release 1.3)
   * - ``loc_*``
     - y from 2.892 to 15.372 um
   * - ``din_*``, with ``din_free``
     - y from 16.428 to 29.004 um
   * - ``clk``, ``rst_n``
     - y = 30.060 and 30.156 um
   * - ``dout_*``
     - y from 31.212 to 45.996 um
   * - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - y from 47.052 to 48.972 um
   * - ``VDD``, ``VSS``
     - 42 M6 straps a rail

Clock
-----

``clk`` is 1.1 GHz (909 ps) and enters at the corner pin. A trunk of four x24 buffers runs along the south
margin and up the spine to five clock multiplexers at the block center, one for the top's registers and
one for each engine, and balanced branches reach the four engine clock pins. The top's registers are
balanced to the engines' mean arrival.

The port budgets count from the mean clock arrival at the block's registers, not from the ``clk`` pin. You
must therefore balance your clock tree so that the registers that drive and receive the block's ports are
clocked that much later than the block's ``clk`` pin. The first row of the table is the figure that your
tree must match.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - figure, in ``func``
     - slow corner
     - typical
     - fast corner
     - run
   * - mean clock arrival at the top's registers, which include every port register, from the ``clk`` pin
       (the reference of the port budgets)
     - 437.8 ps
     - 341.3 ps
     - 291.4 ps
     - release 1.3, sign-off
   * - late clock arrival at every register of the block, earliest to latest, from the ``clk`` pin
     - 452.0 to 513.6 ps
     - not measured
     - 296.4 to 360.0 ps
     - release 1.3, clock tree script
   * - mean clock arrival at an engine's registers, from the engine's ``clk`` pin
     - 227.8 ps
     - 177.9 ps
     - 152.9 ps
     - release 1.3, engine sign-off
   * - insertion delay to the latest register (limit 595 ps)
     - 513.6 ps
     - not measured
     - 360.0 ps
     - release 1.3, clock tree script
   * - skew across the hierarchy (limit 100 ps)
     - 61.7 ps
     - not measured
     - 63.6 ps
     - release 1.3, clock tree script
   * - skew of the top's port registers from their mean (limit 45.5 ps)
     - 20.9 ps
     - 20.2 ps
     - 20.7 ps
     - release 1.3, sign-off

The clock tree script reads the late arrival with the late derate, so its figures stand above the sign-off
means. The scan clocks' figures are in section Scan clocks.

The tree is designed to 575 ps of insertion and 90 ps of skew at the slow corner. In release 1.3 both are
within their design figures and their limits in every mode at both corners. A buffer beside each engine's
clock pin drives the engine's load, and the balance script brings the engine pins together and matches the
top's registers to the engines'.

Any difference between your clock and the reference moves every port budget by the same amount. If your
registers are clocked X ps earlier than the reference, the input paths gain X ps of setup and lose X ps of
hold, and the output paths lose X ps of setup and gain X ps of hold.

Scan clocks
~~~~~~~~~~~

The four scan clocks enter beside ``clk`` and run at 200 MHz (5 ns) from the tester, asynchronous to
``clk``. Their trunks from the corner to the multiplexers are built alike to the ``clk`` trunk.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - mode
     - clocks
     - waveform
   * - ``shift``
     - ``scan_clk0`` to ``scan_clk3``
     - rising edges at 0, 1.25, 2.5 and 3.75 ns of the 5 ns period, each high for 2.5 ns
   * - ``capture``
     - ``scan_clk0``
     - one pulse, which clocks every group through its multiplexer

Shift group g is ``u_engine<g>``, and group 0 also holds every register of the top. The stagger spreads the
shift current over the period (section Power). The shift constraints allow 100 ps of tester skew between
any two scan clock pins, on top of the 27 ps setup and 8 ps hold uncertainty, and your tester must stay
within it.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - slow corner
     - fast corner
     - run
   * - mean arrival of ``scan_clk0`` at the top's registers, ``shift``
     - 434.7 ps
     - 289.5 ps
     - release 1.3, sign-off
   * - mean arrival of ``scan_clk0`` at the top's registers, ``capture``
     - 432.7 ps
     - 287.9 ps
     - release 1.3, sign-off
   * - insertion delay and skew, ``shift``
     - 497.5 to 506.6 ps, skew 56.6 ps on ``scan_clk0`` and 44.9 ps on the others
     - 346.5 to 354.8 ps, skew 59.4 ps on ``scan_clk0`` and 38.3 ps on the others
     - release 1.3, clock tree script
   * - insertion delay and skew, ``capture``
     - 510.3 ps, skew 62.1 ps
     - 357.9 ps, skew 63.6 ps
     - release 1.3, clock tree script

Port budgets
------------

A budget is the part of the 909 ps period that your logic and wires outside the block may use, counted
from the reference arrival of section Clock. The minimum for hold is 0 on every port. The budgets assume
that each input is driven by a ``BUFx4_ASAP7_75t_L`` and that each output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 42 8 8 14 14 14

   * - ports
     - dir
     - side
     - outside budget
     - inside (909 - 27 - outside)
     - set by
   * - ``loc_valid``, ``loc_data``, ``loc_last``
     - in
     - west
     - 400 ps
     - 482 ps
     - the locked limits
   * - ``din_valid``, ``din_data``, ``din_last``
     - in
     - west
     - 450 ps
     - 432 ps
     - the locked limits
   * - ``dout_ready``
     - in
     - east
     - 450 ps
     - 432 ps
     - the top's sign-off configuration
   * - ``loc_ready``, ``loc_error``, ``din_ready``, ``din_error``
     - out
     - west
     - 360 ps
     - 522 ps
     - the top's sign-off configuration
   * - ``dout_valid``, ``dout_data``, ``dout_last``, ``dout_tag``, ``dout_errors``, ``dout_uncorrectable``,
       ``dout_over_threshold``
     - out
     - east
     - 360 ps
     - 522 ps
     - the locked limits

The layout meets the inside time on every port. In release 1.3 the top's sign-off reads +44.8 ps of setup
at the slow corner on the worst input path (``loc_data[11]`` to its port register) and +64.2 ps on the worst
output path (``dout_data[125]``). Flat timing reads +34.6 ps in ``func`` at the slow corner on the same
input path, with the port budgets counted from the mean arrival over all the block's registers.

``rst_n`` is asynchronous at the pin, and the constraints bound its path from the pin to the synchronizer to
one period. In functional mode ``test_mode`` and ``scan_en`` must be tied to 0. The scan inputs may move
freely then, and the scan outputs toggle with the last flop of each chain, so leave them unread.

Reset
-----

``rst_n`` is active low. The block synchronizes it to ``clk`` with two registers, and the registers behind it
use a synchronous reset, so ``clk`` must run during the reset. You must hold ``rst_n`` low for at least
16 cycles of ``clk``.

A reset clears the control state of the block: the locator queue's free list and tables, the sequence FIFOs,
the dispatcher and egress state, every engine's contexts, staging register and buffer state, the register
slices and valids, the sticky errors, the output flags, and the enable mask and threshold, which return to
their reset values. Data registers and the SRAM contents are not cleared. Everything in flight is lost.

No port accepts a transfer while the logic behind it is in reset. Counting the first rising edge of ``clk``
that samples the new level of ``rst_n`` as edge 1, the ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - outputs
     - after ``rst_n`` falls
     - after ``rst_n`` rises
   * - ``loc_ready``, ``din_ready``
     - low after edge 4
     - high after edge 4, first transfer at edge 5
   * - ``dout_valid``, ``dout_last``, ``dout_uncorrectable``, ``dout_over_threshold``, ``loc_error``,
       ``din_error``
     - 0 after edge 4
     - 0 until a result or an error

An asynchronous change of ``rst_n`` is taken at the first or second edge after it, so your controller should
wait for ready rather than count edges. After a reset, restart the locator and data streams at a packet and
a sector boundary. A corrected sector that a reset cuts ends without ``dout_last``, and your receiver must
discard it. The interface specification, section Reset, gives the full list of what is cleared and the
derivation of the minimum length.

Scan test
---------

Every register is a scan flop, and the block has 48 chains, which stay inside one engine or the top. The
scan flops have only an inverted output, so the chains invert, and your patterns must be generated from
the final netlist. The chain lengths below were traced by the scan shift simulation on the final netlists of
release 1.3 (22,435 flops in all), and the simulation passes on every chain. The 182 spare flops of the block
(40 in each engine and 22 at the top) are on no chain (section Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 12 16 26 14 32

   * - group
     - shift clock
     - ``scan_in`` and ``scan_out`` bits
     - chains
     - flops a chain
   * - 0
     - ``scan_clk0``
     - ``[9:0]``, ``u_engine0``
     - 10
     - 473 on bit 0, 472 on the others
   * - 0
     - ``scan_clk0``
     - ``[47:40]``, the top
     - 8
     - 444 on bits 40 to 46, 443 on bit 47
   * - 1
     - ``scan_clk1``
     - ``[19:10]``, ``u_engine1``
     - 10
     - 473 on bit 10, 472 on the others
   * - 2
     - ``scan_clk2``
     - ``[29:20]``, ``u_engine2``
     - 10
     - 473 on bit 20, 472 on the others
   * - 3
     - ``scan_clk3``
     - ``[39:30]``, ``u_engine3``
     - 10
     - 473 on bit 30, 472 on the others

The longest chain sets the shift length, at least 473 shift cycles a pattern (2.37 us at 200 MHz).

Each of the top's chains takes a strip of the spine. It starts at the flop nearest its ``scan_in`` pin, runs
north along the strip's west half and comes back south along its east half to the flop nearest its
``scan_out`` pin. This order is new in release 1.3. The chains of both levels are stitched by location, and
both levels were placed again, so the flops along every chain can differ from those of release 1.1 although
the lengths are the same. Generate your patterns from the netlists of release 1.3.

Hold ``test_mode`` at 1 for the whole test. The reset synchronizer is then bypassed and ``rst_n`` acts as an
ordinary input. Each pattern follows this protocol.

#. Shift with ``scan_en`` at 1 and the four staggered scan clocks.
#. Keep all four scan clocks low for one full period (5 ns) after the last shift edge, and change
   ``scan_en`` to 0 only in this period.
#. Give one capture pulse on ``scan_clk0``. ``scan_clk1`` to ``scan_clk3`` are not used in capture.
#. Keep all scan clocks low for one full period again, and change ``scan_en`` to 1 only in this period.
#. Shift out, which also shifts in the next pattern.

The dead periods are needed because the aligned capture edge can't follow the last shift edge of group 3
directly. The clock multiplexers switch while their inputs are low. The sign-off of release 1.4 doesn't
time ``scan_en``: every one of its modes holds it at a constant by case analysis, so a change of
``scan_en`` is safe only in the dead periods, while all scan clocks are low.

The scan shift simulation runs without delays. It checks the stitching, the order of the staggered groups
and the protocol above, but not the timing between the groups. That timing rests on the ``shift`` timing
at both corners, in the sign-off of each level and in flat timing, and on the insertion delay and skew that
the clock tree script reads for each scan clock.

The clock gates take ``scan_en`` as their test enable, so every gate is open in shift. In capture each gate
follows its functional enable, and registers behind a closed gate keep their value, so your ATPG model must
include the gates.

Your tester must change each ``scan_in`` between 0 and 1 ns after its group's rising edge. Each ``scan_out``
is valid from 1 ns before the group's next rising edge until that edge. Both windows count from the mean
clock arrival at the group's registers. The functional ports and ``rst_n`` follow group 0 with the same
1 ns windows in shift and capture.

Power
-----

Supply
~~~~~~

``VDD`` and ``VSS`` enter from flip-chip bumps on one 50 um array over the whole block, with the two rails on
alternating sites. The die of release 1.3 takes 8 x 5 = 40 sites, 20 a rail, each with a 16 um pad. Site
centers are at x = 14.432 + 50 i um (i = 0 to 7) and y = 25.28 + 50 j um (j = 0 to 4). A site is ``VDD`` when
i + j is even and ``VSS`` when it is odd, so the southwest site is ``VDD``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - y (um)
     - rails at x = 14.432, 64.432, 114.432, 164.432, 214.432, 264.432, 314.432, 364.432 um
   * - 225.28
     - VDD, VSS, VDD, VSS, VDD, VSS, VDD, VSS
   * - 175.28
     - VSS, VDD, VSS, VDD, VSS, VDD, VSS, VDD
   * - 125.28
     - VDD, VSS, VDD, VSS, VDD, VSS, VDD, VSS
   * - 75.28
     - VSS, VDD, VSS, VDD, VSS, VDD, VSS, VDD
   * - 25.28
     - VDD, VSS, VDD, VSS, VDD, VSS, VDD, VSS

The bump pads land on the top's M9 straps, which are 1.6 um wide and come in pairs every 7.2 um, so every
pad covers a strap of each rail. Below them the top has an M8 mesh at the same pitch, M7 straps that land on
the engines' M6 straps, and M5 and M6 straps beside the engines over its own cells. An engine's grid is M1
and M2 rails with M5 and M6 straps. The site list is written by the top's floorplan into the sign-off
configuration of the top as the IR sources, three points on each M9 strap under a pad.

Your package must put a bump of the right rail on each of the 40 sites and deliver 0.7 V to them, the
typical corner at which power and drop are computed. The timing views are at 0.63 V (slow corner, 100 C)
and 0.77 V (fast corner, 0 C). The drop from your supply to the bumps is not part of the block's budget.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - load at the typical corner
     - value
     - source
   * - one block at the peak workload (four engines correcting full-degree locators while their buffers fill
       and drain)
     - 120.1 mW
     - release 1.3, sign-off power on the workload
   * - of which each engine
     - 27.08 mW
     - release 1.3, sign-off power on the workload
   * - of which the top's own cells and queue SRAMs
     - 11.8 mW
     - derived from the two rows above
   * - current of one block at the peak workload, and at 1.25 times it
     - 172 mA and 214 mA
     - derived from 120.1 mW at 0.7 V
   * - average current a ``VDD`` bump at the peak workload
     - 8.6 mA
     - derived, 172 mA over 20 bumps
   * - four blocks at the peak workload
     - 480 mW
     - derived from release 1.3
   * - one block in shift, averaged over the period (200 MHz, 50% data toggle)
     - 45.8 mW (group 0 17.9 mW, groups 1 to 3 9.3 mW each)
     - release 1.3, shift IR script
   * - load while one group shifts (four times its average, the other groups at leakage)
     - 73.36 mW (group 0), 39.23 mW (groups 1 to 3)
     - release 1.3, shift IR script

IR drop
~~~~~~~

The static drop must stay within 3% of the supply at 1.25 times the functional peak, which is 2.4% at the
measured peak because static drop is linear in current, and within 3% in staggered shift. The drops of the
two levels add, so the limits share it out as 0.4% inside an engine and 2.0% from the bumps to the engine
pins. For the shift map, the active group draws four times its average power, because its edges are spread
over a quarter of the period, while the other groups are at leakage. Every group is mapped and the worst is
reported.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 20 20 16

   * - level
     - load
     - share
     - ``VDD``
     - ``VSS``
     - run
   * - ``pcse_engine``
     - functional
     - 0.4%
     - 0.218%
     - 0.218%
     - release 1.3, sign-off
   * - ``pcse_top``
     - functional
     - 2.0%
     - 1.268%
     - 1.379%
     - release 1.3, sign-off
   * - ``pcse_engine``
     - shift
     - 0.4%
     - 0.166%
     - 0.181%
     - release 1.3, shift IR script
   * - ``pcse_top``
     - shift, group 0
     - 2.0%
     - 1.757%
     - 1.471%
     - release 1.3, shift IR script
   * - ``pcse_top``
     - shift, groups 1 to 3
     - 2.0%
     - 1.236% to 1.457%
     - 1.349% to 1.600%
     - release 1.3, shift IR script

Every map of release 1.3 is within its share. The worst shift drop of the top is 1.757% on ``VDD`` in group
0, at a buffer in the spine's logic lane. In the top's shift maps of groups 1 to 3 the worst engine supply
pin reads nearly the whole drop, which means that the drop is set by the top's grid over the engines.
``make ir-maps`` draws the maps of release 1.3
(``runs/img/pcse_engine_ir_vdd.png``, ``pcse_engine_ir_vss.png``, ``pcse_top_ir_vdd.png``,
``pcse_top_ir_vss.png``, ``pcse_engine_shift_ir.png`` and ``pcse_top_shift_ir.png``).

SRAM power estimates
~~~~~~~~~~~~~~~~~~~~

The SRAMs are the kit's abstract models (``fakeram_256x64`` in the engines, ``fakeram7_64x256`` in the top's
queue) with a typical view only. Their power is therefore an estimate, and so is every power and drop
figure above that includes them. The specification counts 3 mW for each 256x64 and 4 mW for each 64x256 at
an access every cycle, scaled by the access rate that the workload shows.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - figure
     - source
     - ``fakeram_256x64``, 16 in a block
     - ``fakeram7_64x256``, 3 in a block
   * - at an access every 909 ps cycle
     - the specification's estimate
     - 3 mW each
     - 4 mW each
   * - access rate in the workload
     - derived in the specification, section Sizes and margins
     - 5.8% (128 fills, 128 drains and at most 80 correction accesses in 5,836 cycles)
     - under 1%
   * - planned power at that rate
     - the specification, section Power
     - 0.7 mW an engine
     - 0.1 mW for the three
   * - power in sign-off, from the kit's Liberty at the workload's activity
     - release 1.3, sign-off power
     - 0.27 to 0.30 mW each (0.13 mW of it leakage), 1.10 mW an engine
     - 0.14 mW each (0.13 mW of it leakage), 0.43 mW for the three
   * - power in the shift map, at an access every 909 ps cycle scaled to the 5 ns period
     - release 1.3, shift IR script
     - 0.545 mW each
     - 0.727 mW each

Neither sign-off configuration sets a correction of the SRAM power (``power.macro_mw``), so the sign-off
figures carry the kit's values, which lie above the scaled estimates of the specification.

Spare cells
-----------

Both levels hold spare cells, so that a later change of the logic can be made in the metal and via layers
alone. The spares stand in clusters. A cluster holds the gates and flops below and one
``TIELOx1_ASAP7_75t_L``, whose output holds every input of the cluster at 0, the flops' data and clock pins
included. Every output is left open. The Pachino-CSE specification derives the mix, the count and the
placement in its section Spare cells.

The counts are those that ``make targets`` read from the final layouts of release 1.3 (its ``spare-count``
lines), by type and region.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - cell
     - engine ``core``
     - engine ``merge``
     - engine ``sbuf``
     - top ``core``
     - top ``intake``
     - top ``dispatch``
     - top ``egress``
   * - ``NAND2x1_ASAP7_75t_R``
     - 24
     - 12
     - 4
     - 10
     - 4
     - 4
     - 4
   * - ``NOR2x1_ASAP7_75t_R``
     - 24
     - 12
     - 4
     - 10
     - 4
     - 4
     - 4
   * - ``INVx1_ASAP7_75t_R``
     - 24
     - 12
     - 4
     - 10
     - 4
     - 4
     - 4
   * - ``AO21x1_ASAP7_75t_R``
     - 12
     - 6
     - 2
     - 5
     - 2
     - 2
     - 2
   * - ``OA21x2_ASAP7_75t_R``
     - 12
     - 6
     - 2
     - 5
     - 2
     - 2
     - 2
   * - ``AO22x1_ASAP7_75t_R``
     - 12
     - 6
     - 2
     - 10
     - 4
     - 4
     - 4
   * - ``AOI22x1_ASAP7_75t_R``
     - 12
     - 6
     - 2
     - 5
     - 2
     - 2
     - 2
   * - ``XOR2x2_ASAP7_75t_R``
     - 24
     - 12
     - 4
     - 5
     - 2
     - 2
     - 2
   * - ``BUFx2_ASAP7_75t_L``
     - 12
     - 6
     - 2
     - 5
     - 2
     - 2
     - 2
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 24
     - 12
     - 4
     - 10
     - 4
     - 4
     - 4
   * - ``TIELOx1_ASAP7_75t_L`` (one a cluster)
     - 12
     - 6
     - 2
     - 5
     - 2
     - 2
     - 2
   * - all spares
     - 192
     - 96
     - 32
     - 80
     - 32
     - 32
     - 32

An engine holds 320 spares in 20 clusters and the top 176 in 11, tie cells included. The block holds four
engines, so it carries 1,456 spare cells. Each cluster takes the free window of two rows nearest a point of
a regular grid over its region.

.. list-table::
   :header-rows: 1
   :widths: 14 14 56 16

   * - level
     - region
     - the box of
     - grid
   * - ``pcse_engine``
     - ``core``
     - every placed cell of the engine
     - 4 x 3
   * - ``pcse_engine``
     - ``merge``
     - the correction merge (``u_merge``)
     - 3 x 2
   * - ``pcse_engine``
     - ``sbuf``
     - the sector buffer's state, beat, pointer and buffer registers
     - 1 x 2
   * - ``pcse_top``
     - ``core``
     - every placed cell of the spine
     - 1 x 5
   * - ``pcse_top``
     - ``intake``
     - the intake's enable mask and packet decode registers
     - 1 x 2
   * - ``pcse_top``
     - ``dispatch``
     - the dispatcher's state, FIFO pointer and valid registers
     - 1 x 2
   * - ``pcse_top``
     - ``egress``
     - the egress arbiter's grant, wait and valid registers
     - 2 x 1

A named region (every region but ``core``) is the box that holds the middle 80% of the instances of its
unit, so that its spares stand beside the logic that later changes touch most. ``make targets`` found every
cluster of a named region within 10 um of that box.

Every spare is named ``spare_`` followed by its region, its cluster number, its cell in lower case and a
count within the cluster. For example, ``spare_merge3_nand2x1_2`` is the second ``NAND2x1`` of cluster 3 of
the merge region. The clusters of each region are numbered from 0 (``spare_core0`` to ``spare_core11`` in
the engine). The tie cell of a cluster is ``spare_<region><cluster>_tie`` (``spare_merge3_tie``), and it
drives the net ``spare_<region><cluster>_low`` (``spare_merge3_low``). An engine's spares lie inside each
engine instance (``u_engine0/spare_core0_tie``). Note that registers inside the units whose names contain
``spare`` (``spare_data`` and ``spare_valid`` of the ``pcse_skid`` buffers, ``u_egress.spare_beat``) are
functional logic and not spare cells.

Every spare is placed FIRM, so that no placement step moves it. The gates and the tie cells are
dont_touch, so that no repair resizes, buffers or removes them. The flops are not, because the clock tree
builder stops at a dont_touch flop. A spare flop is a ``DFFHQNx1`` without a scan input, and its clock pin
is on the tie net, so it is on no scan chain and off the clock tree. The clock balance, the clock tree
script, the shift IR map and the scan shift simulation leave the spare flops out and count them. Your ATPG
model sees them as non-scan flops whose data and clock are held at 0. ``make targets`` found every input
and clock pin of release 1.3's spares on its cluster's tie, every output open, no spare flop driving a
chain, and every spare FIRM with dont_touch on all but the flops.

A metal-only change takes the nearest spare of the right kind, moves its inputs from the tie net to the
signals that the new logic needs, and joins its output to the load. An input that must stay at 0 keeps the
tie net, and a constant 1 is the output of a spare inverter, whose input is tied low. A spare flop that
enters the logic takes its clock from the nearest leaf of the clock tree, which is the net of the leaf
buffer that clocks the registers around it, so that its arrival matches its neighbours'. It stays off the
scan chains, so scan test does not reach it. A change inside the engine reaches all four instances,
because they are one hardened block, and the changed level must pass sign-off again (section Functional
ECO stages).

Release 1.4 took two spares of cluster ``spare_merge3`` in each engine, ``spare_merge3_oa21x2_1`` and
``spare_merge3_invx1_2`` (section Relocate change (release 1.4)). Every other spare of release 1.3 is still
free, so the spares that remain are those of the table above less these two in each engine:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - cell
     - engine ``core``
     - engine ``merge``
     - engine ``sbuf``
     - top ``core``, ``intake``, ``dispatch``, ``egress``
   * - ``OA21x2_ASAP7_75t_R``
     - 12
     - 5
     - 2
     - as the table above
   * - ``INVx1_ASAP7_75t_R``
     - 24
     - 11
     - 4
     - as the table above
   * - every other type
     - as the table above
     - as the table above
     - as the table above
     - as the table above
   * - all spares, tie cells included
     - 192
     - 94
     - 32
     - 176

An engine of release 1.4 holds 318 free spares and the top 176, so the block carries 1,448. The targets
check of release 1.4 counted them with the two used spares listed (``make targets`` reads the list from
``ENGINE_SPARES_USED``), and found each used spare driving its net and every other spare on its tie.

Hand-off views
--------------

You receive these views for ``pcse_engine`` and for ``pcse_top``. ``make handoff`` writes them from the
final results of both levels and adds a manifest to each folder that names the run and commit that made them
and the final results that they were made from. The views of release 1.4 are delivered. ``make handoff`` of
relocate_20077aa, with ``VIEW_BOUNDARY_ARCS=1``, wrote them from the release build's changed layouts of both
levels, and ``make handoff-check`` loaded each once and passed on them. That check holds each manifest to the
named run and to those final results, times every netlist in OpenSTA and compares it with its timing views,
and loads every layout and abstract in KLayout. No other tool has read the views. Each manifest names the run
relocate_20077aa and commit 20077aa with a clean tree. Section Relocate change (release 1.4) lists the views
that changed since release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - full layout of each level, with the engine's layout merged into the top's
   * - LEF
     - abstract of each level, with the top's supply pins on its M8 and M9 straps and the engine's on M6
   * - netlist
     - final Verilog netlist with the scan chains stitched and the spare cells, with and without supply
       connections
   * - Liberty
     - timing model of each level in ``func``, ``shift`` and ``capture`` at the slow and fast corners. Paths
       through the SRAMs rest on a typical-only model and are estimates.
   * - SDC
     - constraints of each level for each mode and corner
   * - SPEF
     - extracted parasitics of each level at the slow and fast corners. The two files of a level are the
       same, because the kit has one set of RC rules for both corners.
   * - IR maps
     - pictures of the static drop of each level for the functional and shift loads, drawn from the
       sign-off runs and the shift IR script into ``runs/img/`` rather than by ``make handoff``, with the
       SRAM powers marked as estimates (section IR drop)

Relocate change (release 1.4)
-----------------------------

Release 1.4 changes one rule of the interface. ``dout_over_threshold`` is 1 when ``dout_errors`` is at least
the threshold in force for the sector's locator, as in release 1.3, or when the sector is uncorrectable
(``dout_uncorrectable`` = 1). One flag then marks every sector whose data you should relocate, including
sectors whose decode failed. ``dout_uncorrectable``, ``dout_errors``, the data, the threshold's field, width
and reset value (32), and the rule that a configuration packet applies to the locators after it, do not
change. The interface specification of release 1.4 is the one that ``eco/relocate/relocate.patch`` leaves
(``build/eco_relocate/src/doc/interface.rst`` after ``make relocate-src``, rows for ``dout_over_threshold``
in sections Ports of pcse_top and Results). The specification on main stays release 1.3's, so that
``make signoff`` rebuilds release 1.3.

The change was made in the metal and via layers of release 1.3's routed engine, on two of its spare cells,
and every cell of both levels stays where release 1.3 put it (record "Release 1.4: the relocate flag as a
metal-only change").

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - release 1.4
   * - spares taken in each engine
     - ``spare_merge3_oa21x2_1`` (``OA21x2_ASAP7_75t_R``) joins ``result_over_threshold`` and
       ``result_uncorrectable``, and ``spare_merge3_invx1_2`` (``INVx1_ASAP7_75t_R``), whose input keeps the
       cluster's tie, holds the gate's B input at 1
   * - nets routed again
     - 5 in each engine, those of the change, and none at the top
   * - masks that change
     - M1 to M6 and V1 to V5 of the engine, and so of the top's merged GDS. No base layer, and no layer of
       the top's own, changes.
   * - cells added, removed, resized or moved
     - none at either level

Take these views again from release 1.4's hand-off: the engine's GDS, netlists, Liberty, SPEF and SDC, and
the top's GDS and Liberty. The engine's SDC changed only in the register that its port budgets count from
(now ``u_stage/lambda_bits[145]``), and the top's Liberty was written again over the engine's corrected
models. The LEF abstracts of both levels and the top's netlists and SDC files are byte-equal to release
1.3's, and the top's SPEF differs only in its date line. The pins, outline, floorplan, clock tree and scan
chains are unchanged, so scan patterns generated from release 1.3's netlists still fit the chains, but
their fault list lacks the two used spares and the five changed nets, so generate them again from release
1.4's netlists.

The new gate adds delay to the flag's path. At the slow corner in ``func`` the setup slack into the
``dout_over_threshold`` register fell from +129.3 ps to +67.6 ps (sign-off of each level), and the engine's
worst setup and hold slacks are those of other paths (release 1.4: +46.6 ps and +9.8 ps). The port's own
timing is unchanged, since the flag leaves the engine from a register.

Timing the engine from its Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's Liberty of release 1.3 and earlier is written by ``write_timing_model`` without derates. Its
setup and hold checks are single values, timed with an ideal slew at the pin, and each clock-to-output arc
carries the latest arrival, which also serves hold. Your derates therefore act on the engine's
clock-to-output arcs but not on its checks. Against flat timing of the same layouts (release 1.3), a top
timed on those views read setup into an engine 11.7 to 69.3 ps too well, more where your nets drive the
engine's pins slowly, and hold out of an engine up to 19.9 ps too well.

From release 1.4 the engine's views, those of the flow and those of the hand-off, are written with
``VIEW_BOUNDARY_ARCS=1``. Each setup and hold check is a table over the input slew, timed with the engine's
own derates, and each clock-to-output arc has a twin with the earliest arrival, so that your hold checks
use it. On such views the top's timing agreed with flat timing of release 1.3's layouts within 3.4 ps on
hold and 8.6 ps on setup, on the worst functional path each way. What remains is what a Liberty view can't
carry. The views assume an ideal slew at the engine's clock pin (about 20 ps at the top), and the engine's
output wire is lumped into a capacitance at its pin, which gave up to 13.5 ps of setup optimism out of an
engine at the fast corner (``dout_data[118]``). Allow 10 ps of setup and 5 ps of hold on paths across the
engine's boundary when you sign off from the views.

The top's port budgets count from the mean clock arrival of the top's own registers, 437.8 ps at the slow
corner in ``func`` (release 1.3), because sign-off leaves the engines' registers out of that mean. Over every
register of the block the mean is 445.9 ps, so flat timing reads +34.6 ps on ``loc_data[11]``, where the
top's sign-off reads +44.8 ps. Use the flat figure if your own budgets count from the block's registers.

Threshold ECO (release 1.2)
---------------------------

Release 1.2 changed one rule. ``dout_over_threshold`` is 1 when ``dout_errors`` is at least the threshold
in force for the sector's locator, so a threshold of 0 flags every sector. Release 1.1 set the flag only
when ``dout_errors`` was greater than the threshold. The threshold's field, width, reset value (32) and
timing of application did not change. The change was made as an ECO on release 1.1's routed engine. It
added 68 cells and removed 30 in the merge's threshold comparison and routed 219 nets again, and the
top's netlist, placement and wires were left as they were (run record "Release 1.2: the threshold ECO").

Release 1.3 carries the rule in its sources, so its engine was synthesized, placed and routed with the
at-least comparison, and nothing from that ECO needs to be taken again for release 1.3. The interface
specification gives the rule (sections Ports of pcse_top and Results).

Functional ECO stages
~~~~~~~~~~~~~~~~~~~~~

Release 1.2's ECO was made by a chain of make stages (``make eco-threshold``) that exists only in its own
commit, 31fa25e. The two scripts of that chain stay in ``flow/eco`` for the next functional change to a
routed engine, and you make such a change with the steps below. Each step works in a folder of its own under
``build/``, so the frozen design's sources, stages and databases stay as they are. Since release 1.3 both
levels also hold spare cells (section Spare cells), from which a change that must leave the base layers as
they are can take its cells.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - step
     - what it does
   * - patched copy
     - The change is a patch in ``eco/``, which ``patch -p1 --fuzz=0`` applies to a copy of ``rtl``, ``tb``,
       ``model``, ``doc``, ``sim``, ``tests/cases``, ``tests/models`` and ``designs``. A hunk that lands
       only with an offset or fuzz is refused.
   * - synthesis
     - The patched engine is synthesized with the frozen settings (``flow/engine/config.mk`` and
       ``flow/engine/synth.mk``) in an ORFS work folder of its own, with ``VERILOG_FILES`` naming the copy.
       This netlist is the equivalence reference of the ECO's sign-off.
   * - cone difference
     - ``flow/eco/cone_diff.py`` compares the new netlist with the frozen ``1_2_yosys.v``. You give it the
       synthesized module (``--module``, a regular expression), the output whose cone changed
       (``--output``), the module's instance path in the layout (``--prefix``), the kit's Liberty files
       (``--liberty``) and a stem for new names (``--name``). It writes the cells to add, with each input on
       a frozen net, and the frozen cells to remove (``--json``). It stops when the output keeps its
       function or when any other output of the module changes.
   * - engine patch
     - The frozen ``6_final.odb`` and ``6_final.sdc`` are copied into the ECO's results folder as
       ``6_0_eco_start.odb`` and ``6_0_eco_start.sdc``, and the SDC again as ``5_route.sdc``. ORFS's
       ``run`` target then runs ``flow/eco/cone_patch.tcl`` with ``ECO_PATCH`` naming the JSON file,
       followed by ``do-6_final.sdc do-6_report elapsed do-gds``.
   * - views
     - ``flow/scripts/write_views.tcl`` writes the ECO engine's LEF and Liberty in one session for each
       corner, and the GDS is copied beside them.
   * - top
     - The frozen top's ``6_1_fill.odb`` and ``6_1_fill.sdc`` are copied into a work folder of their own,
       and the top's final stage (``flow/top.mk``) runs again on them with the ECO engine's LEF, Liberty
       and GDS. The top's netlist, cells and wires are not touched.

Each ECO also needs a sign-off configuration of each level with the same limits, a [frozen] table that
names the replaced cells, goals on the cells added, removed and moved and on the nets routed again, and a
fault that plants the old behaviour. The two configurations of release 1.2
(``signoff/pcse_engine_threshold.toml`` and ``signoff/pcse_top_threshold.toml`` at 31fa25e) show the form.

Open items
----------

The sequence aliasing guards of the locator queue and the dispatcher, the last open item of release 1.1,
are proved unreachable on the formal harness of the record "Formal checks of the sequence guards". That
proof covers one reset from power-up in functional mode. Each engine is reduced to its staging register with
its timing left free, so every search latency is covered. Later resets and test mode are not covered.
