Pachino-CSE interface
=====================

Pachino-CSE corrects 1 KB sectors of a BCH code with t = 40 over GF(2^14). You send each sector's error
locator on the locator stream (``loc_*``) and the sector's raw data on the data stream (``din_*``). The
block returns the corrected sector with its tag, error count and flags on the output stream (``dout_*``).
The top level ``pcse_top`` contains four engines of the partition ``pcse_engine`` (``u_engine0`` to
``u_engine3``). All functional ports belong to the one clock ``clk`` and are sampled or driven on its rising
edge.

Code
----

The field is GF(2^14) with the primitive polynomial x^14 + x^10 + x^6 + x + 1 (``FIELD_POLY = 14'h0443``
in ``pcse_pkg`` holds the low 14 bits), and alpha = x. An element is a 14-bit vector in polynomial basis, in
which bit i is the coefficient of alpha^i.

The shortened code has 8752 positions. Position d is the coefficient of x^d. Positions 0 to 559 are parity
and positions 560 to 8751 are data. The data index of a data position is q = d - 560 (0 to 8191).

The locator is Lambda(x) = 1 + lambda_1 x + ... + lambda_40 x^40, the product of (1 + alpha^d x) over the
error positions d, so an error at position d is a root at alpha^-d. The block searches all 8752 positions
with all 40 coefficients, whatever degree the packet states. The degree field is used only to judge the
result and to decide whether bits are flipped (section Results).

Ports of pcse_top
-----------------

All inputs are registered inside the block, and all outputs come from registers. The one input that
acts in its own cycle is ``dout_ready``, which sets the load enables of the egress's output and spare
registers. ``NS`` is the number of scan chains of the block (section Test ports).

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - (clock)
     - Functional clock, 1.1 GHz (909 ps), at the southwest corner
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Reset, active low, synchronized inside the block (section Reset)
   * - ``loc_valid``
     - in
     - 1
     - ``clk``
     - A locator stream beat is offered
   * - ``loc_data``
     - in
     - 128
     - ``clk``
     - Locator stream beat
   * - ``loc_last``
     - in
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``loc_ready``
     - out
     - 1
     - ``clk``
     - The block can take a locator stream beat
   * - ``loc_error``
     - out
     - 1
     - ``clk``
     - Sticky, a malformed packet was seen on the locator stream
   * - ``din_valid``
     - in
     - 1
     - ``clk``
     - A data beat is offered
   * - ``din_data``
     - in
     - 128
     - ``clk``
     - Raw sector data beat
   * - ``din_last``
     - in
     - 1
     - ``clk``
     - Last beat of a sector (beat 63)
   * - ``din_ready``
     - out
     - 1
     - ``clk``
     - The block can take a data beat
   * - ``din_error``
     - out
     - 1
     - ``clk``
     - Sticky, ``din_last`` was seen on a beat other than 63 or was missing on beat 63
   * - ``dout_valid``
     - out
     - 1
     - ``clk``
     - A corrected beat is offered
   * - ``dout_data``
     - out
     - 128
     - ``clk``
     - Corrected sector data beat
   * - ``dout_last``
     - out
     - 1
     - ``clk``
     - Last beat of a sector (beat 63)
   * - ``dout_tag``
     - out
     - 16
     - ``clk``
     - Tag of the sector's locator, held for all 64 beats
   * - ``dout_errors``
     - out
     - 6
     - ``clk``
     - Roots found, parity included, held for all 64 beats
   * - ``dout_uncorrectable``
     - out
     - 1
     - ``clk``
     - The sector is uncorrectable, held for all 64 beats
   * - ``dout_over_threshold``
     - out
     - 1
     - ``clk``
     - ``dout_errors`` is at or above the threshold in force, or the sector is uncorrectable, held for all
       64 beats
   * - ``dout_ready``
     - in
     - 1
     - ``clk``
     - The receiver can take a corrected beat
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects the scan clocks and bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - 1 in shift, 0 in capture and in functional mode
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     - (clocks)
     - Scan clocks of groups 0 to 3, 200 MHz, from the tester
   * - ``scan_in``
     - in
     - ``NS``
     - group's scan clock
     - Scan chain inputs, unused until the chains are stitched
   * - ``scan_out``
     - out
     - ``NS``
     - group's scan clock
     - Scan chain outputs, tied low until the chains are stitched

Ports of pcse_engine
--------------------

The top drives each engine input from a register and registers each engine output, so both sides of the
boundary are registered. ``pcse_engine`` takes no parameter overrides. ``NP`` is the number of scan chains of
an engine.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - (clock)
     - ``clk`` in functional mode, the group's scan clock in test mode (selected in the top)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronous reset, active low, from a register in the top
   * - ``loc_valid``, ``loc_last``
     - in
     - 1
     - ``clk``
     - Locator packet handshake and last beat (beat 4)
   * - ``loc_data``
     - in
     - 128
     - ``clk``
     - Engine locator packet beat (section Engine locator packet)
   * - ``loc_ready``
     - out
     - 1
     - ``clk``
     - The engine's input slice can take a locator beat
   * - ``din_valid``, ``din_last``
     - in
     - 1
     - ``clk``
     - Data beat handshake and last beat (beat 63)
   * - ``din_data``
     - in
     - 128
     - ``clk``
     - Raw sector data beat
   * - ``din_ready``
     - out
     - 1
     - ``clk``
     - Paces the data beats of the sector being filled
   * - ``din_free``
     - out
     - 1
     - ``clk``
     - The engine can take a whole new sector now
   * - ``dout_valid``, ``dout_last``, ``dout_uncorrectable``, ``dout_over_threshold``
     - out
     - 1
     - ``clk``
     - As on ``pcse_top``
   * - ``dout_data``
     - out
     - 128
     - ``clk``
     - As on ``pcse_top``
   * - ``dout_tag``
     - out
     - 16
     - ``clk``
     - As on ``pcse_top``
   * - ``dout_errors``
     - out
     - 6
     - ``clk``
     - As on ``pcse_top``
   * - ``dout_ready``
     - in
     - 1
     - ``clk``
     - The egress arbiter can take a beat
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - Scan enable, also the test enable of the engine's clock gates
   * - ``scan_in``
     - in
     - ``NP``
     - ``clk`` port
     - Scan chain inputs
   * - ``scan_out``
     - out
     - ``NP``
     - ``clk`` port
     - Scan chain outputs, tied low until the chains are stitched

Registers
---------

The configuration registers are written only by configuration packets on the locator stream and can't be
read back. The status bits appear directly on their output ports.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - register
     - width
     - reset value
     - behaviour
   * - enable mask
     - 4
     - ``4'b1111``
     - Bit e enables ``u_engine<e>`` for dispatch. Written by a well-formed configuration packet with a
       non-zero mask.
   * - threshold
     - 6
     - 32
     - Error threshold for ``dout_over_threshold``. Written by the same packet, and applied to every locator
       that follows the packet in the stream.
   * - ``loc_error``
     - 1
     - 0
     - Set by any malformed packet on the locator stream and held until reset. It is set at the edge after
       the one that accepts the faulty beat, or later while the beat waits in the input slice.
   * - ``din_error``
     - 1
     - 0
     - Set by a wrong ``din_last`` and held until reset. It is set at the edge after the one that accepts
       the faulty beat, or later while the beat waits in the input slice.

Flow control
------------

A beat transfers on a rising edge of ``clk`` at which both valid and ready are high. Once a sender raises
valid, it must hold valid and its data until the beat is accepted. This applies to your drivers of
``loc_*`` and ``din_*`` as well as to the block's ``dout_*`` outputs. Ready can change in any cycle,
whether valid is high or not.

Ready outputs come from registers, so each receiving stage inside the block is a two-entry register slice
(``pcse_skid``) that can take one more beat after it drops ready. You don't need to do anything special for
this on the block's inputs. The egress's output registers and a spare register form the same kind of slice,
and ``dout_ready`` acts on its load enables in the same cycle.

The streams behave as follows in normal operation:

* A locator is pending from the cycle in which its queue entry is written until the entry is read for
  delivery to its engine. The intake holds the first beat of a new locator while 64 locators are pending
  or being assembled, and while the sequence number of the next locator would equal the oldest pending one
  modulo 128. Its input slice takes up to two beats, and then ``loc_ready`` falls. Note that configuration
  packets behind the held locator also wait.
* The dispatcher sends one whole data sector to one engine at a time. While no enabled engine shows
  ``din_free``, the input slice takes up to two beats and then ``din_ready`` falls. Because an engine
  writes each beat as two SRAM words, the data stream accepts on average at most one beat every two
  cycles. This is about twice the rate that the block needs at full throughput.
* A corrected sector goes out as 64 beats from one engine, with ``dout_last`` on beat 63. ``dout_valid`` can
  be low between beats of a sector, but no beat of another sector is sent before ``dout_last``.
  ``dout_tag``, ``dout_errors``, ``dout_uncorrectable`` and ``dout_over_threshold`` are held for all 64
  beats.
* Sectors leave in the order in which they finish, which can differ from the order in which they entered.
  Use ``dout_tag`` to identify them.

An engine's ports follow the same handshake rules, with these additions:

* The engine stages one locator at a time, and the top always sends a locator as five beats with
  ``loc_last`` on beat 4. The engine's ``loc_ready`` falls at the edge at which the engine takes beat 4 and
  rises again at the edge at which a context loads the staged locator. While ``loc_ready`` is high the
  staging register is empty, so a locator whose five beats are offered in consecutive cycles is taken
  without a stall. The dispatcher starts a delivery only to an engine whose ``loc_ready`` it has seen high,
  so a delivery never stalls part way and never holds up the deliveries to the other engines.
* The engine's k-th sector since reset goes to SRAM k mod 4, slot (k / 4) mod 2. ``din_free`` is high when
  that slot is free and no sector is being filled. It falls no later than the cycle after the first beat of
  a sector is accepted, and rises no earlier than the cycle after its last beat is accepted.
* ``din_ready`` paces the beats to one every two cycles on average. The engine has two input entries, so
  it can take two beats in consecutive cycles.
* The n-th locator that an engine receives pairs with the n-th sector that it receives. A context starts
  only on a completely filled sector whose locator is staged.

Packet formats
--------------

Locator packet
~~~~~~~~~~~~~~

A locator packet is five beats. The fields are given in the 640-bit vector L = {beat 0, beat 1, beat 2,
beat 3, beat 4}, in which beat 0 is the most significant, so L[639:512] is beat 0 and L[127:0] is beat 4.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - bits of L
     - bits of beat 0
     - field
   * - 639:636
     - 127:124
     - Type: ``4'h1`` locator, ``4'h2`` configuration, any other value unknown
   * - 635:620
     - 123:108
     - Tag (16 bits), returned on ``dout_tag``
   * - 619:614
     - 107:102
     - Degree (6 bits, 0 to 63)
   * - 613:608
     - 101:96
     - Reserved and ignored on the block's input
   * - 607:592
     - 95:80
     - Reserved and ignored
   * - 591 - 14(k - 1) down to 578 - 14(k - 1)
     - 
     - lambda_k for k = 1 to 40, so lambda_1 is L[591:578] and lambda_40 is L[45:32]
   * - 31:0
     - 
     - Reserved and ignored

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is one beat with ``loc_last`` set.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bits of beat 0
     - field
   * - 127:124
     - Type ``4'h2``
   * - 123:120
     - Engine enable mask, bit e for ``u_engine<e>``
   * - 119:114
     - Error threshold (6 bits)
   * - 113:0
     - Reserved and ignored

Data sector
~~~~~~~~~~~

A sector is 64 beats of 128 bits with ``din_last`` on beat 63. Bit i of beat b carries position
d = 8624 - 128 b + i, which is data index q = 8064 - 128 b + i.

.. list-table::
   :header-rows: 1
   :widths: 15 20 30 35

   * - beat
     - bits
     - positions
     - data index q
   * - 0
     - 127 to 0
     - 8751 to 8624
     - 8191 to 8064
   * - 1
     - 127 to 0
     - 8623 to 8496
     - 8063 to 7936
   * - 63
     - 127 to 0
     - 687 to 560
     - 127 to 0

The first data bit sent (bit 127 of beat 0) is position 8751. The parity positions are not sent. Their
roots are counted but can't be corrected.

Corrected sector
~~~~~~~~~~~~~~~~

The corrected sector has the same 64 beats in the same bit order as the data sector, with ``dout_last`` on
beat 63. Its results are held on the ``dout_*`` result ports for all 64 beats (section Results).

Engine locator packet
~~~~~~~~~~~~~~~~~~~~~

The top sends each engine the locator in the same five-beat format, with these differences. L[613:608]
carries the threshold in force for the sector. L[607:592] is driven to 0. A malformed locator arrives as a
well-formed packet with degree 63 and all coefficients zero.

Packet rules
------------

The length of a packet is fixed by its type, at five beats for a locator and one for a configuration
packet. A packet ends at its fixed length or at the first beat with ``loc_last``, whichever comes first, and
the next beat starts a new packet. A packet is well formed when ``loc_last`` is set on its last beat and on
no other.

The n-th data sector since reset belongs to the n-th locator packet since reset. Malformed locator packets
count, and configuration and unknown packets don't. Each locator packet takes the next 7-bit sequence
number, which the dispatcher uses to pair it with its sector.

A well-formed configuration packet with a non-zero mask writes the enable mask and the threshold. The new
mask applies to all dispatch decisions made after the packet is decoded. A decision made in the cycle in
which the packet is decoded still uses the old mask. The new threshold applies to all locators that follow
the packet in the stream.

A locator with a degree above 40 is well formed and doesn't set ``loc_error``. Its sector takes a full search
and goes out with ``dout_uncorrectable`` set.

The outcome of each malformed input is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - outcome
   * - Locator with ``loc_last`` on beat 0, 1, 2 or 3
     - The packet ends on that beat. It keeps its tag and takes its sequence number and a queue entry. It is
       queued with degree 63 and all coefficients zero, so its sector goes out unchanged with
       ``dout_errors`` = 0 and ``dout_uncorrectable`` = 1. ``loc_error`` is set.
   * - Locator without ``loc_last`` on beat 4
     - The packet ends on beat 4 and is treated as above. The next beat starts a new packet and is decoded
       by its own type field.
   * - Configuration packet without ``loc_last``
     - The packet ends on its one beat and changes nothing. The next beat starts a new packet.
       ``loc_error`` is set.
   * - Configuration packet with mask ``4'b0000``
     - Nothing changes, neither the mask nor the threshold. ``loc_error`` is set.
   * - Unknown type
     - The packet takes no sequence number. Its beats are dropped up to and including the next beat with
       ``loc_last``, which is the first beat if that beat has ``loc_last``. ``loc_error`` is set.
   * - Data sector with ``din_last`` on a beat other than 63, or without it on beat 63
     - The block counts 64 beats a sector whatever ``din_last`` says, so the pairing of later sectors holds.
       ``din_error`` is set.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - value
   * - ``dout_tag``
     - Tag of the sector's locator
   * - ``dout_errors``
     - Number of roots found over the 8752 positions, parity included (at most 40)
   * - ``dout_uncorrectable``
     - 1 when the degree is above 40, or when the roots found differ from the degree. A malformed locator
       has degree 63, so its sector is always uncorrectable. Degree 0 with no roots is correctable.
   * - ``dout_over_threshold``
     - 1 when ``dout_uncorrectable`` is 1, or when ``dout_errors`` is equal to or greater than the threshold
       that was in force for the sector's locator. The flag marks every sector whose data should be
       relocated. An uncorrectable sector is flagged whatever its count, and a threshold of 0 flags every
       sector.
   * - ``dout_data``
     - The sector data, corrected as described below

When the degree is 40 or less, every root found at a data position is flipped. This also holds when the
roots found differ from the degree, so an uncorrectable sector with a root mismatch contains the flips that
were found. When the degree is above 40, which includes all malformed locators, no bit is flipped and the
raw data goes out. Note that ``dout_uncorrectable`` does not imply raw data. Roots at parity positions are
counted but never flipped.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource, or states that the
order is free.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - address or resource
     - requests
     - outcome
   * - Port of an engine SRAM
     - Correction read or write, drain read, fill write
     - The correction has priority, then the drain, then the fill. A waiting drain or fill loses no data.
   * - One word of an engine SRAM
     - Correction write and drain read
     - They can't meet, because the drain of a sector starts only after its last correction has been
       written. A read of a word under correction therefore returns the corrected value.
   * - One word of an engine SRAM
     - Two corrections of one context
     - They can't overlap, because visits of one context are four cycles apart and each correction is
       written within five cycles of its root. A word written at one visit and read at the next returns the
       written value.
   * - One slot of an engine SRAM
     - Fill and drain
     - They can't meet, because the slot shows free only after the drain has read its last word.
   * - Queue SRAMs
     - Intake write and delivery read
     - The intake write wins, and the delivery read waits one cycle.
   * - Queue entry
     - Free on delivery and allocation at intake
     - An entry freed by a delivery read is written again no earlier than two cycles after the read, when the
       read data has been taken. An intake write can't target an entry that is being read.
   * - Sequence number table
     - Intake write and delivery lookup
     - Both take effect. They can't meet on one number, because a number isn't reused while it is pending.
   * - Enable mask
     - Configuration packet and a dispatch decision in the same cycle
     - The decision uses the old mask.
   * - Sector being sent to an engine
     - Configuration packet that disables the engine
     - The sector is completed to that engine. A configuration packet never interrupts a sector.
   * - Disabled engine with sectors in it
     - Dispatch and locator delivery
     - It gets no new sector, still receives the locators of the sectors it holds, corrects them and drains
       them.
   * - Threshold
     - Configuration packet and locators around it
     - Locators before the packet keep the old threshold, and locators after it take the new one.
   * - Dispatcher engine choice
     - Several enabled engines show ``din_free``
     - Round robin, starting after the engine that was served last. After a reset, ``u_engine0`` comes first.
   * - Egress arbiter
     - Several engines have a finished sector
     - Round robin, starting after the engine that was granted last. After a reset, ``u_engine0`` comes
       first. A grant covers a whole sector.
   * - A sector's locator and data
     - Either arrives first
     - The order is free. A context starts when both are present. It loads the locator at most 50 cycles
       after the later of the two is complete at the block's port (beat 4 of a well-formed locator or beat 63
       of the sector taken), when its context is idle and every earlier sector of its engine has started. A
       correction or a drain on the sector's SRAM has priority over the fill, and the drain of the SRAM's
       other slot can add up to 128 cycles.
   * - Engine staging register
     - Next locator and the contexts
     - One locator is staged at a time and loaded only into the next context to finish, in the cycle of its
       last visit.
   * - Tags
     - Two pending sectors with one tag
     - Tags are carried and never checked. The order is free.

Reset
-----

The block has one functional clock domain and one reset. ``rst_n`` is active low and asynchronous at the pin.
It is synchronized to ``clk`` by two registers in ``pcse_reset_sync``. One further register drives the top's
logic. Each engine's logic receives the reset through two registers after the synchronizer, the top's
register for that engine and the engine's own register at its edge. All registers use a synchronous reset,
so ``clk`` must run during the reset. In test mode the synchronizer is bypassed and the tester controls the
reset directly.

A reset clears the control state of the block:

* the locator queue's free list, the sequence number table and the pending count
* the sequence FIFOs of the engines, the dispatcher and egress round-robin state, and the packet and beat
  counters
* the context state of every engine, its staging register and its buffer state (slot owners, fill and drain
  sequencers)
* the register slices and pipeline valids
* ``loc_error`` and ``din_error``
* ``dout_valid``, ``dout_last``, ``dout_uncorrectable`` and ``dout_over_threshold``
* the enable mask and the threshold, to their reset values

Data registers (coefficients, root counts, beat data, and ``dout_data``, ``dout_tag`` and ``dout_errors``)
are not reset, because each is loaded before it is used. The contents of the SRAMs are not cleared and need
not be. Clock gates are not forced open in reset. Only data registers without a reset sit behind them, and
the output flags that must clear run on the ungated clock.

No port accepts a transfer while the logic behind it is in reset. Each ready output (``loc_ready`` and
``din_ready`` of the top, ``loc_ready``, ``din_ready`` and ``din_free`` of an engine) clears one edge ahead of
the logic behind it, so it is low from the cycle in which the reset reaches that logic. It rises at the first
edge at which that logic is out of reset. The table counts rising edges of ``clk`` from the first edge that
samples the new level of ``rst_n``, which is edge 1. An asynchronous change of ``rst_n`` is taken at the
first or the second edge after it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - outputs
     - after ``rst_n`` falls
     - after ``rst_n`` rises
   * - ``loc_ready``, ``din_ready``
     - low after edge 3
     - high after edge 4, first transfer at edge 5
   * - ``dout_valid``, ``dout_last``, ``dout_uncorrectable``, ``dout_over_threshold``, ``loc_error``,
       ``din_error``
     - 0 after edge 4
     - 0 until a result or an error
   * - engine ``loc_ready``, ``din_ready``, ``din_free``
     - low after edge 4
     - high after edge 5
   * - engine ``dout_valid``
     - 0 after edge 5
     - 0 until a sector is drained

``dout_data``, ``dout_tag`` and ``dout_errors`` are meaningful only while ``dout_valid`` is high. While
``dout_valid`` is low, the ``dout_*`` outputs keep the values of the last beat sent, or after a reset the
reset values of the flags, and your receiver must ignore them. At an engine's own ports, ``dout_tag``,
``dout_errors``, ``dout_uncorrectable`` and ``dout_over_threshold`` are reset to 0, and ``dout_data`` and
``dout_last`` are not reset. Your drivers must not rely on the release figure and should wait for ready. In
test mode ``rst_n`` bypasses the synchronizer, so every edge of the table comes two edges earlier, counted on
the scan clock.

``rst_n`` must be held low for at least 16 cycles of ``clk``. The derivation follows.

#. Every register of the top sees the reset for as many edges as the synchronizer's first stage samples
   ``rst_n`` low, from edge 4 on, and every register of an engine from edge 5 on. The ready registers see
   it from one edge earlier.
#. A register with a reset clears at its first reset edge. The pipeline registers without a reset hold only
   data behind valid bits that clear, so nothing has to be flushed and no clock gate has to open.
#. The top registers what it sees of each engine (``din_free``, ``loc_ready`` and ``dout_valid``). Its
   first edge out of reset must sample an engine whose outputs are already at their reset values, so the
   top's last reset edge must come no earlier than the engine's first, edge 5. That takes two edges of
   ``rst_n`` low at the synchronizer.
#. An asynchronous edge can cost one sample, so 3 cycles at the pin would be enough. The 16-cycle minimum
   leaves 13 cycles of margin, and it is the length that the testbench's ``reset`` run applies.

A packet or sector that a reset cuts is lost, and so is everything pending in the block. After the reset,
each stream must restart at a packet and sector boundary.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - interface
     - outcome of a reset in the middle of a packet or sector
   * - ``loc_*``
     - The packet and all pending locators are lost. The first beat after the reset starts a packet, and
       sequence numbers restart at 0.
   * - ``din_*``
     - The sector and all buffered sectors are lost. The first beat after the reset is beat 0 of a sector,
       and it pairs with the first locator packet after the reset.
   * - ``dout_*``
     - ``dout_valid`` falls, and the sector ends without ``dout_last``. Your receiver must discard it.
   * - engine ``loc_*``, ``din_*``, ``dout_*``
     - The engine is reset one cycle after the top, and its ready outputs are low. The packet or sector is
       lost with the rest of the engine's state.

Port timing reference
---------------------

The port budgets count from the mean clock arrival at the block's port registers, as the sign-off timing
of the block does. A budget is the time that the outside logic uses. The inputs of the locator and data
streams take their own budgets, and all outputs take the 360 ps of the corrected stream. ``dout_ready``, the
one input of the corrected stream, takes 450 ps, the larger of the two input budgets. The minimum for hold is
0 on all ports.

.. list-table::
   :header-rows: 1
   :widths: 50 15 20 15

   * - ports
     - direction
     - outside budget
     - edge
   * - ``loc_valid``, ``loc_data``, ``loc_last``
     - in
     - 400 ps
     - west
   * - ``din_valid``, ``din_data``, ``din_last``
     - in
     - 450 ps
     - west
   * - ``dout_ready``
     - in
     - 450 ps
     - east
   * - ``loc_ready``, ``loc_error``, ``din_ready``, ``din_error``
     - out
     - 360 ps
     - west
   * - ``dout_valid``, ``dout_data``, ``dout_last``, ``dout_tag``, ``dout_errors``, ``dout_uncorrectable``,
       ``dout_over_threshold``
     - out
     - 360 ps
     - east

Chip integration must clock the neighbouring logic with the block's insertion delay for these budgets to
hold. The insertion delay is planned at 550 ps (578 ps with the 5% late derate) and is given in the
integration notes once the clock tree is built. Measured from the ``clk`` pin instead, the output path alone
would be late, because 578 ps of insertion plus 360 ps outside plus 27 ps of uncertainty exceeds the 909 ps
period.

An engine gives 450 ps outside in each direction on all its functional ports, with a minimum of 0 for hold.

Test ports
----------

The block has full scan. ``test_mode`` is held at 1 for the whole test and at 0 in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk``, 909 ps
   * - ``shift``
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``, 5 ns, rising edges at 0, 1.25, 2.5 and 3.75 ns
   * - ``capture``
     - 1
     - 0
     - ``scan_clk0`` for all groups

Shift group g is ``u_engine<g>``, and group 0 also holds the top's registers. Scan chain inputs and outputs
are numbered as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bits of ``scan_in`` and ``scan_out``
     - chains
   * - ``g NP + NP - 1`` to ``g NP``
     - the chains of ``u_engine<g>``, shifted by ``scan_clk<g>``
   * - ``4 NP + NT - 1`` to ``4 NP``
     - the top's chains, shifted by ``scan_clk0``

``NS = 4 NP + NT``, with ``NP`` = 11 and ``NT`` = 8 in ``pcse_pkg``, so ``NS`` is 52. The RTL ties every
``scan_out`` bit low, and the chains exist only in the netlist after layout. A chain
holds at most 500 flops. The scan flops have only an inverted output, so the chains invert
and patterns must be generated from the final netlist.

You must follow this protocol:

#. Shift with ``scan_en`` at 1 and the four staggered scan clocks.
#. After the last shift edge, keep all four scan clocks low for one full period (5 ns). Change ``scan_en`` to 0
   only in this period, and at least 2.5 ns before the capture pulse.
#. Give one capture pulse on ``scan_clk0``. ``scan_clk1`` to ``scan_clk3`` stay low.
#. Keep all scan clocks low for one full period again. Change ``scan_en`` to 1 only in this period, and at
   least 2.5 ns before the first shift edge, which is the rising edge of ``scan_clk0``.
#. Shift out, which also shifts in the next pattern.

Both times count at the block's pins, from the change of ``scan_en`` to the rising edge of the scan clock.
The block needs them to carry ``scan_en`` to every scan flop, every clock gate and the selects of the clock
multiplexers, which must settle while every scan clock is low.

``rst_n`` acts as an ordinary input in test mode. The four scan clocks are asynchronous to ``clk``. In
``capture`` every register runs on ``scan_clk0`` and the logic works as in functional mode.

Supply
------

``VDD`` and ``VSS`` enter from bumps on one 50 um array over the whole block, with the two rails on
alternating sites. The die derived for P = 6, 379.94 x 251.64 um, takes 20 bumps a rail.
