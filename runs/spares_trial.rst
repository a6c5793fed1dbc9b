Spare cell trial
================

This trial placed the spare cells of the plan (section Spare cells) in both levels and took the engine
through to its final GDS and sign-off. The engine ran with ``make engine-place``, ``make engine-report``,
``make engine-check`` and ``make engine-final``, all at ``NUM_CORES=5``, and its sign-off with::

    signoff run signoff/pcse_engine.toml -j 5 -D engine_work=build/orfs --out build/signoff/spare_engine

The top ran to placement with ``make top-place``, ``top-report`` and ``top-check`` against the engine views
of release 1.1 (``ENGINE_LEF``, ``ENGINE_SLOW_LIB``, ``ENGINE_FAST_LIB`` and ``ENGINE_GDS`` on the command
line). The engine's RTL in this build carries the threshold rule of release 1.2 in the correction merge, as
a change of ``rtl/pcse_merge.sv`` that is not part of these commits, so its synthesis and global placement
differ from release 1.1's. The top's netlist equals release 1.1's. The run name is spares_trial.

Counts
------

The placement stage's log gives the clusters by region and type. Every region got the clusters of its
grid, and the floorplan checks found the same counts.

.. list-table::
   :header-rows: 1

   * - level
     - region
     - clusters
     - DFFHQNx1
     - XOR2x2
     - AOI22x1
     - AO22x1
     - OA21x2
     - AO21x1
     - NAND2x1
     - NOR2x1
     - BUFx2
     - INVx1
     - TIELOx1
   * - engine
     - core
     - 12
     - 24
     - 24
     - 12
     - 12
     - 12
     - 12
     - 24
     - 24
     - 12
     - 24
     - 12
   * - engine
     - merge
     - 6
     - 12
     - 12
     - 6
     - 6
     - 6
     - 6
     - 12
     - 12
     - 6
     - 12
     - 6
   * - engine
     - sbuf
     - 2
     - 4
     - 4
     - 2
     - 2
     - 2
     - 2
     - 4
     - 4
     - 2
     - 4
     - 2
   * - top
     - core
     - 5
     - 10
     - 5
     - 5
     - 10
     - 5
     - 5
     - 10
     - 10
     - 5
     - 10
     - 5
   * - top
     - intake
     - 2
     - 4
     - 2
     - 2
     - 4
     - 2
     - 2
     - 4
     - 4
     - 2
     - 4
     - 2
   * - top
     - dispatch
     - 2
     - 4
     - 2
     - 2
     - 4
     - 2
     - 2
     - 4
     - 4
     - 2
     - 4
     - 2
   * - top
     - egress
     - 2
     - 4
     - 2
     - 2
     - 4
     - 2
     - 2
     - 4
     - 4
     - 2
     - 4
     - 2

That is 320 cells in the engine (300 spare gates and 20 ties) and 176 at the top (165 and 11). The regions
as the engine's placement found them::

    spares: region core     4 x 3 clusters over (1.1, 1.3) to (156.7, 100.3) um, from 30147 cells
    spares: region merge    3 x 2 clusters over (70.5, 49.0) to (104.0, 74.8) um, from 3566 cells
    spares: region sbuf     1 x 2 clusters over (128.1, 71.8) to (131.7, 98.2) um, from 61 cells
    spares: spare_core7      at (128.57, 50.49) um, 6.9 um from its grid point
    spares: 320 cells in 20 clusters, placed FIRM

Two of the engine's core clusters (7 and 11) had grid points on the SRAMs and went to the rows between
the SRAM columns. At the top, three core clusters had grid points on the queue SRAMs and went to the logic
lane, 13 um away. ``runs/img/pcse_engine_spares.png`` and ``runs/img/pcse_top_spares.png`` show the
clusters of both placed levels (``make engine-spare-image``, ``make top-spare-image``).

Placement
---------

The engine's figures are from ``make engine-report`` (functional mode, slow corner, ideal clock, placement
parasitics) and the detailed placement's log. Because the RTL differs from release 1.1, the 3_4 database of
this build was also legalized without spares, in a scratch folder, so that the middle column shows what the
spares alone change.

.. list-table::
   :header-rows: 1

   * - engine at placement
     - release 1.1
     - this build, no spares
     - this build, spares
   * - placed cells (no taps)
     - 30,166
     - 30,147
     - 30,467
   * - utilization
     - 43.5%
     - 43.5%
     - 43.7%
   * - WNS, TNS
     - +54.2 ps, 0
     - +42.1 ps, 0
     - +43.4 ps, 0
   * - legalizer displacement, total
     - 5,878.5 um
     - 5,844.3 um
     - 5,903.0 um
   * - average and largest displacement
     - 0.2 um, 8.0 um
     - 0.2 um, 9.9 um
     - 0.2 um, 9.9 um
   * - wire length estimate after detailed placement
     - 158,796 um
     - 156,908 um
     - 157,057 um

The spares cost 1% of the legalizer's displacement and 0.1% of wire length, and moved no worst path. The
worst endpoint is ``din_valid`` to ``u_sbuf/entry_data[138]`` with and without them.

.. list-table::
   :header-rows: 1

   * - top at placement, release 1.1 engine views
     - release 1.1
     - spares
   * - cells (taps and repair included)
     - 24,276
     - 24,452
   * - worst setup, worst hold (ideal clock)
     - +61.3 ps, +31.5 ps
     - +61.4 ps, +31.5 ps
   * - spine utilization
     - 52.2%
     - 52.3%
   * - channel
     - 11.88 um, 1,675 repeaters and pin buffers, no logic
     - the same
   * - legalizer displacement, total and largest
     - 6,313.6 um, 5.3 um
     - 6,377.6 um, 5.3 um

Both dies are unchanged (engine 157.68 x 115.02 um, top 378.864 x 250.56 um), so both die-area goals hold.
``make engine-check`` and ``make top-check`` passed on both placed levels and failed on release 1.1's placed
databases, which have no spares, with six items each::

    FAIL  spare-count        0 spares (core 0, merge 0, sbuf 0), 33 types off the plan ...
    FAIL  spare-ties         no spares to check

``make engine-targets`` failed the same way on release 1.1's final engine.

Top through the global route
----------------------------

The top then ran through the clock tree and the global route (``make top-grt``) on the same engine views,
to take the spares through the steps after placement. Its first tree stage failed::

    clock_balance: engine tree 201.8 ps, engines' registers 482.1 ps, top's -inf ps
    clock_balance: step 20, engines' registers 482.1 ps, top's -inf ps
    [ERROR RSZ-0060] Max buffer count reached.

The clock balance script compares the mean clock arrival of the top's registers with the engines'. The spare
flops, whose clocks are tied, have no arrival, which the script read as minus infinity, so it put twenty
delay buffers on the engines' branches. The setup repair then found 923 failing endpoints, and the hold
repair stopped at 5,062 buffers. The script now leaves the spare flops out of the mean (commit da42627).

.. list-table::
   :header-rows: 1

   * - top, tree and global route
     - release 1.1
     - spares, balance fixed
   * - top's register mean, engines' mean
     - 476.3 ps, 482.0 ps
     - 476.1 ps, 482.1 ps
   * - tree stage repair
     - 8 setup and 1,729 hold endpoints, 3,968 hold buffers
     - 8 setup and 1,740 hold endpoints, 3,969 hold buffers
   * - repeaters of the slew script after the global route
     - 3
     - 4
   * - global route overflow, wire length
     - 0, 402,543 um
     - 0, 401,785 um

The 176 spares of the top have the same masters, places, status and dont_touch after the tree and the
global route as at placement.

Final engine
------------

The clock tree builder found the same sinks as in release 1.1 (2,139 on ``clk_regs`` and 2,582 on
``array_clk``), so no spare flop joined the tree. The routed ECO added 3 buffers for hold and slew, none on
a spare. The 320 spares of the final database have the masters, places, orientations, FIRM status and
dont_touch settings that they had at placement, and ``make engine-targets`` passed with utilization at
46.0%.

.. list-table::
   :header-rows: 1

   * - final engine
     - release 1.1
     - spares_trial
   * - setup, hold (sign-off, every mode and corner)
     - +17.2 ps, +11.2 ps
     - +54.4 ps, +9.1 ps
   * - cells, cell area
     - 34,589, 5,159.2 um2
     - 34,619, 5,179.6 um2
   * - wire length
     - 199,913 um
     - 198,380 um
   * - power
     - 27.19 mW
     - 27.07 mW
   * - utilization
     - 45.9%
     - 46.0%
   * - shift IR drop (shift IR script, engine only)
     - 0.196%
     - 0.164%

The sign-off of the engine ended with::

    SIGNOFF FAIL pcse_engine (not signed off): 25 passed; failed: coverage, mutants, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

No check failed on a spare, and none needed an entry for them. Structure, equivalence (equiv and rtl),
gate-level simulation, placement, electrical, routing, DRC and LVS passed with the spares in. The power
check lists the 40 spare flops among the sequential cells, at leakage only. The four failures are these.

- clocks: one clock pin over the 60 ps slew limit at the typical corner::

      fail slew/func/TT: 65.922 ps (at most 60), u_sbuf/write_pointer$_SDFF_PN0_/CLK; 1 of 4721 pins over

  The tree builder put this register, which stands between the SRAM columns, on a leaf buffer at
  (103.6, 59.7) um among merge registers, 27 um away across an SRAM. The same global placement legalized
  without spares gave the register the same place and the same leaf at the tree stage, so the miss comes
  from this build's placement, not from the spares. It is open.
- coverage and mutants: the engine bench's ``reset`` run fails on the RTL (``over_threshold 1, expected
  ... 0`` at 32 errors), because the RTL carries the new threshold rule and the bench still expects the old
  one.
- record: setup slack 54.4 ps against the 17.2 ps of release 1.1 in ``runs/signoff.csv``, since this is a
  different layout.

The engine's scan shift simulation passed on the final netlist (``SCAN PASS 10 chains``, 40 spare flops
left out), and so did its shift IR map.

What was not run
----------------

The top's detailed route, ECO, final stage and sign-off were not run with spares, and the top was placed
against release 1.1's engine views, not against this engine. Flat timing, the clock tree script and the block's scan shift simulation need both
levels' final layouts and did not run, so the clock tree script's change for spare flops is untested. The
DRC of sign-off ran on a sample of 39 of the engine's 192 windows.
