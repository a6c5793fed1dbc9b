First full pass of the full-rate block
======================================

The second full pass (record "Second full pass of the full-rate block") follows this one, and its
pictures replaced this pass's in ``runs/img/full_rate/``.

The first full pass takes both levels at 8 positions a visit to GDS and through ``signoff run`` and the
project's checks. It was built in the working build at 8 threads (run full_rate_pass1 in ``runs/runs.csv``),
from the sources of commit 7744b68 with the changes named below, and it is not a clean rebuild. Every
failure is listed in ``signoff/pending`` with its reason and carried into the closure of release 2.0.

How the pass was built
----------------------

The engine ran from synthesis to its views with ``make engine-views`` and the top from synthesis to GDS
with ``make top-final`` on those views. Three things differ from what one ``make signoff`` of the commit that
records this pass would do, and each is stated with its result.

- The engine's tree and its ECO stage read the port budgets from the register nearest the mean, because
  the named reference register came in while the ECO stage ran. The views, the hand-off and sign-off read
  the named register. The views were written by ``make engine-views-write`` alone, so that the ECO stage
  was not run again for a change of about 1 ps in the budgets.
- The engine was built before the M5 strap offsets were counted from the SRAM columns (section Engine
  drop). A second engine with that grid (build folder ``build/orfs_p8b``, 4 threads) was taken to GDS beside
  the top to measure the fix. The top stands on the first engine's views.
- The top's first detailed route held 77 violations at the clock multiplexers of the spine over three
  stubborn iterations of about ten minutes each and was stopped. It was routed again from the same global
  route with ``DETAILED_ROUTE_END_ITERATION=5``, so its violations were left for sign-off to judge (section
  Top).

Engine
------

The engine's floorplan script sized the core from the synthesized netlist (4,846 flops, 4,980 um2 of
cells, 2,809 um2 of SRAMs) to 161.46 x 116.64 um, and the die is 163.62 x 118.80 um. Placement read
+39.0 ps of setup at the slow corner with ideal clocks (the worst endpoints are the sector buffer's state
registers behind ``din_valid``, the worst path between registers +58.8 ps into ``dout_over_threshold``), so
no RTL change was made for timing. The global route had no overflow (M2 at 30.4%, M3 at 27.4% of its
tracks) and read +15.4 ps after repair with 447 hold buffers. Detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - release 1.3 (P = 6)
   * - cells at synthesis (sign-off count)
     - 34,013
     - 30,770
   * - cells placed, spares included
     - 33,787 and 3,161 taps
     - not compared
   * - cells at the end, spares included
     - 38,399
     - not compared
   * - utilization at the end
     - 46.0% of 18,833 um2
     - 46.1% of 17,552 um2
   * - setup and hold, every mode and corner
     - +9.5 ps (``dout_ready`` to ``u_sbuf/u_dout_slice/out_data[3]``) and +11.7 ps
     - +45.1 ps and +9.8 ps
   * - port register skew, slow corner
     - 37.0 ps (``u_sbuf/dout_tag[11]``) against 45.5 ps
     - 26.0 ps
   * - functional drop, ``VDD`` and ``VSS``
     - 0.448% and 0.247%
     - 0.218% and 0.218%
   * - shift drop (project map)
     - 0.343% (``VDD``, at ``clkload5``)
     - 0.181%
   * - power at the workload, TT
     - 30.24 mW
     - 27.08 mW
   * - wire length
     - 235,050 um
     - 199,075 um
   * - scan chains
     - 11 of 440 or 441 flops
     - 10 of 472 or 473 flops

Sign-off gave ``SIGNOFF OPEN pcse_engine: 27 passed; open: ir, record``. Every bench run, coverage (98.1% of
lines, 98.0% of branches by the engine's own bench), the mutants (30 of 30 and 20 of 20), gate-level
simulation of the synthesized and final netlists, equivalence, DRC, LVS, slack, clocks, electrical and sdc
passed. The first run also failed ``crossings``: its session read the engine's constraints without
parasitics, where the named register stood 3.42 ps (2.4%) from the mean, and the constraints stopped. They now
stop only in the sessions that write views and hand-off constraints and print the offset elsewhere, and
``crossings`` passed on its own run and in the second full run.

Setup at +9.5 ps is 35.6 ps less than at P = 6, on the ``dout_ready`` input (450 ps budget) to the 128 data
enables of the output slice. The port register skew of 37.0 ps is 8.5 ps under its limit, at the output
tag registers. Both are items for closure.

Engine drop
~~~~~~~~~~~

The worst functional node is the x16 clock buffer ``clkbuf_4_15__f_clk_regs`` at (133.5, 83.4) um, the
first site of a row that starts beside the east SRAM column, and the shift map's worst node is its load
cell in the same place. The engine grid's M5 offsets were numbers chosen for release 1.3's core, where a
pair stood at the rows' ends beside each column. At P = 8 the core is 5.94 um wider, the columns stand
5.94 um further east, and the pairs no longer meet those ends, so the rails there are fed from one side.
``flow/engine/pdn.tcl`` now counts both M5 offsets from the east column (1.81 um and 10.37 um here, and
release 1.3's 1.27 um and 4.43 um on its own geometry).

.. list-table::
   :header-rows: 1

   * - engine
     - M5 offsets
     - functional drop, ``VDD`` and ``VSS``
   * - first pass
     - 1.27 um and 4.43 um
     - 0.448% and 0.247%
   * - second engine with the counted offsets (``build/orfs_p8b``)
     - 1.81 um and 10.37 um
     - 0.249% and 0.218% (``signoff run --only ir`` on that engine)

Top
---

The top's floorplan script derived the die from the engine's abstract, 390.744 x 258.12 um (section Sizes
in the record of the RTL freeze). Its tree put the engine pins at 279.1 to 287.5 ps from the corner pin,
and the balance step brought the top's registers to 485.9 ps against the engines' 494.3 ps. The global
route had no overflow and read +60.7 ps of setup and +12.6 ps of hold after repair.

The global route step now repairs slew and load once more after its last incremental route
(``flow/top/route_repair.tcl``). There it found 21 pins within the 30% margin, the worst ``hold7165/A`` at
308.1 ps, and left the worst at 237.9 ps (25.7% under the limit) with 6 cells added and 43 moved by at most
0.76 um, no held cell moved. After detailed routing and extraction the worst slew is 302.8 ps at
``wire5942/A`` at the slow corner (5.4% under the limit), 296.5 ps at the typical corner and 295.1 ps at
the fast corner (``make top-slew``), so the step did not hold the margin to sign-off on this net.

The detailed route held 77 violations at the clock multiplexers in the spine, where the select nets of
``u_clkmux_engine0`` and their buffers meet the trunks, through the first route's 6th and 7th iterations,
and the second route stopped after its 5th with 78. Sign-off's routing check lists them (rules of M2 to M4
spacing, end-of-line keep-out, cut spacing and shorts, all within 6 um of (179, 129) um, with one M6 spacing
at the edge of ``u_engine0`` and one V5 cut spacing on a clock net of the intake). The multiplexers' pin
access is the closure item.

The top's sign-off (``signoff run signoff/pcse_top.toml -j 6``, on the first engine's views and sign-off
report) passed lock, placement, size, design, structure, grid, crossings, equivalence, macros, parasitics,
electrical, slack, corners, coverage, power, the bench (15 of 15), exceptions, clocks, constrained, sdc, RTL
comparison, gate-level simulation (24 of 24) and mutants. Setup is +48.2 ps at the slow corner and hold
+9.2 ps at the fast corner in ``func``. It failed routing and LVS on the 78 route violations (six shorts in
LVS) and rebuilt on the stale bump sources (section Project checks). DRC failed on one V5 cut spacing at (179.12, 188.05) um, on a clock net of the intake near the same
cluster, the record failed on release 1.3's figures, and levels stayed open on the engine's open report.
The run ended with::

    SIGNOFF FAIL pcse_top (not signed off): 25 passed; failed: routing, drc, lvs, rebuilt, record; open: levels; not applicable: frozen, antenna, faults

Its figures: 14,875 cells at synthesis, die 100,860 um2 (``die_area_um2`` reported as 1.0086e+05), core
100,650 um2, 3,240 um2 of cells, 365,280 um of wire and 133.41 mW at the workload (TT), against 120.07 mW in
release 1.3. The stale bump file is now renewed, so rebuilt passes (``signoff run --only ir,rebuilt``). Every
other failure is listed in ``signoff/pending``, so the next full run is expected to end OPEN, which was not
run on this pass.

Project checks
--------------

Every project check ran on the final layouts of both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - targets (``make targets``)
     - passed: engine 46.0% utilization, 1.2% SLVT, 11 chains of 440 or 441 flops, 320 spares; top channel
       11.88 um with no logic cell, 3.2% SLVT, 8 chains of 443 or 444, 176 spares; block 52 chains of 440
       to 444 flops (0.9% apart) and 1.5% SLVT
   * - four-state reset simulation
     - ``FOUR-STATE PASS``
   * - scan shift simulation (``make scan-sim``)
     - ``SCAN PASS`` on the engine (11 chains) and on the block (52 chains, 22,927 flops traced)
   * - flat timing (``make flat-timing``)
     - passed in every mode at both corners: setup +40.8 ps (``func``, slow), hold +9.2 ps (fast)
   * - clock tree (``make clock-tree``)
     - passed in every mode at both corners: ``func`` at the slow corner 532.8 ps of insertion and 72.1 ps of
       skew across the hierarchy; at most 532.8 ps and 72.3 ps in any mode and corner
   * - shift IR map (``make shift-ir``)
     - passed: engine 0.343% (``VDD``); top 1.657% (group 1, ``VSS``) and 1.384% in group 0 on ``VDD``
   * - top's functional drop (``signoff run --only ir,rebuilt`` on the new bump sources)
     - passed: ``VDD`` 1.106% at ``u_engine2``, ``VSS`` 1.374% at ``u_engine1``; rebuilt passed
   * - worst slew of the top (``make top-slew``)
     - passed: 302.8, 296.5 and 295.1 ps at the slow, typical and fast corners (5.4% to 7.8% under the
       limit), all at ``wire5942/A``
   * - worst slew on the top's chains (``make scan-slew``)
     - 238.4 ps at ``wire6585/A`` (25.5% under the limit)

The top's first sign-off and the first shift map read the committed bump sources of release 1.3's die,
because ``signoff/pcse_top_bumps.toml`` had not been renewed from the new floorplan (sign-off's rebuilt check
failed on it). The file was copied from ``make top-bumps``, and the shift map and sign-off's ir item were run
again; the figures above and in the table are from those runs. On the old sources the top's shift map read
1.643% in group 0 on ``VDD``.

The clock tree's split follows the plan (section Clock tree): the engine pins at 279.1 to 287.5 ps from the
tree stage, and 532.8 ps at the latest register with the derate, 62.2 ps under the limit.

Not run
-------

- The hand-off views and their check (``make handoff``, ``make handoff-check``) were not run on this pass.
- ``make ir-maps`` drew the engine's functional and shift maps and the top's shift map into
  ``runs/img/full_rate/`` and then failed on the top's functional maps: the run of the ir item on the new
  bump sources holds no workload power item, and the full sign-off run's ir read the stale sources. The top's
  functional maps and the table were therefore not drawn for this pass. The routed pictures of both levels
  are in the same folder.
- ``tests/formal/pdr.sh`` was not run.
