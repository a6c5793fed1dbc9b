Engine of the respin
====================

The respin's engine was built in the working build from main, with the threshold rule in the sources, the
spare cells and the top's new scan stitching (which leaves an engine's chains as they were), at the pinned
8 threads, and judged by a full ``signoff run`` of its own. Each run below changed only the engine's clock
tree stage, so its synthesis, floorplan and placement are shared.

Clock slew at an isolated register
----------------------------------

The first engine (run respin_engine_1) gave the same ECO figures as the spare-cell trial at 5 threads,
and sign-off failed the clock slew limit at one register::

    fail slew/func/TT: 65.922 ps (at most 60), u_sbuf/write_pointer$_SDFF_PN0_/CLK; 1 of 4721 pins over

The register stands alone between two SRAM columns, and the tree builder put it on the leaf of the
merge's ``rmw3_data`` registers, whose buffer stood 30.3 um away across an SRAM. In release 1.1 the
farthest register stood 23 um from its leaf buffer, and the worst clock slew was 21.8 ps. Two other
registers (``g_slice[21]``, stages 0 and 1 of bit 2) stood 29.6 um from theirs, under the limit.

A buffer beside each register more than 25 um from its leaf buffer, on the leaf net itself (run
respin_engine_2), cleared the slew but made ``write_pointer``, a port register, arrive 59 ps after the
port registers' mean at the slow corner, against 45.5 ps. ``insert_buffer`` had ignored ``-net`` for a
single load pin and buffered the leaf net. ``flow/engine/leaf_reach.tcl`` now makes the buffer itself and
drives it from the leaf buffer's input net, so that the register passes as many buffers as its old
neighbours (run respin_engine_3, commit b66968c). The port register balance that follows found no
register past 20 ps from the mean, and the largest offset fell from 23.3 ps to 10.7 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - respin_engine_1
     - respin_engine_2
     - respin_engine_3
   * - buffers for far registers
     - none
     - 2, on the leaf net
     - 2, on the leaf's input net
   * - worst clock slew at TT
     - 65.9 ps (fails)
     - 35.1 ps
     - 31.3 ps
   * - port register skew at SS
     - 27.8 ps
     - 59.0 ps (fails)
     - 26.0 ps
   * - setup, hold (worst mode and corner)
     - +54.4 ps, +9.1 ps
     - +12.9 ps, +10.9 ps
     - +45.1 ps, +9.8 ps
   * - cell area, wire length
     - 5,179.6 um2, 198,385 um
     - 5,179.8 um2, 200,588 um
     - 5,183.6 um2, 199,075 um
   * - verdict
     - FAIL (clocks; record on setup slack)
     - FAIL (clocks), 29 passed
     - FAIL (record on setup slack), 29 passed

Respin_engine_1's column is that of the spare-cell trial's sign-off (``runs/spares_trial.rst``), whose
layout gave the same ECO log line for line. Respin_engine_2 and 3 were signed off with
``signoff run signoff/pcse_engine.toml -j 6`` into folders of their own. The record check compares with
release 1.1's figures in ``runs/signoff.csv``.

Respin_engine_3 passes every check but the record, whose setup slack of +45.1 ps lies 27.9 ps above
release 1.1's +17.2 ps, beyond the 2% of the period (18.2 ps) that the check allows. The record is renewed
from the build of the release candidate with ``SIGNOFF_RECORD=1``, and the release run is then compared with
it. ``make engine-targets`` on its final database passed every item, with a utilization of 46.1% (46%
within one point) and the 320 spares by type and region as planned, tied and off the tree and the chains.
Its static drop is 0.218% against the 0.4% share.

::

    SIGNOFF FAIL pcse_engine (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    fail setup_slack_ns: 0.045118, recorded as 0.017221 (within 0.0182)

