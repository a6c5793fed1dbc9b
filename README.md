# Pachino-CSE

Pachino-CSE is the BCH Chien search and correction block of an enterprise SSD controller. It takes the
error locators of BCH-coded 1 KB sectors (t = 40 over GF(2^14)) and the sectors' raw data, finds the error
positions by Chien search, flips those bits in a buffered copy and streams the corrected sector out with
its tag, error count and flags. Four hardened engines (`pcse_engine`, instances `u_engine0` to
`u_engine3`) sit under a top (`pcse_top`) that holds the intake, the locator queue in three SRAMs, the
dispatcher and the egress arbiter. The target is ASAP7 at 1.1 GHz (909 ps) with staggered scan shift, built
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed top](runs/img/pcse_top_final.png)

The picture is the routed top of the release 1.3 candidate (run rebuild_a0929dd), drawn on M6 and M7: the
four engines, the queue SRAMs in the spine, the signal runs through the channel and the spine's logic lane,
and the clock trunks along the south margin. The routed engine is in `runs/img/pcse_engine_final.png`.
Releases 1.1 and 1.2 look the same at this scale.

## Status

**Release 1.1 is signed off.** Release 1.1 is commit 3b108b1 (`runs/release_1.1.rst`). One `make signoff`
from a fresh clone of that commit, with `build/` empty, at 8 threads and without `SIGNOFF_RECORD` (run
name rebuild_3b108b1), built both levels to GDS and gave:

    SIGNOFF PASS pcse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcse_top: 31 passed; not applicable: frozen, antenna, faults

Each level's record check compared the rebuild with the figures of e082fed in `runs/signoff.csv` and
passed. Every project step of that run passed, the hand-off views were built from it and loaded once, and
`signoff run --release` passed on both levels of the release build. The layouts equal those of e082fed:
the databases, DEF and netlists of both levels are byte-equal to the working build of e082fed, and
`strmcmp` finds no difference in either GDS.

**Release 1.2 is signed off.** It is release 1.1 with one functional change, made as an ECO on release
1.1's routed engine: `dout_over_threshold` is set when `dout_errors` is at least the threshold in force
(it was "greater than"), so a threshold of 0 flags every sector. In that release the change was a patch in
`eco/threshold`, and the ECO was the scripted stage `make eco-threshold` (`runs/release_1.2.rst`). Release
1.2 is commit 31fa25e. One `make signoff-eco` from a fresh clone of it, with `build/` empty, at 8 threads and
without `SIGNOFF_RECORD` (run name eco_threshold_31fa25e), rebuilt release 1.1's layouts, made the ECO and
gave:

    SIGNOFF PASS pcse_engine_threshold: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pcse_top_threshold: 32 passed; not applicable: antenna, faults

The ECO added 68 cells and removed 30, as the cone's difference predicted before the run, moved none, and
routed 219 nets again (146 from the patch, 73 more by the detailed router). The top's netlist, placement
and wires are unchanged ([frozen] checks of both levels). Every project check passed on the ECO layouts,
and the hand-off views of that run were loaded once. `signoff run --release` passed on both ECO
configurations of the release build.

**Release 1.3 is in progress on main and not yet signed off.** It is a full-layer respin of both levels:
- The threshold rule of release 1.2 is in the sources. `rtl/` equals the locked RTL, `threshold_equal`
  joins the engine's bench list and runs at the top as an extra bench, and the strict comparison, planted
  as a fault, fails the engine's bench (`tests/cases/strict_threshold.patch`).
- Spare cells stand in both levels for metal-only changes: 320 in 20 clusters in the engine and 176 in 11
  at the top, with the prefix `spare_`, as the plan's section Spare cells derives them
  (`runs/spares_trial.rst`). The floorplan and target checks hold them to the plan.
- The top's side margins have their own M5 strap pairs clear of the pins, and the top's chains run out and
  back from their corner ports (`runs/top_route_scan.rst`).
- In the engine, a register far from its leaf buffer gets a buffer of its own, which fixed a clock slew
  miss that the new placement brought (`runs/respin_engine.rst`).

The candidate is signed off in the working build, but its release run has not been made. The engine of
b66968c and the top of a0929dd passed sign-off and every project step in one `SIGNOFF_RECORD=1 make signoff`
at 8 threads (run rebuild_a0929dd), which renewed the record in `runs/signoff.csv`:

    SIGNOFF PASS pcse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS pcse_top: 30 passed; not applicable: frozen, antenna, faults, record

The engine has +45.1 ps of setup and +9.8 ps of hold, the top +44.8 ps and +9.8 ps, and flat timing +34.6 ps
and +9.8 ps. The first such run (rebuild_bb54170) failed the top's shift IR map at 2.100% against the 2.0%
share, at a clock leaf buffer on the lane's rails that ran 4.85 um past the last M5 pair beside the SRAM
column. One more M5 pair there took that map to 1.471% (`runs/respin_top.rst`). In that run the top routed to
no violation in 7 iterations (release 1.1: 27), and the worst slew on the top's own chains fell from
277.2 ps to 222.2 ps (`make scan-slew`). The release run, one `make signoff` from a fresh clone of the
record's commit, and `signoff run --release` on both levels are still to be made, so the tables below are
still those of releases 1.1 and 1.2.

`make ci` from a fresh clone of ea2c8cd, with an empty `HOME`, gave 12 passed, 0 failed in 11.5 minutes
(`.ci/run`). The commits after it change the plan's text and one message of `handoff-check`, which CI does not
run. `make formal` is not part of CI.

The table gives the base design's figures, from the release 1.1 run (rebuild_3b108b1), unless its row names
another run. Release 1.2 changes only the figures in the second table.

| target | specification | measured | run |
|---|---|---|---|
| positions per visit (P) | 6 to 10, nearest 26,000 cells an engine | 6, at 30,737 cells at synthesis (no P comes near) | sizing record in `runs/` |
| throughput per position | at least 512.5 MB/s | 514.75 MB/s (3088.5 MB/s at P = 6) | bench workload run |
| bench runs on the RTL | all pass | every run passes (15 of 15 items at the top, 4 of 4 in the engine) | sign-off bench |
| bench on the synthesized and final netlists | all pass | all pass at both levels | sign-off gatesim |
| coverage, lines and branches | at least 90% | top 99.7% and 99.7%, engine 100% and 98.7% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | all killed at both levels | sign-off mutants, `runs/mutants.rst` |
| engine setup and hold, every mode, both corners | met | +17.2 ps and +11.2 ps | engine sign-off |
| top setup and hold, every mode, both corners | met | +47.3 ps and +11.3 ps | top sign-off |
| flat timing, both levels' final netlists | met | setup +49.7 ps, hold +11.2 ps in every mode at both corners | flat timing script |
| insertion delay from the corner pin | at most 595 ps | 516.3 ps in `func`, 515.1 ps in `capture`, 501.1 to 511.3 ps in `shift` at the slow corner | clock tree script |
| skew across the hierarchy | at most 100 ps | 67.4 ps in `func`, 67.8 ps in `capture`, 54.3 to 62.3 ps in `shift` at the slow corner; 74.3 ps in `func` at the fast corner | clock tree script |
| port register skew | 45.5 ps | engine 36.7 ps, top 21.3 ps | sign-off clocks |
| engine static IR drop, functional | 0.4% of the 3% | VDD 0.255%, VSS 0.257% | sign-off ir |
| top static IR drop, functional | 2.0% of the 3% | VDD 1.233%, VSS 1.312% | sign-off ir |
| shift IR drop with the stagger | 0.4% an engine, 2.0% the top | engine 0.196%; top 1.871% (group 0, VSS), VDD at most 1.571% | shift IR script |
| slew | kit limits | none over at either level; top worst 0.277 ns (`wire6582/A`) | sign-off electrical |
| supply nets in one piece | every supply pin | both levels | sign-off grid |
| DRC, LVS, routing, antennas, equivalence | clean | clean at both levels (the kit has no antenna rules) | sign-off |
| SLVT share | at most 32% | engine 1.3%, top 3.3%, block 1.6% | target checks |
| engine utilization | 46% within 1 point | 45.9% (cells, taps and SRAMs over the core) | target checks |
| die area | engine at most 18,400 um2, top at most 96,500 um2 | 18,136 um2 (157.68 x 115.02 um), 94,928 um2 (378.864 x 250.56 um) | sign-off size |
| plain channel | at most 12 um, wires, repeaters and grid | 11.88 um, no logic cell in it | target checks |
| scan chains | at most 500 flops, within 10% | 48 chains of 443 to 473 flops; the scan shift simulation passes on both final netlists | scan shift simulation |

Release 1.2's figures that differ from the base design's, from eco_threshold_31fa25e (commit 31fa25e):

| target | specification | release 1.2 | release 1.1 |
|---|---|---|---|
| ECO cells added, removed, moved | 68, 30, 0 expected from the cone's difference | 68, 30, 0 | |
| nets routed again | at most 250 (the ECO's own goal) | 219 | |
| engine setup and hold, every mode, both corners | met | +16.8 ps and +11.2 ps | +17.2 ps and +11.2 ps |
| top setup and hold | met | +47.3 ps and +11.3 ps, unchanged | +47.3 ps and +11.3 ps |
| flat timing | met | setup +47.6 ps, hold +11.2 ps | +49.7 ps, +11.2 ps |
| insertion delay and skew, `func` at the slow corner | at most 595 ps and 100 ps | 516.5 ps and 67.6 ps | 516.3 ps and 67.4 ps |
| engine cells, cell area, wire length | | 34,627, 5,162.6 um2, 200,709 um | 34,589, 5,159.2 um2, 199,913 um |
| power, engine and top | | 27.196 mW and 120.694 mW | 27.194 mW and 120.687 mW |

Drop, shift IR, slew, utilization, SLVT share, chains and the top's layout are unchanged.

## What is closed and what is open

Closed: the specification, the interface specification, the integration notes and the design review table
(all in `doc/`), the reference model and its tests, every RTL unit at full size, the bench on the RTL and on
the synthesized and final netlists of both levels, coverage and mutants at both levels, the four-state
reset simulation, the constraints of both levels in all three modes, the scan chains and the scan shift
simulation, the supply grids in one piece with both levels' functional and shift drop within their shares,
the clock tree's insertion delay and skew across the hierarchy in every mode at both corners, setup, hold
and slew at both levels and setup and hold in flat timing in every mode at both corners, the top's routing
and DRC, the port register skew, the outline goals, sign-off of both levels, and release 1.1: one clean
`make signoff` with SIGNOFF PASS on both levels and every project step passing, the release bars of
`signoff run --release` on both levels, and the hand-off views of that build, loaded once. Release 1.2:
the threshold ECO from one clean `make signoff-eco`, with SIGNOFF PASS on the ECO engine and on the top that
holds it, every project check passing on the ECO layouts, and their hand-off views, loaded once.

The 128-number guards of the locator queue and the dispatcher are proved unreachable on the formal harness
(`runs/formal_guards.rst`). `make formal` checks the induction step of the 1,989 assertions of the invariant
set one assertion at a time (`tests/formal/split.sh`, Yices), and every one passes, with the base case. The
proof covers one reset from power-up in functional mode, with each engine reduced to its staging register
and every data and configuration behaviour left free. It rests on Yices alone: of 13 checks run again in
Z3, 10 passed and 3 timed out at 600 s.

Open:
- Release 1.3: the release run from a fresh clone of the record's commit, `signoff run --release` on both
  levels, its hand-off views, and the documents from that build (the tables here, the plan's power table,
  the integration notes, the exit criteria and the review table).
- The top's worst slew in the release 1.3 candidate is 0.307 ns, 4% under the limit, at a data input of the
  intake's coefficient register. The top's ECO stage only reports it.
- The ECO's detailed router changed the wiring of 73 nets beyond the 146 that the patch touches, clock
  nets among them, which raised the latest engine register's clock arrival by 2.1 ps. Holding those wires
  was not tried.
- Later resets and test mode are outside the guards' proof, and `tests/formal/pdr.sh`, which runs ABC's
  pdr on the harness, still fails on its two undecided tasks; it was not run on the present invariant set.

## Rebuilding a release

Each release is rebuilt from its own commit. For release 1.1, clone the repository at 3b108b1, leave
`build/` empty and run `make signoff`. For release 1.2, clone it at 31fa25e and run `make signoff-eco`, which
rebuilds release 1.1's layouts and then makes the ECO. The main branch has the threshold rule in its sources
and no longer holds the ECO's patch, stages or configurations, so its `make signoff` builds neither release.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off.
It also needs OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog 13 or later, KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of every landing: the model tests; the four-state reset simulation; `signoff --only lock,design,bench,mutants,coverage` on the top and on the engine; the engine through global placement with its chains, `signoff --early` and the macro and grid checks on that database; the engine legalized with its floorplan, scan and layer checks; the top synthesized against a trial abstract of that engine, with `signoff --early` on its netlist. It ends with a line `N passed, N failed`. |
| `make signoff` | both levels from a clean checkout to GDS and views (each through the ECO stage), `signoff` on the engine beside the top's flow and then on the top, the project's own checks (four-state simulation, target checks, scan shift simulation, flat timing, clock tree, shift IR map, IR map pictures), the layout pictures and the hand-off views with their check. `SIGNOFF_RECORD=1` records both sign-off runs in `runs/signoff.csv`. It takes about four hours and is run outside CI |
| `make engine-views`, `make top-final` | each level to GDS (the engine also to its views); a stage reruns only when its inputs' content changes |
| `make engine-targets`, `make top-targets`, `make targets` | utilization, channel, SLVT share, chains and routing layers of the final layouts |
| `make scan-sim`, `make flat-timing`, `make clock-tree` | the scan shift simulation, flat timing and the insertion delay and skew check |
| `make shift-ir`, `make ir-maps` | the shift-mode IR map of each level, and the captioned pictures and table of every map (give `ENGINE_RUN` and `TOP_RUN`) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels and a check that loads each once and holds each manifest to the named runs and to the final results (give `ENGINE_RUN` and `TOP_RUN`) |
| `make scan-slew` | the worst slew on the top's own scan chains, from its final layout and sign-off parasitics |
| `make test` | every bench run outside sign-off, and the bench at P = 6 to 10 |
| `tests/formal/pdr.sh` | property-directed reachability on the guards' harness, three tasks of up to 3 hours each; it fails while its tasks are undecided, and is not the proof |
| `make formal` | the formal checks of the sequence guards: bounded, cover and mutant tasks with SymbiYosys, then the proof by `tests/formal/split.sh` (about 26 minutes on six CPUs) |

`build/` holds every result and is not committed.
