Engine size and the choice of P
===============================

The engine was synthesized once for each P from 6 to 10 with the flow's own synthesis settings
(``flow/engine/config.mk``: hierarchical, every module kept, no adder map, ``-noabc``, LVT and RVT cells,
SLVT barred in synthesis) by ``flow/scripts/positions_synth.sh``, which copies ``rtl/`` and changes only
``POSITIONS`` in the copy. The counts are Yosys's, from ``synth_stat.txt``, and include the four SRAMs and
the five clock gates. The RTL is that of commit 3f68c96 with the egress flag reset.

.. list-table::
   :header-rows: 1

   * - P
     - Cells
     - Cell area (um2, SRAMs included)
   * - 6
     - 31,371
     - 7,257
   * - 7
     - 33,082
     - 7,534
   * - 8
     - 34,680
     - 7,791
   * - 9
     - 36,373
     - 8,066
   * - 10
     - 38,038
     - 8,339

About 1,700 cells follow each step of P, which is the evaluator column and the P constant products in
each of the 40 slices. The rest (about 21,000 cells) is the four-register ring, the staging register, the
merge and the sector buffer, whose size P does not change. No P in the accepted range comes near the
planned 26,000 cells, so P = 6 is chosen as the nearest, and the specification's planned size is
corrected to the measured 31,400 cells an engine at synthesis. The function is neither padded nor cut.
The locked cell bar of 52,000 is not affected.

At P = 6 a context needs ceil(8752 / 6) = 1459 visits, and the block's ideal throughput is
4 x 1024 B / (1459 x 0.909 ns) = 3.088 GB/s, or 514.7 MB/s a position against the goal of 512.5. The
bench's workload run measured 3088.5 MB/s (``FIGURE throughput_mbps``), 514.75 MB/s a position.

The first placement at P = 6 (``make engine-place NUM_CORES=8``, run engine_run4 in ``runs/runs.csv``)
gave 30,663 placed cells and 3,092 taps on a 156.06 x 113.40 um core, 43.4% utilization, no SLVT, and
a functional WNS of +15.0 ps at the slow corner with ideal clocks and placement parasitics. The worst
endpoints are the data-in enables: ``din_valid`` reaches the 256 enables of the two input entries
through seven levels of buffering after the 450 ps outside budget. The worst path between registers
(+70 ps, 12 levels) runs from an evaluator column's root register through the merge to the sector
buffer's state.

The top
-------

The top is synthesized flat with the engines as black boxes behind their trial abstract
(``flow/top/synth.mk``: no adder map, ``-noabc``, LVT, RVT and SLVT cells). At commit 4aa28a7 it has 14,878
cells, of which 4 are the engines and 3 the queue SRAMs, so 14,871 standard cells, against the planned
12,000 and the locked bar of 24,000. The first synthesis, before the dispatcher and register slice
changes, gave 15,215 with the same seven macros. About 3,550 of the cells are flops, most of them in the
locator assembly, the delivery shift register and the two 128-bit input slices.

The full-rate block
-------------------

Release 2.0 sets ``POSITIONS`` to 8, folds release 1.4's flag rule into ``pcse_merge`` and gives an engine
11 scan chains (``NP``) instead of 10. Both levels were synthesized from these sources with the flow's own
settings. The engine's figures come from the engine-synth stage of the release 2.0 rebuild in
``build/orfs``. The top was synthesized with ``flow/top/config.mk`` (``clean_synth synth``, 4 threads) in a
work folder of its own, with the engines behind a trial abstract that ``flow/top/trial_abstract.tcl`` made
from that rebuild's placed engine (``3_place.odb``). Release 1.3's figures are the synthesis reports of run
relocate_20077aa, which rebuilt release 1.3.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.3 (P = 6)
     - release 2.0 sources (P = 8)
     - change
   * - engine, cells
     - 30,774
     - 34,017
     - +3,243 (+10.5%)
   * - engine, cell area (um2, SRAMs included)
     - 7,203.6
     - 7,732.2
     - +528.6 (+7.3%)
   * - top, cells (4 engines and 3 queue SRAMs included)
     - 14,882
     - 14,882
     - none
   * - top, standard-cell area (um2)
     - 2,073.5
     - 2,073.5
     - none

Of the engine's 3,243 added cells, 1,218 are the two added evaluator columns (609 cells each) and 1,981 are
the wider constant products of the 40 coefficient slices. The merge grows by 49 cells, the sector buffer by
8, and the staging register is unchanged. The engine has 4,846 flops against 4,723. The sweep above gave
34,680 cells at P = 8 on older RTL. The planned size of the full-rate block is therefore 34,000 cells and
7,730 um2 an engine at synthesis, under the locked bar of 52,000.

The top's standard cells are the same 14,875 as in release 1.3, with the same count of each cell type, and
the top stays under its bar of 24,000. Its standard-cell area is the chip area that Yosys reports
(39,600.3 um2) less the four engines of the abstract (8,243.6 um2 each) and the three queue SRAMs
(1,517.4 um2 each). The wider scan ports (52 bits against 48) are wires only.

Note that a first synthesis of the top against release 1.4's engine views gave 14,886 cells. Those views
have 10 scan inputs an engine, so the eleventh chain of each engine was left unconnected, and the netlist
had 4 more ``BUFx2`` cells. That result is not used.
