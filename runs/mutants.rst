Mutants on the RTL
==================

``signoff run signoff/pcse_top.toml --only lock,design,bench,mutants`` draws 30 mutants over all modules
and 20 in control logic and runs the twelve bench runs against each. At P = 6 (commit 57087ff, and again
in the CI trial of commit 611ceeb) the bench caught 29 of 30 (bar 26) and 20 of 20 (bar 14). The one
survivor, mutant 11, inverted ``u_clkmux_engine0.select_shift`` (``rtl/pcse_clkmux.sv``), which changes
the engine's clock only with ``test_mode`` high.

The ``reset`` run now also resets the block in capture mode, with the four scan clocks running, where the
synchronizer is bypassed and the tester's reset must reach every output within two scan edges. With the
shift select inverted, ``u_engine0`` takes the wrong clock there and its outputs go wrong, so both seeds
of the run fail. The bench then catches 30 of 30 and 20 of 20 (run on the working tree ahead of commit
47aa2ea, which carries the bench change).

An earlier draw on a draft of the bench (before its final runs, at P = 8) left four survivors. Two of
them are drawn again at P = 6 and are caught by the final bench: the zero-mask check of a configuration
packet stuck at good (mutant 105, caught by the ``malformed`` run) and the egress output slice's open
condition stuck at 1 (mutant 96, caught by the ``positions`` run). Mutant 11 above was the third.
The fourth, a bit of the merge's second-word flip mask stuck at 0, could not be caught at P = 8, where no
visit straddles two words; at P = 6 the draw no longer picks that site, and the ``positions`` run places
errors in straddling visits.

Engine level
------------

``signoff run signoff/pcse_engine.toml --only mutants`` draws its mutants inside the engine's modules. The
engine's design file names the top's bench with its ``workload`` run, since the engine is tested where it
stands, and ``signoff/pcse_engine.toml`` adds the engine's own bench (``tb/pcse_engine_tb.sv``) as an extra
bench with three runs. The engine's bench drives the engine's ports directly, in ways that the top never
does but that the engine's interface allows:

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``stalls`` (seeds 1 and 2)
     - Locators far ahead of the data with gaps inside each locator, so beats wait in the staging
       register's input slice while the register is full. Then drains held to one accepted beat in ten,
       beside sectors with 20 roots in the first 400 data positions, so that corrections in one slot of an
       SRAM meet the drain of its other slot. Then root counts that differ from the degree.
   * - ``reset`` (seed 1)
     - For each context, a sector whose search a reset cuts just after a visit whose successor straddles
       two words (visits 113 and 124 at P = 6), at eight cuts a cycle apart. The contexts' visit numbers
       and the idle array's last roots survive the reset. The next sector into the same slot is filled
       before any locator is sent, so the array stays idle, and it must come out clean.

On commit 45235b0 the bench passed both bars with three survivors. The draw on the working tree ahead of
the extra bench left the same three (the third renumbered 93). With the extra bench, each is caught:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why the top's bench misses it
     - Caught by
   * - 0 (all)
     - ``u_merge.found_valid`` stuck at 1 in the condition of ``second_read`` for SRAM 2
       (``rtl/pcse_merge.sv``)
     - With no visit in flight, the merge reads the second word of a stale visit and writes it back two
       cycles later. Outside a reset, an idle context's visit number is 8194, which straddles no word at
       P = 6, so the stale mask is empty. After a reset in mid-search it may straddle, and the word is
       then corrupted only when the fill writes it in the cycle between the read and the write-back.
     - ``reset``: in the trials of context 2, sector B comes out with a wrong beat 62 after one cut and a
       wrong beat 61 after another
   * - 90 (control)
     - ``spare_valid || take`` stuck at 1 in the spare entry of the staging register's input slice
       (``rtl/pcse_skid.sv``)
     - The spare entry loads a beat that was never sent only if the slice's output waits while no beat
       comes in. The top sends the five beats of a locator back to back.
     - ``stalls``: the locator after the first one is shifted by a beat (sector 1 flagged
       uncorrectable with the wrong root count)
   * - 93 (control)
     - bit 1 of the drain's SRAM index inverted where the drain checks for a correction on its own SRAM
       (``rtl/pcse_sbuf.sv``)
     - The drain takes the port while the merge reads or writes the other slot, so it returns the
       merge's word. In the top's ``workload`` run the drain of a sector is over before the next sector of
       that SRAM reaches its data positions.
     - ``stalls``: sector 12, the first with slow drains, has wrong beats from beat 45 on

Result on the working tree (engine bench runs and extra bench, RTL with the change after freeze)::

    signoff run signoff/pcse_engine.toml -j 4 --only bench,mutants,coverage
    PASS  mutants      2 of 2 items passed, 125 s
    all pass 100 % (at least 85), 30 of 30 caught
    control pass 100 % (at least 70), 20 of 20 caught
    note: all: 96.7% by the design's own bench alone, which is what binds at a release
    note: control: 90.0% by the design's own bench alone, which is what binds at a release

Rerun by hand from the check's own mutant build, mutants 90 and 93 also fail the ``stalls`` run at seeds 1
to 4. Every run of the extra bench passes with no mutant on. The extra
bench does not count at a release, where the engine's figures stay at 29 of 30 and 18 of 20, both above
their bars. The top's bench was not changed, so the top's mutants were not run again.

Repaired locator delivery
-------------------------

After the release 2.0 repairs (commit 26d3f67) an engine holds ``loc_ready`` low from the last beat of a
locator until a context unloads it. The engine's sign-off of the second full pass (run full_rate_pass2)
gave::

    PASS  mutants      2 of 2 items passed, 1050 s
    all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    note: all: 96.7% by the design's own bench alone, which is what binds at a release
    note: survivor 20 (all): rtl/pcse_skid.sv:58: u_stage.u_input_slice.spare_data[0] inverted
    note: control: 90.0% by the design's own bench alone, which is what binds at a release
    note: survivor 90 (control): rtl/pcse_skid.sv:45: 'spare_valid || take' stuck at 1, in the logic of
          u_stage.u_input_slice.spare_next

Mutants 20 and 90 were caught before by the ``stalls`` run, where beats waited in the staging register's
input slice while the register was full. The repair removes that case: the port takes a locator's last beat
at the edge that sets the hold, the slice passes it on at the next, and no beat enters until the register
has been unloaded, so the slice's output never stalls and its spare entry is never loaded. Both mutants
change only that entry and are equivalent for every stimulus that the engine's interface allows, and no
test can catch them. The tool did not prove them equivalent, and they count as survivors. The spare entry
of this one slice is now dead logic, left in place because the repair adds no other change. The top's
mutants were run in the top's sign-off of the same pass.
