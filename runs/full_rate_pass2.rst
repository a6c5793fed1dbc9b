Second full pass of the full-rate block
=======================================

The second full pass takes both levels at 8 positions a visit through layout and ``signoff run`` again,
after three repairs of the release 2.0 sources and constraints: an engine holds ``loc_ready`` low while its
staging register holds a locator, every ready register clears one edge ahead of the logic behind it, and
``scan_en`` is timed in ``capture`` at both levels in the window that the test protocol now states
(records "RTL freeze of the full-rate block" and "Formal checks of the sequence guards", interface
specification, section Test ports). The pass also carries the engine grid's counted M5 offsets and the top
clock multiplexers' clearance from the M5 strap pairs. It was built in the working build at 8 threads (run
full_rate_pass2 in ``runs/runs.csv``) from commit ed0ad70, with the changes named below, and it is not a
clean rebuild.

How the pass was built
----------------------

The engine ran from synthesis to GDS with ``make engine-views``, whose view step stopped: the register that
the first pass had named for the port budgets stood -8.18 ps from the 188.9 ps mean at the slow corner
(4.3%, against the 1% that sign-off allows). A register was chosen again on this final layout, in the view
sessions of all three corners (``g_column[1].u_column/group_sum_q[26]``, -0.19, -0.07 and +0.10 ps), and
named in all four engine constraint files (commit e764a64). The views were then written with ``make
engine-views-write`` alone, so the engine's tree, route and ECO stages ran with the first name and their
stamps do not match the committed flow constraints. A ``make`` of the recording commit would rebuild the
engine from its tree stage. The views' boundary-arc check also stopped on ``scan_en``, whose new budget
differs from the other inputs', and now adds each input's own resolved budget (same commit).

The top ran from synthesis to GDS with ``make top-final`` on those views. Sign-off of both levels and the
project's checks were run step by step, as ``make signoff`` runs them after its two flows.

Engine
------

The floorplan script sized the core from the synthesized netlist (4,847 flops, 4,985 um2 of cells, 2,809 um2
of SRAMs) to 161.46 x 117.18 um, one row pair taller than in the first pass, and the die is 163.62 x 119.34 um.
The global route had no overflow and read +11.2 ps after repair. The ECO stage found nothing to repair and
routed the engine again to no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - first pass
   * - cells at synthesis (sign-off count)
     - 34,083
     - 34,013
   * - setup and hold, every mode and corner
     - +14.8 ps (``dout_ready`` to ``u_sbuf/u_dout_slice/out_data[86]``) and +9.8 ps
     - +9.5 ps and +11.7 ps
   * - setup in ``capture`` at the slow corner
     - +703.2 ps, from ``scan_en`` to ``u_stage/u_input_slice/out_data[28]``
     - not timed from ``scan_en``
   * - port register skew, slow corner
     - 33.5 ps (``u_sbuf/write_pointer``) against 45.5 ps
     - 37.0 ps
   * - functional drop, ``VDD`` and ``VSS``
     - 0.224% and 0.216%
     - 0.448% and 0.247%
   * - utilization
     - 45.7% of 18,920 um2
     - 46.0% of 18,833 um2
   * - power at the workload, TT
     - 30.25 mW
     - 30.24 mW
   * - wire length
     - 233,076 um
     - 235,050 um

Sign-off gave::

    SIGNOFF OPEN pcse_engine (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, goals

Its first run failed structure, on the allowance for an unread ``loc_last`` that the staging register now
reads, and ir, on the pending row of the first pass's drop, under which nothing failed. Both were mended
(commit 2cfdf9e) and the second run gave the line above. Coverage reads 98.2% of lines and 98.1% of
branches, and the mutants 29 of 30 and 19 of 20 with two survivors in the staging register's input slice,
which the repair leaves unreachable (record "Mutants on the RTL").

Top
---

The top's floorplan script derived the die from the engine's abstract, 390.744 x 259.20 um, one row pair
taller than in the first pass with the taller engine. The clock multiplexers now stand clear of the M5 strap
pairs of the spine (``flow/top/clock_muxes.tcl``), at 168.534, 170.262, 173.934, 175.662 and 179.334 um on
the row at 129.6 um, where the first pass had placed them from 176.58 um on, two of them under a pair. The
global route needed 15 of its extra iterations to clear its overflow and ended with none (M2 at 32.6% of
its tracks), and its repair after the last incremental route left the worst slew at 252.3 ps (21.1% under
the limit). The detailed route went from 11,602 violations to 159, 19 and 8 and reached none at its 7th
iteration, where the first pass had held 77 at the multiplexers. The ECO stage reported two pins within 5%
of the slew limit (``wire5562/A`` at 312.5 ps) and no hold miss under 3 ps, and passed the database through
unchanged, as its report mode does at the top.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - first pass
   * - cells at synthesis (sign-off count)
     - 15,513
     - 14,875
   * - setup and hold, every mode and corner
     - +19.2 ps and +8.2 ps
     - +48.2 ps and +9.2 ps
   * - setup in ``capture`` at the slow corner
     - +1,022.7 ps, from ``scan_en`` to ``u_locq.u_sram0.u_icg.u_cell/SE``
     - not timed from ``scan_en``
   * - port register skew
     - 27.5 ps
     - not compared
   * - worst slew, slow corner
     - 312.5 ps at ``wire5562/A``, 2.3% under the limit
     - 302.8 ps at ``wire5942/A``
   * - detailed route violations
     - none
     - 78
   * - power at the workload, TT
     - 133.59 mW
     - 133.41 mW
   * - wire length
     - 366,347 um
     - 365,280 um

The top's sign-off ran twice. The first run (``signoff run signoff/pcse_top.toml -j 8``) gave
``SIGNOFF FAIL pcse_top (not signed off): 27 passed; failed: exceptions, rebuilt; open: levels, record``:
the multicycle that moves the multiplexer selects' data checks to the next ``scan_clk0`` edge had its reason
above the group of checks rather than right above it, and the committed bump sources were the first pass's,
for a die 1.08 um shorter. Both were mended (the reason moved in ``constraints/pcse_top_capture.sdc``, the
bump file renewed from ``make top-bumps``), and the second run, into a folder of its own so that the
project's checks could read the first run's parasitics, gave::

    SIGNOFF OPEN pcse_top (not signed off): 29 passed; open: levels, record; not applicable: frozen, antenna, faults

Routing, DRC and LVS pass. The bench passes 15 of 15 items, coverage reads 98.7% of lines and branches,
and the mutants 29 of 30 and 20 of 20 (survivor 27, as in the first pass). The functional drop on the
renewed bump sources is 1.303% on ``VDD`` and 1.390% on ``VSS``. The levels item is open with the engine's
record.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - bench outside sign-off (``make test``)
     - 15 of 15 runs at P = 8, and the positions test 10 passed, 0 failed (P = 6 to 10)
   * - four-state reset simulation
     - ``FOUR-STATE PASS``
   * - targets (``make targets``)
     - passed: block 52 chains of 440 to 444 flops (0.9% apart), 1.5% SLVT
   * - scan shift simulation (``make scan-sim``)
     - ``SCAN PASS`` on the engine (11 chains) and on the block (52 chains, 22,931 flops traced). The bench
       now also holds its stimulus to the protocol's 2.5 ns from a change of ``scan_en`` to the next scan
       clock edge. Its changes stand 5 ns from the next edge, and with the limit set to 6 ns
       (``SCAN_SIM_ENABLE_SETUP=6000``) the engine's run failed with ``SCAN FAIL 0 of 11 chains failed, 1
       other problems``, as it should
   * - shift IR map (``make shift-ir``)
     - engine 0.176% (``VDD``); top 1.600% (group 1, ``VSS``) on the renewed bump sources. A first run on the
       first pass's bump file read 1.657%
   * - IR map pictures (``make ir-maps`` into ``runs/img/full_rate/``)
     - the functional and shift maps of both levels drawn, the top's from the second sign-off run; the
       table was not written, because the script updates an existing table file and was pointed at a new one
   * - clock tree (``make clock-tree``)
     - passed in every mode at both corners: 528.3 ps at the latest register in ``func`` at the slow corner
       (at most 532.0 ps, in ``capture``) against 595 ps, and skew 84.5 ps (at most 84.9 ps) against 100 ps,
       where the first pass read 532.8 ps and 72.3 ps
   * - flat timing (``make flat-timing``)
     - failed: ``func`` and ``shift`` passed at both corners (setup +19.1 ps in ``func`` at the slow corner,
       hold +8.2 ps at the fast), but each ``capture`` session ran without end (38 minutes at the slow
       corner, on 4 threads) and was stopped. ``scan_en`` is free in ``capture`` now and selects the clocks
       at the multiplexers ahead of the port budgets' reference register, where OpenSTA's path search from a
       port is known not to end. The script needs a way round it, which is open
   * - hand-off views and their check
     - not run on this pass: the hand-off writes ``capture`` views with the same constraints, and there was
       no time left to see whether its sessions end

Not run
-------

- ``tests/formal/pdr.sh`` was not run. ``make formal`` fails on the repaired RTL (record "Formal checks of
  the sequence guards").
- No ``make signoff`` from a fresh clone. A rebuild of the engine from synthesis in the working build
  (folder ``orfs_b``, 4 threads) with the committed files first stopped in its ECO stage, whose hold buffers
  the script did not find in the module of their loads (mended in ``flow/scripts/eco.tcl``), then reached
  GDS with +36.1 ps and +7.1 ps in its ECO session. There the named register stood -2.86 ps from the
  144.8 ps mean at the slow corner (2.0%), so that engine's views would stop. Its views and sign-off were
  not run.

The routed pictures and IR maps of both levels in ``runs/img/full_rate/`` are this pass's; the first pass's
are in the history of commit 733a5c7.
