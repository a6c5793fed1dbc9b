RTL freeze of the full-rate block
=================================

The RTL of release 2.0 was frozen at commit 7744b68, and both levels were taken to GDS from it in the first
full pass (record "First full pass of the full-rate block", run full_rate_pass1). The changes after the freeze
are listed below, and the last commit that changed ``rtl/`` is 26d3f67. From here on a change to the RTL needs
a reason from a sign-off report, a review finding or a failing test, and is listed here with that reason and
its commit.

Changes since release 1.4
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - change
     - reason
     - commit
   * - ``dout_over_threshold`` is also 1 for an uncorrectable sector (``pcse_merge``)
     - release 1.4's flag rule, made there in metal on spare cells, folded into the sources with the
       model, the interface specification and both testbench lists
     - 7744b68
   * - ``POSITIONS`` = 8 (``pcse_pkg``)
     - the full-rate block: 4 x 1024 B a sector every 1094 visits gives 4118.9 MB/s against the goal of
       4096 MB/s, where P = 6 gives 3088.5 MB/s
     - 7744b68
   * - ``NP`` = 11 (``pcse_pkg``)
     - an engine has 4,844 scan flops at P = 8, so ten chains would hold 485 flops against the top's 443
       (9.5% apart against the 10% balance); eleven hold 440 or 441
     - 7744b68

No RTL change was made for timing or congestion. The placed engine read +39.0 ps of setup at the slow
corner with ideal clocks and the global route had no overflow at either level.

Changes after the freeze
------------------------

Both came from failing tests, each added to the project's testbench with the mend, and both levels were
taken through a new full pass with them (run full_rate_pass2).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - change
     - reason
     - commit
   * - an engine's ``loc_ready`` is held low from the edge that takes a locator's last beat until the
       context that it starts unloads the staging register (``pcse_stage``)
     - a failing test: the dispatcher delivered a locator to an engine whose staging register was full,
       stalled after two beats, and so held every other engine's locator for up to a search
       (``stalled_delivery``, a sector on ``u_engine3`` out 7,513 cycles after both halves against a search
       of 4,376); with the mend 4,401
     - 26d3f67
   * - the ready registers of every input slice clear on the reset one edge ahead of the logic behind them
       (``pcse_skid``, ``pcse_intake``, ``pcse_sbuf``, ``pcse_stage``)
     - a failing test: ``loc_ready`` and ``din_ready`` were high in the cycle in which the top's logic was
       already in reset, so a beat was taken at the edge that cleared the input slice and lost
       (``reset_ready``, edge 4 of the top's reset and edge 2 of an engine's)
     - 26d3f67

Sizes at freeze
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``pcse_engine``
     - ``pcse_top``
   * - cells at synthesis
     - 34,013 (sign-off count; Yosys reports 34,017 with the four SRAMs and five clock gates)
     - 14,882 (Yosys, with the four engines and three queue SRAMs)
   * - cells placed
     - 33,787 with 320 spares, and 3,161 taps
     - 17,212 with 176 spares, and 7,410 taps
   * - core
     - 161.46 x 116.64 um (18,832.7 um2)
     - 390.744 x 257.58 um (100,647.8 um2)
   * - die
     - 163.62 x 118.80 um (19,438.1 um2)
     - 390.744 x 258.12 um (100,858.8 um2)
   * - ``die_area_um2`` as sign-off reports it
     - 19,438
     - 100,860 (reported as 1.0086e+05; 100,858.8 um2 from the outline)

The engine's 46% is made up at the end of the pass of 5,722.4 um2 of standard cells, 2,809.0 um2 of SRAMs
(four ``fakeram_256x64``), 92.2 um2 of taps and 38.5 um2 of spare cells, 8,662.1 um2 over the 18,832.7 um2
core, which is 46.0%. The floorplan script gives this core from the synthesized netlist, with 10% of growth
on the cells for scan, repair, the tree, hold buffers and taps.

The top's outline follows from the engines. Two rows of two engines stand around the spine (17.28 um logic
lane, the 33.25 um queue SRAM column and a 4.32 um gap, 54.85 um in all) and the 11.88 um channel, with
4.32 um margins, so the die is 2 x 4.32 + 2 x 163.62 + 54.85 = 390.744 um wide (on the site grid) and
2 x 4.32 + 2 x 118.80 + 11.88 = 258.12 um tall, an aspect of 1.51. The core is the die less one row at the
south and north edges. At that height the bump array keeps eight columns and five rows, and the trial IR
map held both shares there (record "Trial IR of the full-rate top"), so no row was added.

The outline goals of the full-rate block follow from these figures once they are locked.
