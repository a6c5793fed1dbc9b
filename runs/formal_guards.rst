Formal checks of the sequence guards
====================================

Two guards protect the 128-entry table from sequence number aliasing. The intake's guard
(``sequence_taken``, part of ``queue_closed`` in ``pcse_intake``) holds a new locator while its 7-bit number
still names a pending locator. The dispatcher's guard (``sequence_busy`` in ``pcse_dispatch``) holds a sector
while the number of the sector 128 before it still waits at the head of a sequence FIFO. No bench run reaches
either guard, and the record "Cases from the second reading of the plan" argues by hand that no legal stream
can. These checks were run with SymbiYosys, Yosys and Yices on the frozen RTL, with ``tests/formal/run.sh``,
which writes its work under ``build/formal/`` and ``build/formal_split/``. On the frozen RTL both guards are
proved unreachable on the harness below: the base case holds, and every assertion of the invariant set passes
the induction step, checked one assertion at a time. On the repaired RTL of release 2.0 four fairness
invariants fail, so the proof is open there (section Repaired locator delivery).

Model
-----

The harness (``tests/formal/guards.sv``) instantiates ``pcse_top`` unchanged in functional mode and asserts
that neither guard flag is ever set from the 19th cycle after power-up on, when the top has left its reset.
The guards were checked against these abstractions, each of which allows at least every behaviour of the
real block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - abstracted
     - how, and why it is safe
   * - ``pcse_engine``
     - Replaced by ``tests/formal/engine_shell.sv``, which keeps the real ``pcse_stage`` and its input slice,
       so locator beats are taken as in the engine. The context start that empties the stage is free in any
       cycle after a full stage, ``din_ready`` and ``din_free`` are free registers that clear in reset as the
       engine's do, and the engine sends nothing to the egress. Any search latency, fill order or drain rate
       is therefore covered, and the model makes no assumption on engine latency.
   * - data beats into the dispatcher and the enable mask
     - ``beat_valid``, ``beat_final`` and ``enable_mask`` are free in every cycle (yosys ``cutpoint``). This
       covers every data stream and every configuration packet, and lets a sector be a single beat.
   * - queue SRAMs
     - ``fakeram7_64x256`` returns zeros, because entry contents reach no control logic.
   * - clock gates and the clock multiplexer
     - Pass the clock. The gated registers hold locator and sector data only (locator fields in the intake,
       the bus data, ``engine_din_last`` and the locator shift register in the dispatcher, the egress
       registers), and none of them reaches a guard.
   * - sequence FIFOs, their counts and pointers
     - ``memory_map`` turns these small arrays into registers before the model is written. This changes
       only how the solver sees them, not what they do.

Every assertion is immediate (``always_comb``), so it checks the state of the current cycle, without the
one-cycle delay of a check in a clocked block.

.. list-table:: Assumptions (``assume`` in ``tests/formal/guards.sv``)
   :header-rows: 1
   :widths: 35 65

   * - assumption
     - reason
   * - ``rst_n`` low for the first 16 cycles, then high
     - A reset lasts at least 16 cycles (specification, section Reset). Later resets are not covered.
   * - a stalled ``loc_valid`` stays high, with ``loc_last`` and bits 127:120 of ``loc_data`` unchanged
     - Flow control rule: a sender holds valid and its data until the beat is accepted. Only the decoded
       fields are held, because no other bit of a beat reaches control logic.
   * - a stalled ``din_valid`` stays high
     - The same rule on the data stream.

The content of the locator stream is otherwise free, so malformed, unknown and configuration packets are
covered.

Proof
-----

The guards are not inductive on their own, so ``tests/formal/invariants.sv`` adds ghost counters and
invariants for this argument, which the induction must confirm:

- Every queued sector's age (sectors dispatched since it) equals one plus the later sectors delivered since it
  was queued plus the later sectors still queued (``younger_pops``, ``older_left``).
- Round-robin delivery lets at most three later sectors be delivered between two deliveries to one engine,
  because an engine whose head locator has arrived shows ``loc_ready`` again within five cycles of its own
  delivery (``skips``, ``quiet``, ``since_choice``). A queued sector therefore sees at most 24 later
  deliveries, and at most 31 later sectors can be queued, so its age is at most 56.
- At most 64 locators are pending (``committed``). Those whose sectors are not yet dispatched lie within 64
  numbers of the next one, and the queued ones within 64 + 56 = 120. The table therefore never holds the
  next number, and no FIFO head equals ``data_sequence``.

The invariants below state this argument. In the table, the lead is ``committed`` minus the queued sectors
(the locator stream's lead over the data stream, from -32 to 64), and the gap is the lead less the locators
in the intake pipeline. The gap is kept in a ghost register (``gap``), which counts table writes less
sectors dispatched, so it changes by one event at a time. A number is listed when its bit in
``sequence_valid`` is set. A number has arrived when its locator has passed the intake and the table write,
which for a dispatched number means that its age plus the gap is at least 1.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - invariants
     - what each states, and why it holds
   * - ``settle_count``, ``first_*``, ``*_time``, ``quiet_*``, ``stage_*``, ``slice_*``, ``send_*``,
       ``whole_locator``, ``sending``
     - The reset phase and the delivery timing, unchanged from the first version. The delivery takes at least
       eight cycles from one choice to the next, and an engine's staging slice drains within two cycles of
       its last beat.
   * - ``committed_limit``, ``committed_full``, ``write_*``, ``table_number``, ``choice_room``,
       ``fifo_count``, ``fifo_pointers``, ``serve_head``, ``state_code``
     - The queue never holds more than 64 locators, the numbers in the intake pipeline are the last ones
       taken, a sector is pushed only into a FIFO with room, and a delivery reads the head of its FIFO,
       whose locator is listed. ``write_next`` gives the number of a table write as ``data_sequence`` plus
       the gap.
   * - ``stream_lead``, ``lead_range``, ``gap_value``
     - ``next_sequence`` minus ``data_sequence`` equals the lead modulo 128, the lead lies from -32 to 64,
       and the ghost gap equals the lead less the locators in flight. Both streams number in order, and a
       delivery frees one entry and pops one sector.
   * - ``pending_count``, ``arrived_limit``, ``arrived_order`` (each FIFO slot), ``write_done``
     - ``committed`` equals the locators in flight, plus the queued sectors whose locator has arrived, plus
       the gap where it is positive. The arrived sectors of a FIFO are its oldest, so a ghost count for each
       engine (``arrived_in``) marks where they end, and a slot has arrived exactly when its position is
       below that count. A table write with a negative gap completes a queued sector of exactly one engine.
       These replace the count over the 32 FIFO slots of the previous set.
   * - ``serve_number``, ``serve_other`` (each FIFO slot), ``head_listed`` (each engine), ``next_listed``
     - The number being served was dispatched 1 to 56 sectors ago and has arrived, and no other queued slot
       holds it. Each FIFO head is listed exactly when it has arrived, and ``data_sequence`` is listed
       exactly when the gap is positive. These state directly the facts that the design reads at a number of
       its own choosing.
   * - ``listed_waiting``, ``listed_known``, ``listed_range`` (each number)
     - A number less than the gap ahead of ``data_sequence`` is listed, and a number is listed only then or
       while it is queued. Every listed number was taken 1 to 120 numbers before ``next_sequence``.
   * - ``sent_queued``, ``queued_age``, ``listed_queued`` (each number)
     - A dispatched number whose locator has not arrived is queued. A queued number was dispatched 1 to 56
       sectors ago, and it is listed exactly when its locator has arrived.
   * - ``age_sum``, ``age_range``, ``pop_limit``, ``listed_slot`` (each FIFO slot)
     - The age equation above, the age bound of 56, the bound on later deliveries (3 for each earlier sector
       of the same FIFO, plus the engine's skips), and the slot's number listed exactly when it has arrived.
   * - ``fifo_order``, ``older_count``, ``older_head``, ``older_last``, ``younger_first``, ``age_distinct``
       (each FIFO slot)
     - Each FIFO holds its sectors oldest first. ``older_left`` counts the sectors of another FIFO that are
       older than this one, so the last of them is older and the next one younger. No two queued sectors
       have the same age. These 912 checks, 496 of them a plain inequality of two ages, replace the 1,792
       pairwise comparisons of the first version.
   * - ``skip_limit``, ``skip_turn``, ``skip_arrived``, ``idle_arrived`` (each engine)
     - The round-robin bound. A later sector can be delivered ahead of an engine's head only once that head
       has arrived, and the pointer reaches the engine within three choices.

The model has 1,989 assertions, the two guards and the five reset checks among them.

Induction step by assertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``proof`` task of ``guards.sby`` asks for the whole induction step in one query, which no solver has
finished (see Runs). ``tests/formal/split.sh`` proves the same step one assertion at a time. It writes the
model of the ``proof`` task with the same ``read_slang``, ``prep``, ``cutpoint`` and ``memory_map`` commands,
and stops if they differ from ``guards.sby``, followed by the two steps that sby runs before smtbmc. The
SMT-LIB file that it writes is byte for byte the one that sby writes for the ``proof`` task (compared on the
restated set). It then runs
``tests/formal/split.py``, which keeps one incremental Yices process on each of at most six CPUs (9 to 14,
or ``SPLIT_CPUS``). Each process holds the assumptions at steps 0 and 1, the transition and every assertion
at step 0, and first confirms that this context has a state pair. A check asserts the negation of one
assertion at step 1 and must get ``unsat`` within 600 s (``SPLIT_LIMIT``). Every assertion passes this way
exactly when the depth-1 induction step of the ``proof`` task holds. The base case is run beside the
checks: the model is unrolled from its initial state, every assertion is checked at steps 0 to 20 (depth 1
needs step 0 only), and the 21 steps must then have a trace, so that a contradiction cannot pass.

``tests/formal/split.plan`` orders the checks in three layers. A check in a later layer also holds the
step-1 form of every assertion that passed in an earlier layer. Each of those facts was proved from the
same context, so the layers still prove the induction step. Layer 2 holds the facts that follow in the same
cycle from the slot and number facts (``serve_number``, ``head_listed``, ``serve_other``,
``listed_queued``, ``queued_age`` and ``write_done``), and layer 3 holds ``listed_range``. The plan also
checks ``write_done`` once for each of the 128 values of the table write's number at step 1, so that the
solver reads one number's facts in each case. The cases cover every value.

The script prints each result as it comes and writes a table of assertion, result and seconds to
``build/formal_split/proof/results.txt``. It fails unless the base case and every assertion pass. A
time-out, a solver crash, an ``unknown`` or unparsed answer, a context without a state pair and an
assertion that was not run (with ``SPLIT_ONLY``) are all failures.

.. list-table:: Induction step, one assertion at a time (limit 600 s, six solvers, ``make formal``)
   :header-rows: 1
   :widths: 44 10 10 12 24

   * - invariants
     - count
     - passed
     - slowest
     - solver time
   * - reset, timing, intake, delivery and counting invariants, both guards
     - 103
     - 103
     - 46 s (``pending_count``)
     - 82 s
   * - FIFO order, boundaries and distinct ages
     - 912
     - 912
     - 8 s
     - 607 s
   * - ``age_sum``, ``age_range``, ``pop_limit``, ``arrived_order``, ``arrived_limit``
     - 132
     - 132
     - 12 s
     - 332 s
   * - ``listed_slot``
     - 32
     - 32
     - 29 s
     - 442 s
   * - ``skip_arrived``
     - 4
     - 4
     - 12 s
     - 29 s
   * - ``serve_number``, ``serve_other``, ``head_listed``, ``write_done`` (layer 2)
     - 38
     - 38
     - 120 s (``serve_number``)
     - 3,701 s, of which 3,522 s in the 128 cases of ``write_done``
   * - the six invariants of each number (``listed_queued``, ``queued_age`` in layer 2, ``listed_range`` in
       layer 3)
     - 768
     - 768
     - 20 s
     - 3,722 s
   * - base case, steps 0 to 20
     - 1
     - 1
     - 28 s
     - 28 s
   * - total
     - 1,989 and the base case
     - all
     - 120 s
     - 8,943 s, 26 minutes on six CPUs

No check timed out, and none found a counterexample to induction. The base case and the induction step
both hold, so neither guard can be set in the model from the 19th cycle after power-up on.

Cause and fixes
---------------

The first version put every assertion in a clocked block. Yosys then registers each condition and its
enable, which added 3,436 one-bit registers to the model, and each check saw the previous cycle, so depth 2
was needed for what is a one-step induction. The assertions are now immediate and the proof runs at depth 1.
The sequence FIFOs, their counts and pointers reached the solver as SMT arrays, and ``memory_map`` now turns
them into registers. With these two changes the bounded check takes 4 s instead of 59 s, and the cover
check 4 s instead of 13 s.

The first version compared every pair of queued sectors (1,792 comparisons of 7-bit ages) and counted the
listed bits of the 128-entry table. The new set states the FIFO order and one boundary for each pair of
FIFOs, so the model has 1,912 assertions in 11,433 cells, against 2,216 in 15,904 before.

Note that yosys-slang elaborates a select whose index is a cast of a procedural loop variable
(``a[e][3'(s + 1)]`` inside a ``for`` loop) to a constant unknown, which the formal flow then leaves free. In
a draft of the new set, half of the FIFO order assertions checked a free value, and the induction found a
false counterexample at once. No select index in the harness is now a cast of a loop variable, and no
assertion input of the model is a constant unknown.

The step still did not finish in one query. To find out which invariants make it hard, each assertion was
checked on its own at step 1 against all 1,912 at step 0, with an incremental Yices session and a limit of
150 s each (three sessions, about 46 minutes of solver time). This is the induction step split by property,
so a full set of passes together with the base case would be a proof. The model of this run also held
seven checks of the same kind for one free number and one free slot, which follow from the checks of every
number and every slot. No check found a counterexample to induction.

.. list-table:: Induction step, one assertion at a time (limit 150 s)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - invariants
     - count
     - passed
     - stopped
     - not run
   * - reset, timing, intake and delivery invariants, both guards
     - 100
     - 99
     - 1 (``pending_count``)
     - 0
   * - FIFO order, boundaries and distinct ages
     - 912
     - 912
     - 0
     - 0
   * - ``age_sum``, ``age_range``, ``pop_limit``
     - 96
     - 96
     - 0
     - 0
   * - ``listed_slot``
     - 32
     - 0
     - 8
     - 24
   * - ``skip_arrived``
     - 4
     - 0
     - 2
     - 2
   * - the six invariants of each number
     - 768
     - 0
     - 0
     - 768
   * - total
     - 1,912
     - 1,107
     - 11
     - 794

Most single checks pass in under 5 s, and the slowest passed one took 16 s. Some of the others were then
run alone in a fresh solver with a longer limit:

.. list-table:: Single checks with a longer limit
   :header-rows: 1
   :widths: 50 50

   * - check
     - result
   * - ``listed_slot`` of engine 0, slot 0
     - passed in 377 s
   * - ``listed_queued`` of number 37
     - passed in 251 s
   * - ``queued_age`` of number 37
     - passed in 50 s
   * - ``pending_count``
     - still running after 900 s
   * - ``skip_arrived`` of engine 1
     - still running after 900 s

At these times the 768 number checks alone would take many hours. With the number held free instead
(one check for all 128 numbers, on a draft with the free-number checks), ``listed_waiting`` passed in 81 s,
while ``listed_queued``, ``queued_age`` and the free-slot form of ``listed_slot`` were still running after
600 s. The hard checks all read a table bit or a FIFO slot at a number or position that the solver must
choose.

ABC's ``pdr`` was also run on the whole model as a second engine. It reached frame 10 after three minutes
without proving any assertion, and was stopped. The first checked cycle lies 19 frames deep, behind the
reset, so it was not added as a task then.

Property-directed reachability
------------------------------

The third attempt used property-directed reachability on the same harness and abstractions, with
``tests/formal/pdr.sh`` outside CI and ``make formal``. It runs three tasks of ``guards.sby`` with ABC's
``pdr`` (Z3 replays its traces) and a limit of 3 hours each. Task ``pdr`` asserts the guards and the reset
checks alone, so the engine must find its own strengthening. Task ``pdr_inv`` also asserts the invariants of
the induction, which then stand as further properties. Task ``pdr_mutant`` runs on the intake mutant of
``make formal`` and must fail.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - task
     - result
     - what was decided
   * - ``pdr_mutant``
     - FAIL, as required, in 5 s
     - ``intake_guard`` fails at step 25, and Z3 wrote the trace
   * - ``pdr``
     - TIMEOUT at 3 h (10,801 s), deepest frame 59
     - the five reset checks were proved in frame 12; ``dispatch_guard`` and ``intake_guard`` timed out in
       every pass (29 time-outs), and no counterexample was found
   * - ``pdr_inv``
     - TIMEOUT at 3 h (10,802 s), deepest frame 66
     - 12 of the 1,912 assertions were proved (reset and pipeline timing checks such as ``first_head``,
       ``read_time``, ``state_code`` and the four engines' ``slice_spare_full``); the guards and the other
       invariants timed out (5,824 time-outs over all passes), and no counterexample was found

After these three attempts the guards were still not proved: k-induction with the invariants (25 minutes,
then 2 hours with Yices and with Z3), the induction step split by property (1,107 of 1,912 passed), and
property-directed reachability (3 hours, with and without the invariants). Each attempt failed on the same
part of the argument, the table and FIFO contents at a number or slot that the solver must choose, and no
run of any engine found a counterexample.

Induction step by assertion, with a restated set
------------------------------------------------

The fourth attempt went back to the step split by property, with a script that is kept
(``tests/formal/split.sh``, described under Proof). On the previous set, with a limit of 120 s and the
number invariants of numbers 0, 37 and 100 only, it gave the same picture as the second attempt::

   split: 1912 assertions in the model, 1162 to check, 6 solvers on CPUs 9,10,11,12,13,14, 120 s a check
   split: [287/1162] g_engine_check[0].g_slot_check[0].listed_slot timeout in 120.1 s
   split: [509/1162] g_engine_check[0].skip_arrived timeout in 120.1 s
   split: [1162/1162] pending_count timeout in 120.1 s
   split: 750 not run, 1122 passed, 40 timeout; base case passed

The 40 time-outs were every ``listed_slot``, every ``skip_arrived``, ``pending_count`` and the three
``listed_queued`` that were tried. Single runs of ``listed_slot`` (engine 0, slot 0) with one kind of event
forbidden at step 0 showed no single cause. Without pops it passed in 27 s, without pushes it took 103 s,
and only with pushes, pops and table writes all forbidden did it pass in under 5 s. Holding the slot's
number fixed did not help either (68 s for one of the 128 values).

Two things made these checks slow. First, an arrival was stated as the age plus the lead against the
locators in flight, where the lead is ``committed`` less a sum of four FIFO counts and the locators in
flight are a sum of three flags. Every check that reads an arrival had to work out again, through those
adders, how the lead and the pipeline move in one cycle. Second, the table bits that the design reads at a
number of its own choosing (a FIFO head, the number being served, ``data_sequence``) were only implied by
the facts of each slot or each number. The solver then had to find the right one of 32 slots or 128
numbers inside every check, and ``pending_count`` also compared two sums over the 32 slots.

The set was restated in four ways, with no change to the assumptions or the RTL:

- ``serve_number``, ``serve_other``, ``head_listed``, ``next_listed`` and ``write_next`` state the table
  and number facts at the design's own read points. With them ``skip_arrived`` passed in 15 to 17 s, and
  ``listed_slot`` of engine 0, slot 0 in 125 s.
- The ghost ``gap`` replaces the lead less the locators in flight in every arrival and waiting condition,
  and ``gap_value`` ties the two together in one check (20 s). With the gap as well, that ``listed_slot``
  passed in 23 s, and ``listed_waiting`` of number 37 in 3 s instead of 38 to 62 s.
- ``pending_count`` adds four ghost counts (``arrived_in``) instead of 32 slot flags. ``arrived_order``
  and ``write_done`` carry the link to the slots, and each of them is a check of one slot or one cycle.
  ``pending_count`` passed in 21 s alone and in 46 s in a full run.
- Facts that follow in the same cycle from others were moved to layers 2 and 3 of the plan, and
  ``write_done``, which was still running after 5 minutes whole, is split into the 128 values of the
  written number (about 20 to 30 s each). ``queued_age`` of number 37 passes in 0.4 s in layer 2, against 26 s in
  layer 1.

.. list-table:: The hard checks before and after
   :header-rows: 1
   :widths: 26 37 37

   * - check
     - previous set, 120 s limit
     - restated set, 600 s limit
   * - ``listed_slot`` (32)
     - 32 time-outs
     - 32 passed, 7 to 29 s
   * - ``skip_arrived`` (4)
     - 4 time-outs
     - 4 passed, at most 12 s
   * - ``pending_count``
     - time-out (still running after 900 s alone in the second attempt)
     - passed in 46 s
   * - ``listed_waiting`` (128)
     - 3 run, 25 to 38 s
     - 128 passed, at most 0.4 s
   * - ``listed_known`` (128)
     - 3 run, 14 to 25 s
     - 128 passed, at most 13 s
   * - ``sent_queued`` (128)
     - 3 run, 65 to 91 s
     - 128 passed, at most 14 s
   * - ``listed_queued`` (128)
     - 3 time-outs
     - 128 passed in layer 2, at most 20 s
   * - ``queued_age`` (128)
     - 3 run, 13 to 19 s
     - 128 passed in layer 2, at most 1.9 s
   * - ``listed_range`` (128)
     - 3 run, at most 0.1 s
     - 128 passed in layer 3, at most 0.2 s
   * - every assertion
     - 1,122 of 1,912 passed, 40 time-outs, 750 not run
     - 1,989 of 1,989 passed, and the base case

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 20 20

   * - task
     - what
     - engine and depth
     - result
     - time
   * - ``proof`` before
     - k-induction with the first invariant set
     - smtbmc yices, k = 2 and 4
     - undecided, stopped in the last induction step
     - stopped after 29 min
   * - ``proof`` second set
     - k-induction with the second set
     - smtbmc yices, k = 1
     - undecided, stopped by the limit in the induction step (base case passed)
     - 25 min (limit)
   * - ``proof``, longer limit
     - k-induction with the new set, outside ``make formal`` (a copy of ``guards.sby`` with a 9,000 s limit)
     - smtbmc yices and smtbmc z3, k = 1, side by side
     - undecided in both: base case passed, induction step still in the solver, then stopped
     - stopped after 2 h 1 min
   * - ``pdr``
     - the guards and reset checks, outside ``make formal`` (``tests/formal/pdr.sh``)
     - abc pdr, Z3 for traces
     - undecided at the limit, deepest frame 59; the five reset checks proved
     - 3 h (limit)
   * - ``pdr_inv``
     - the same with the 1,912 assertions of the invariant set
     - abc pdr, Z3 for traces
     - undecided at the limit, deepest frame 66; 12 assertions proved, the guards not
     - 3 h (limit)
   * - ``pdr_mutant``
     - intake guard wired one number early
     - abc pdr, expect fail
     - fails as expected at step 25
     - 5 s
   * - ``split.sh``, second set
     - the induction step one assertion at a time, numbers 0, 37 and 100 only
     - six incremental Yices, 120 s a check
     - 1,122 of 1,162 tried passed, 40 time-outs, 750 not run; base case passed
     - 27 min
   * - ``split.sh``, restated set
     - the induction step one assertion at a time, three layers, ``write_done`` in 128 cases
     - six incremental Yices, 600 s a check
     - all 1,989 passed and the base case (steps 0 to 20)
     - 26 min (8,943 s of solver time), in ``make formal``
   * - ``split.py --solver z3``, 13 checks
     - a second solver on chosen checks of the restated set (model written in one session), outside
       ``make formal``
     - six incremental Z3, 600 s a check
     - base case and 10 checks passed (both guards among them), 3 time-outs, the rest not run
     - 16 min
   * - ``split.sh intake_mutant``
     - the same on the intake mutant
     - six incremental Yices, 600 s a check, expect fail
     - fails as required: ``intake_guard`` fails in 0.3 s, the other 1,988 and the base case pass, exit 1
     - 28 min
   * - ``bounded``
     - both guards from power-up, bounded only
     - smtbmc yices, 30 steps
     - pass to step 29, the 11th checked cycle
     - 4 s (59 s before)
   * - ``cover``
     - legal traffic reaches delivery and dispatch
     - smtbmc yices, 40 steps
     - both covers reached (steps 25 and 28)
     - 4 s (13 s before)
   * - ``intake_mutant``
     - intake guard wired one number early
     - smtbmc yices, 40 steps, expect fail
     - fails as expected at step 25
     - 5 s
   * - ``dispatch_mutant``
     - dispatcher guard wired one sector early
     - smtbmc yices, 40 steps, expect fail
     - fails as expected at step 24
     - 3 s

``make formal`` (``tests/formal/run.sh``) now runs the four short tasks one after another and then
``tests/formal/split.sh`` as its proof, so that no more than six solvers run at once. The ``proof`` task of
``guards.sby`` (k-induction in one query) stays in the file, and ``split.sh`` checks that its read commands
are the same, but ``make formal`` no longer runs it. With the second set and the ``proof`` task,
``make formal`` failed:

::

   formal: bounded passed in 4 s
   formal: cover passed in 4 s
   formal: intake_mutant passed in 5 s
   formal: dispatch_mutant passed in 3 s
   [../../build/formal/guards_proof] summary: engine_0 (smtbmc yices) returned pass for basecase
   [../../build/formal/guards_proof] DONE (TIMEOUT, rc=8)
   formal: proof FAILED in 1502 s (status TIMEOUT 8 11, see ../../build/formal/proof.log)
   4 passed, 1 failed

With the restated set and ``split.sh``:

::

   formal: bounded passed in 3 s
   formal: cover passed in 4 s
   formal: intake_mutant passed in 4 s
   formal: dispatch_mutant passed in 3 s
   formal: proof by tests/formal/split.sh started
   formal: proof passed in 1585 s
     split: 1989 assertions in the model, 1989 to check, 6 solvers on CPUs 9,10,11,12,13,14, 600 s a check
     split: base case, steps 0 to 20, passed in 27.6 s
     split: 1989 passed; base case passed; table in ../../build/formal_split/proof/results.txt
   5 passed, 0 failed

The whole run took 1,599 s, and the table under Proof gives its figures. Two earlier runs of the same set,
made while ``split.sh`` still wrote the model in one Yosys session (the same assertions, registers and
wires in another order), passed as well: the split alone in 25 minutes (8,052 s of solver time), and
``make formal`` as a whole in 1,515 s. ``make formal`` was then run once more from a fresh clone of commit
0c0fdc1, beside a CI run, and passed the same way: 5 passed and 0 failed in 1,633 s, with the proof passed
in 1,618 s and the base case in 28.8 s.

On the RTL of release 1.3, in which the engine's merge holds the threshold rule (``rtl/`` as in e4f565d),
``make formal`` ran from a fresh clone of commit 9f6a699, beside that release's run, and passed: 5 passed
and 0 failed, with both mutants caught, the proof passed in 1,295 s and its base case in 28.6 s. The model
again held 1,989 assertions, and all 1,989 passed.

The bounded check is far too short to reach either guard, which needs at least 64 sectors dispatched and
at least 128 locator numbers taken. It only shows that the harness, the reset and the first deliveries are
consistent. Each check still fails on a bad input. ``run.sh`` builds two mutants in
``build/formal/mutants/`` with ``sed`` from ``rtl/``: the intake's guard compares the number before the next
one, and the dispatcher's guard compares the number of the last dispatched sector. Bounded checks of the
same harness find a legal stream that sets each guard, one step earlier than with the clocked assertions.
The cover task shows that the assumptions leave legal traffic: a locator is read from the queue and a
sector is queued for an engine.

``split.sh`` was seen to fail on a bad input. Run as ``tests/formal/split.sh intake_mutant``, it builds the
model from the intake mutant of ``run.sh`` and checks every assertion in the same way. The intake guard
has a counterexample to induction at once, and the script reports it and exits with status 1. An earlier
run, with the model written in one session, gave the same result::

   split: 1989 assertions in the model, 1989 to check, 6 solvers on CPUs 9,10,11,12,13,14, 600 s a check
   split: [7/1567] intake_guard failed in 0.3 s
   split: base case, steps 0 to 20, passed in 29.6 s
   split: 1 failed, 1988 passed; base case passed; table in ../../build/formal_split/intake_mutant/results.txt

The base case of 21 steps passes on this mutant, because its first legal failure is at step 25. The
induction step catches it without that depth.

``tests/formal/pdr.sh`` was run as a whole, beside the release 1.1 run, and fails on its two undecided
tasks::

   formal-pdr: pdr_mutant passed in 6 s
   [../../build/formal_pdr/guards_pdr] DONE (TIMEOUT, rc=8)
   formal-pdr: pdr FAILED in 10801 s (status TIMEOUT 8 2, see ../../build/formal_pdr/pdr.log)
   [../../build/formal_pdr/guards_pdr_inv] DONE (TIMEOUT, rc=8)
   formal-pdr: pdr_inv FAILED in 10802 s (status TIMEOUT 8 62, see ../../build/formal_pdr/pdr_inv.log)
   1 passed, 2 failed

Release 2.0 sources
-------------------

``make formal`` was run on the working tree of main with the release 2.0 sources (``POSITIONS`` = 8,
release 1.4's flag rule in ``pcse_merge``, 11 scan chains an engine). The model reads the package and the
top's units only, so the merge and the evaluator array do not enter it, while the package's wider scan ports
do. It again held 1,989 assertions, and all passed with the base case. Both mutants were caught.

::

   formal: bounded passed in 4 s
   formal: cover passed in 5 s
   formal: intake_mutant passed in 5 s
   formal: dispatch_mutant passed in 4 s
   formal: proof passed in 1782 s
     split: 1989 assertions in the model, 1989 to check, 6 solvers on CPUs 9,10,11,12,13,14, 600 s a check
     split: base case, steps 0 to 20, passed in 52.0 s
     split: 1989 passed; base case passed; table in ../../build/formal_split/proof/results.txt
   5 passed, 0 failed

The whole run took 1,800 s. The slowest checks were the 128 cases of ``write_done`` (3,324 s of solver
time together) and ``serve_number`` (124 s). No check timed out. Other flows ran on the machine at the same
time, and the base case took 52.0 s against 28.6 s on release 1.3. The ``proof``, ``pdr`` and ``pdr_inv``
tasks were not run on these sources.

Repaired locator delivery
-------------------------

After the release 2.0 repairs (commit 26d3f67) an engine keeps ``loc_ready`` low from the last beat of a
locator until a context unloads it, and the input slices' ready registers clear one edge ahead of their
logic. The harness was brought to that RTL: the shell connects ``port_rst_n``, its context start is a
register that needs a full stage, as the engine's is, and its ``din_ready`` and ``din_free`` are registers
that clear on either reset. Ten invariants were restated or added for the held stage (``stage_reset``,
``slice_ready_spare``, ``send_open`` in place of ``send_full``, ``send_beats``, ``whole_locator``,
``quiet_ready`` with a one-cycle record of the unload, ``unload_full``, ``seen_empty``, ``chosen_empty``,
``send_last``), and each passes the induction step. ``make formal`` (``SPLIT_CPUS=11-14``) gave::

   formal: bounded passed in 4 s
   formal: cover passed in 8 s
   formal: intake_mutant passed in 5 s
   formal: dispatch_mutant passed in 5 s
   formal: proof FAILED in 2752 s
     split: 2002 assertions in the model, 2002 to check, 4 solvers on CPUs 11,12,13,14, 600 s a check
     split: base case, steps 0 to 20, passed in 35.1 s
     split: 4 failed, 1998 passed; base case passed
   4 passed, 1 failed

The four failures are ``skip_turn`` of each engine, and they are not a weakness of the invariant set. The
proof rested on a fairness argument: an engine whose head locator has arrived shows ``loc_ready`` within five
cycles of its own delivery, so the dispatcher skips it at most three times and no number waits longer than
56 sectors. The repair keeps ``loc_ready`` low while the staging register is held, which is what lets the
other engines' locators pass, so a held engine is now skipped for as long as its stage is held. The shell's
start is free in time, so in the model that wait has no bound, and a cover trace of a scratch harness (not in
the project) reached four skips of engine 0 at step 64. In the block the wait ends when a context finishes,
within one search, and the plan's bound (section Locator queue) of one search and 183 cycles, at most 47
sectors dispatched, rests on that. The proof of the guards on the repaired RTL is therefore open: it needs a
bound on the held time in the harness, from the context's run time, and the age argument restated on it.
The hand bound is not checked by any run.

Open
----

The guards' proof fails on the repaired RTL (section Repaired locator delivery). The rest of this section
describes the proof of the frozen RTL.

The proof covers the harness under Model, for one reset from power-up in functional mode. Later resets, test
mode and the engine's own logic behind its staging register are not covered. The abstracted engines and the
free data beats make the model larger than the block, so a trace found in it must be checked against the real
engine before it is taken as a finding. The invariant argument does not depend on engine latency, so the hand
derivation's bound of 47 sectors in one search is neither used nor checked here.

The step rests on Yices 2.7.0 alone and on the queries that ``tests/formal/split.py`` sends. No sum in the
model is wider than 9 bits. Z3 4.13.3 was tried as a second solver through the same script
(``split.py --solver z3``), outside ``make formal``. A full run was stopped after 30 minutes, because single
checks took minutes there (``committed_limit`` and one ``age_sum`` timed out at 600 s). A run of 13 chosen
checks then passed the base case, both guards, ``next_listed``, ``write_next``, ``table_number``,
``stream_lead``, ``serve_head`` and three invariants of number 37, and timed out at 600 s on ``listed_slot``
of engine 0, slot 0, on ``lead_range`` and on ``pending_count``. Neither run found a counterexample.

The ``proof`` task of ``guards.sby`` and the ``pdr`` and ``pdr_inv`` tasks of ``tests/formal/pdr.sh`` were
not run again on the restated set. The review table and the specification still describe the guards as
unproved.
