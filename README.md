# Pachino-CSE

Pachino-CSE is the BCH Chien search and correction block of an enterprise SSD controller. It takes the
error locators of BCH-coded 1 KB sectors (t = 40 over GF(2^14)) and the sectors' raw data, finds the error
positions by Chien search, flips those bits in a buffered copy and streams the corrected sector out with
its tag, error count and flags. Four hardened engines (`pcse_engine`, instances `u_engine0` to
`u_engine3`) sit under a top (`pcse_top`) that holds the intake, the locator queue in three SRAMs, the
dispatcher and the egress arbiter. The target is ASAP7 at 1.1 GHz (909 ps) with staggered scan shift, built
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed top](runs/img/full_rate/pcse_top_final.png)

The picture is the routed top of release 2.0's second full pass (run full_rate_pass2), drawn on M6 and M7:
the four engines, the queue SRAMs in the spine, and the signal runs through the channel and the spine's
logic lane. Release 1.4's routed top is in `runs/img/pcse_top_final.png` and its engine in
`runs/img/pcse_engine_final.png`.

## Status

**Release 1.4 is current and signed off** at commit 20077aa (`runs/release_1.4.rst`, run relocate_20077aa):
release 1.3 with `dout_over_threshold` also set for an uncorrectable sector, made as a metal-only change on
release 1.3's spare cells. One `make signoff-relocate` from a fresh clone of 20077aa gave
`SIGNOFF PASS pcse_engine_relocate: 31 passed` and `SIGNOFF PASS pcse_top_relocate: 32 passed`, with every
project step passing. Releases 1.1, 1.2 and 1.3 stay signed off at their own commits (section Rebuilding a
release).

**Release 2.0, the full-rate block, is in progress on main.** It sets `POSITIONS` to 8, so that the block
sustains 4.1 GB/s for four flash channels, with release 1.4's flag rule folded into the sources and eleven
scan chains an engine. After its first full pass three faults were mended (record of the RTL freeze,
`runs/rtl_freeze_2.0.rst`): a locator delivery that stalled at one engine held the locators of all the
others, the input ready outputs were high in the cycle in which the logic behind them was already in
reset, and `scan_en` was timed by no sign-off mode. Both levels then had a second full pass
(`runs/full_rate_pass2.rst`, run full_rate_pass2), which is not signed off: both levels end OPEN on their
sign-off records, which hold release 1.3's figures until release 2.0 records its own. The outline goals of
release 2.0 are not locked yet. The table's figures come from that pass, built in the working build from
commit ed0ad70 with the engine's views written at e764a64 (the record says which stage read which change),
unless a row names another run.

| target | specification | release 2.0, second pass | run |
|---|---|---|---|
| positions per visit (P) | 6 to 10 | 8 | `rtl/pcse_pkg.sv` |
| throughput | at least 4096 MB/s, 512.5 MB/s a position | 4118.9 MB/s, 514.9 MB/s a position | sign-off bench, workload run |
| bench runs on the RTL | all pass | every run passes: the top's 12 listed runs with `threshold_equal`, `relocate`, `stalled_delivery` and `reset_ready` as extra benches, and the engine's own bench | sign-off bench of both levels, `make test` 15 of 15 |
| positions test | every P from 6 to 10 | 10 passed, 0 failed | `tests/run_positions.sh` |
| formal guards | proved | open: 4 passed, 1 failed (the proof, on four fairness invariants that the delivery repair makes false in the harness) | `make formal` (`runs/formal_guards.rst`) |
| cells at synthesis | engine at most 52,000, top at most 24,000 | 34,083 and 15,513 | sign-off |
| engine setup and hold | met | +14.8 ps and +9.8 ps; `capture` +703.2 ps, from `scan_en` | engine sign-off |
| engine port register skew | 45.5 ps | 33.5 ps | engine sign-off |
| engine static IR drop, functional | 0.4% of the 3% | VDD 0.224%, VSS 0.216% | engine sign-off |
| engine utilization | 46% within 1 point | 45.7% of 18,920 um2 | engine sign-off |
| engine die | 46% outline (goal not locked) | 163.62 x 119.34 um, 19,526 um2 | engine sign-off |
| top setup and hold (sign-off, on the engine's views) | met | +19.2 ps and +8.2 ps; `capture` +1,022.7 ps, from `scan_en` | top sign-off |
| flat timing, both levels' final netlists | met | `func` and `shift` pass at both corners (setup +19.1 ps, hold +8.2 ps); the `capture` sessions did not finish and were stopped (open) | flat timing script |
| insertion delay from the corner pin | at most 595 ps | 528.3 ps in `func` at the slow corner, at most 532.0 ps in any mode | clock tree script |
| skew across the hierarchy | at most 100 ps | 84.5 ps in `func` at the slow corner, at most 84.9 ps in any mode and corner | clock tree script |
| shift IR drop with the stagger | 0.4% an engine, 2.0% the top | engine 0.176%; top 1.600% (group 1, VSS) | shift IR script |
| top static IR drop, functional | 2.0% of the 3% | VDD 1.303%, VSS 1.390% | top sign-off |
| top worst slew | kit limits, 30% margin planned | 312.5 ps at `wire5562/A` at the slow corner, 2.3% under the 320 ps limit | top sign-off electrical |
| top routing, DRC and LVS | clean | clean: detailed route to no violation at its 7th iteration | top sign-off |
| top die | outline from the engines (goal not locked) | 390.744 x 259.20 um, 101,281 um2 | top sign-off |
| scan chains, block | at most 500 flops, within 10% | 52 chains of 440 to 444 flops, 0.9% apart; the scan shift simulation passes on both final netlists (11 and 52 chains) | target checks, scan shift simulation |

Sign-off of the second pass gave:

    SIGNOFF OPEN pcse_engine (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, goals
    SIGNOFF OPEN pcse_top (not signed off): 29 passed; open: levels, record; not applicable: frozen, antenna, faults

The first sign-off run of each level failed on items that this pass made stale, which were mended before
the runs above: the engine's structure (an allowance for an unread `loc_last`, which the staging register
now reads) and ir (the first pass's pending row for its drop), and the top's exceptions (a multicycle whose
reason stood above its group rather than above it) and rebuilt (the bump sources of the first pass's
outline, now renewed). Routing, DRC and LVS are clean at the top, where the first pass held 78 route
violations at the spine's clock multiplexers.

The engine's constraints count the port budgets from the register nearest the mean clock arrival, which
each timing session picks again (design review, R42). A rebuild of both levels from synthesis at commit
0545381 (`runs/rebuild_0545381.rst`, run rebuild_0545381), with the steps of `make signoff` through the
top's sign-off, gave the sign-off lines below. The engine passed sdc (29 of 29) and clocks (15 of 15), and
its view sessions picked registers within 0.002 ps of the mean at all three corners. The top failed on
routing: its detailed route ended with one M6 short between `u_engine2`'s abstract and the wire from a
hold buffer to that engine's `scan_in[3]`, where the second pass had routed clean (open). The hand-off views and their check passed on
this rebuild, with every engine constraint file counting its budgets from one register.

    SIGNOFF OPEN pcse_engine (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, goals
    SIGNOFF FAIL pcse_top (not signed off): 28 passed; failed: routing; open: levels, record; not applicable: frozen, antenna, faults

CI was last measured from a fresh clone of 162a6fa, with an empty `HOME` on an otherwise idle machine: 12
passed, 0 failed in 28.4 minutes, against 20.0 minutes for release 1.4, because the engine's synthesis and
global placement and the top's bench with mutants grew at 8 positions. The landing of a873df9 passed CI in
1,657 s. From a fresh clone of 747eca6 with an empty `HOME`, on this machine with no other run of the
project, `.ci/run` gave 12 passed, 0 failed in 20.7 minutes. The landing of 0545381 passed CI in 2,102 s. With
run rebuild_0545381's documents on 0545381, `.ci/run` from a fresh clone gave 12 passed, 0 failed in 32.8
minutes on 7 cores of a 2.0 GHz Xeon, beside that run's top route.

### Release 1.4

The table gives release 1.4's figures, from its release run (relocate_20077aa), unless its row names another
run.

| target | specification | measured | run |
|---|---|---|---|
| positions per visit (P) | 6 to 10, nearest 26,000 cells an engine | 6, at 30,770 cells at synthesis (no P comes near) | sizing record in `runs/`, engine sign-off |
| throughput per position | at least 512.5 MB/s | 514.75 MB/s (3088.5 MB/s at P = 6) | bench workload run |
| bench runs on the RTL | all pass | every run passes (12 runs in the top's list with `threshold_equal` and `relocate` beside them, 3 in the engine's list) | sign-off bench, `runs/relocate_bench.rst` |
| bench on the synthesized and final netlists | all pass | all pass at both levels | sign-off gatesim |
| coverage, lines and branches | at least 90% | top 99.7% and 99.7%, engine 100% and 100% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | all caught at both levels; the engine's own bench alone 29 of 30 and 18 of 20 | sign-off mutants, `runs/mutants.rst` |
| engine setup and hold, every mode, both corners | met | +46.6 ps and +9.8 ps | engine sign-off |
| top setup and hold, every mode, both corners | met | +44.8 ps and +9.8 ps | top sign-off |
| flat timing, both levels' final netlists | met | setup +34.5 ps, hold +9.8 ps in every mode at both corners | flat timing script |
| insertion delay from the corner pin | at most 595 ps | 513.6 ps in `func`, 510.3 ps in `capture`, 497.5 to 506.6 ps in `shift` at the slow corner | clock tree script |
| skew across the hierarchy | at most 100 ps | 61.7 ps in `func`, 62.1 ps in `capture`, 44.9 to 56.6 ps in `shift` at the slow corner; 63.6 ps in `func` at the fast corner | clock tree script |
| port register skew | 45.5 ps | engine 26.0 ps, top 20.9 ps | sign-off clocks |
| engine static IR drop, functional | 0.4% of the 3% | VDD 0.218%, VSS 0.218% | sign-off ir, `runs/release_1.4.rst` |
| top static IR drop, functional | 2.0% of the 3% | VDD 1.268%, VSS 1.379% | sign-off ir, `runs/release_1.4.rst` |
| shift IR drop with the stagger | 0.4% an engine, 2.0% the top | engine 0.181%; top 1.757% (group 0, VDD), VSS at most 1.600% | shift IR script |
| slew | kit limits | none over at either level; engine worst 0.278 ns, top worst 0.307 ns (`u_intake.coefficient_tail[93]/D`, cause in `runs/release_1.4.rst`) | sign-off electrical |
| supply nets in one piece | every supply pin | both levels | sign-off grid |
| DRC, LVS, routing, antennas, equivalence | clean | clean at both levels (the kit has no antenna rules) | sign-off |
| SLVT share | at most 32% | engine 1.5%, top 3.1%, block 1.7% | target checks |
| engine utilization | 46% within 1 point | 46.1% (cells, spares, taps and SRAMs over the core) | target checks |
| die area | engine at most 18,400 um2, top at most 96,500 um2 | 18,136 um2 (157.68 x 115.02 um), 94,928 um2 (378.864 x 250.56 um) | sign-off size |
| plain channel | at most 12 um, wires, repeaters and grid | 11.88 um, no logic cell in it | target checks |
| scan chains | at most 500 flops, within 10% | 48 chains of 443 to 473 flops, spare flops off the chains; the scan shift simulation passes on both final netlists | scan shift simulation |
| spare cells | by the plan | engine 320 (core 192, merge 96, sbuf 32), 2 of them used by release 1.4, so 318 free; top 176 (core 80, intake 32, dispatch 32, egress 32), all free | target checks |
| metal-only change | no cell added, removed, resized or moved; base layers kept | none at either level; 5 nets rerouted in the engine against a plan of 5, none at the top; M1 to M6 and V1 to V5 redrawn, no base layer | sign-off frozen and goals, `make relocate-layers` |
| power at the workload, TT | | engine 27.08 mW, block 120.07 mW | sign-off power |

Releases 1.1 (rebuild_3b108b1), 1.2 (eco_threshold_31fa25e) and 1.3 (rebuild_9f6a699) beside release 1.4
(relocate_20077aa), where their figures differ:

| target | release 1.4 | release 1.3 | release 1.2 | release 1.1 |
|---|---|---|---|---|
| engine setup and hold | +46.6 ps and +9.8 ps | +45.1 ps and +9.8 ps | +16.8 ps and +11.2 ps | +17.2 ps and +11.2 ps |
| top setup and hold | +44.8 ps and +9.8 ps | +44.8 ps and +9.8 ps | +47.3 ps and +11.3 ps | +47.3 ps and +11.3 ps |
| flat timing | +34.5 ps, +9.8 ps | +34.6 ps, +9.8 ps | +47.6 ps, +11.2 ps | +49.7 ps, +11.2 ps |
| insertion delay and skew, `func` at the slow corner | 513.6 ps and 61.7 ps | 513.6 ps and 61.7 ps | 516.5 ps and 67.6 ps | 516.3 ps and 67.4 ps |
| port register skew, engine and top | 26.0 ps, 20.9 ps | 26.0 ps, 20.9 ps | 36.6 ps, 21.3 ps | 36.7 ps, 21.3 ps |
| engine cells, cell area, wire length | 34,662, 5,183.6 um2, 199,081 um | 34,662, 5,183.6 um2, 199,075 um | 34,627, 5,162.6 um2, 200,709 um | 34,589, 5,159.2 um2, 199,913 um |
| top cells, cell area, wire length | as release 1.3 | 22,439, 3,230.1 um2, 345,688 um | as release 1.1 | 21,907, 3,187.6 um2, 355,002 um |
| functional drop, engine and top (worst rail) | 0.218%, 1.379% | 0.218%, 1.379% | 0.257%, 1.312% | 0.257%, 1.312% |
| shift drop, engine and top | 0.181%, 1.757% | 0.181%, 1.757% | 0.196%, 1.871% | 0.196%, 1.871% |
| top worst slew | 0.307 ns | 0.307 ns | 0.277 ns | 0.277 ns |
| power, engine and top | 27.077 mW and 120.073 mW | 27.077 mW and 120.073 mW | 27.196 mW and 120.694 mW | 27.194 mW and 120.687 mW |
| engine utilization, SLVT over the block | 46.1%, 1.7% | 46.1%, 1.7% | 45.9%, 1.6% | 45.9%, 1.6% |

## What is closed and what is open

Closed for releases 1.1 to 1.4, each at its own commit: the specification, the interface specification, the
integration notes and the design review table (all in `doc/`), the reference model, the RTL, the bench,
coverage and mutants, the constraints in all three modes, scan, the supply grids, the clock tree, timing
at both levels and flat, routing and DRC, the outline goals, the spare cells, sign-off of both levels and
the hand-off views.

Closed for release 2.0 so far: the sources at 8 positions with the flag rule folded in, the bench with
4118.9 MB/s, the positions test at every P from 6 to 10, the RTL freeze and the two RTL repairs after it
(each with a bench run that fails on the previous RTL: `stalled_delivery`, and `reset_ready` at both
levels), `scan_en` timed in `capture` at both levels and corners in the window that the interface
specification now states (at least 2.5 ns from its change to the next scan clock edge), the interface
specification's start bound of 50 cycles for a sector's context, eleven chains an engine, the engine's
grid with counted M5 offsets (drop 0.224%), the top's clock multiplexers clear of the strap pairs (route,
DRC and LVS clean), and the trial IR map that kept the derived outline.

Open for release 2.0 (each in `signoff/pending` where sign-off judges it, and in the records):
- The guards' proof fails on the repaired RTL (`make formal`: 4 passed, 1 failed). Four fairness invariants
  no longer hold in the harness, whose engine may hold its staging register for any time, while the real
  engine holds it for at most one search. The plan's hand bound of 47 sectors stands unchecked.
- A `make signoff` from a clean checkout fails the top's routing check: the rebuild at 0545381 (run
  rebuild_0545381) left one M6 short at the right edge of `u_engine2`, between its abstract and net
  `net6824` (hold buffer `hold6833` to `u_engine2/scan_in[3]`), after 64 detailed-route iterations. The
  cause is not known yet.
- Two engine mutants survive in the staging register's input slice, whose spare entry the delivery repair
  leaves unreachable (record "Mutants on the RTL"). One top mutant survives by the design's bench alone
  (27, `u_engine2.u_merge.rmw3_flips[7]` stuck at 0).
- The top's worst slew is 312.5 ps at `wire5562/A`, 2.3% under the limit, against the 30% margin planned.
- The sign-off records of both levels hold release 1.3's figures until release 2.0 records its own, so
  both levels end OPEN.
- CI took 28.4 minutes at 162a6fa and 20.7 minutes at 747eca6, on a machine of another speed, so the growth
  of its steps at 8 positions is not settled.
- The hand-off views (`make handoff`, `make handoff-check`) and `tests/formal/pdr.sh` were not finished on
  this pass; the record says what ran. Later resets and test mode stay outside the guards' proof.
- The engine's views still assume an ideal slew at its clock pin and lump its output wires into pin loads,
  which leaves up to 13.5 ps of setup optimism across the boundary (integration notes, section Timing the
  engine from its Liberty).

## Rebuilding a release

Each release is rebuilt from its own commit, in a fresh clone with `build/` empty:

| release | commit | command | record |
|---|---|---|---|
| 1.4 | 20077aa | `make signoff-relocate` (release 1.3's layouts, then the metal-only change) | `runs/release_1.4.rst` |
| 1.3 | 9f6a699 | `make signoff` | `runs/release_1.3.rst` |
| 1.2 | 31fa25e | `make signoff-eco` (release 1.1's layouts, then the ECO) | `runs/release_1.2.rst` |
| 1.1 | 3b108b1 | `make signoff` | `runs/release_1.1.rst` |

On main, `make signoff` builds release 2.0's sources at 8 positions.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off.
It also needs OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog 13 or later, KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of every landing: the model tests; the four-state reset simulation; `signoff --only lock,design,bench,mutants,coverage` on the top and on the engine; the engine through global placement with its chains, `signoff --early` and the macro and grid checks on that database; the engine legalized with its floorplan, scan and layer checks; the top synthesized against a trial abstract of that engine, with `signoff --early` on its netlist. It ends with a line `N passed, N failed`. |
| `make signoff` | both levels from a clean checkout to GDS and views (each through the ECO stage), `signoff` on the engine beside the top's flow and then on the top, the project's own checks (four-state simulation, target checks, scan shift simulation, flat timing, clock tree, shift IR map, IR map pictures), the layout pictures and the hand-off views with their check. `SIGNOFF_RECORD=1` records both sign-off runs in `runs/signoff.csv`. Its flows and the two sign-off runs took 6.1 hours on 15 cores of a 2.0 GHz Xeon (run rebuild_0545381), and it is run outside CI |
| `make engine-views`, `make top-final` | each level to GDS (the engine also to its views); a stage reruns only when its inputs' content changes |
| `make engine-targets`, `make top-targets`, `make targets` | utilization, channel, SLVT share, chains and routing layers of the final layouts |
| `make scan-sim`, `make flat-timing`, `make clock-tree` | the scan shift simulation, flat timing and the insertion delay and skew check |
| `make shift-ir`, `make ir-maps` | the shift-mode IR map of each level, and the captioned pictures and table of every map (give `ENGINE_RUN` and `TOP_RUN`) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels and a check that loads each once and holds each manifest to the named runs and to the final results (give `ENGINE_RUN` and `TOP_RUN`) |
| `make top-slew` | the top's worst slew at each corner with its margin, from its final layout and sign-off parasitics |
| `make scan-slew` | the worst slew on the top's own scan chains, from its final layout and sign-off parasitics |
| `make test` | every bench run outside sign-off, and the bench at P = 6 to 10 |
| `tests/formal/pdr.sh` | property-directed reachability on the guards' harness, three tasks of up to 3 hours each; it fails while its tasks are undecided, and is not the proof |
| `make formal` | the formal checks of the sequence guards: bounded, cover and mutant tasks with SymbiYosys, then the proof by `tests/formal/split.sh` (about 46 minutes on four CPUs); the proof fails on the repaired RTL |

`build/` holds every result and is not committed.
