# Pachino-CSE

Pachino-CSE is the BCH Chien search and correction block of an enterprise SSD controller. It takes the
error locators of BCH-coded 1 KB sectors (t = 40 over GF(2^14)) and the sectors' raw data, finds the error
positions by Chien search, flips those bits in a buffered copy and streams the corrected sector out with
its tag, error count and flags. Four hardened engines (`pcse_engine`, instances `u_engine0` to
`u_engine3`) sit under a top (`pcse_top`) that holds the intake, the locator queue in three SRAMs, the
dispatcher and the egress arbiter. The target is ASAP7 at 1.1 GHz (909 ps) with staggered scan shift, built
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed top](runs/img/pcse_top_final.png)

The picture is the routed top of pass 10, drawn on M6 and M7: the four engines, the queue SRAMs in the
spine, the signal runs through the channel and the spine's logic lane, and the clock trunks along the south
margin. The routed engine is in `runs/img/pcse_engine_final.png`.

## Status

**Both levels are signed off.** `pcse_engine` and `pcse_top` each give SIGNOFF PASS in `func`, `shift` and
`capture` at both corners. The figures come from one build of `SIGNOFF_RECORD=1 make signoff` at commit
e082fed (run name rebuild_e082fed, engine_pass9 and top_pass10 in `runs/runs.csv`), in which the engine's
stages and the top's stages up to the tree had been built at commit f1dc09f, whose flow they equal, and
the top ran again from its global route:

- `pcse_engine`: SIGNOFF PASS (28 checks passed, and its figures recorded) on engine pass 9's layout.
- `pcse_top`: every check passed in that build, and the run failed only because its pending row for the
  two slew pins of pass 9 had nothing left under it. With the row removed (commit ba19970), `signoff run
  signoff/pcse_top.toml -j 8 --record` on the same build gave SIGNOFF PASS (30 checks passed) and wrote the
  top's rows of `runs/signoff.csv`.
- The project's own checks all pass on that build: flat timing, the clock tree in every mode at both
  corners, the shift IR map, targets, the scan shift simulation, the four-state simulation, and the
  hand-off views with their check.

The fix of pass 10: the top's scan inputs run from the southwest corner to chain heads in the spine, and
two of them were buffered across `u_engine2`, which the global route went round by up to 245 um of M2
and M3. A step after the global route's repair now puts repeaters every 100 um along such a net's route,
on free sites off the engines (`flow/top/route_slew.tcl`, `runs/top_pass.rst`, pass 10). Release 1.0
(commit 90d6ec5, `runs/release_1.0.rst`) is the last release; it read top setup -52.8 ps, 50 slew pins and
one M6 short.

A rebuild of commit e082fed from a fresh clone (`make signoff` in an empty build folder, 8 threads,
rebuild_e082fed in that clone) made the same layouts: `strmcmp` finds no difference between either
level's GDS and the build above, whose databases, DEF and netlists equal it byte for byte. Every step of
that rebuild passed but the top's sign-off, which failed only on the same stale pending row. A sign-off
run of commit 29b1680 on the clean rebuild's results gave `SIGNOFF PASS pcse_top: 30 passed`.

`make ci` from a fresh clone of commit 29b1680, with an empty `HOME`, gave 12 passed, 0 failed in 15.4
minutes (`.ci/run`). `make formal` is not part of CI.

Every figure below is from the build of commit e082fed (its `make signoff` run), unless its row names
another run.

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

## What is closed and what is open

Closed: the specification, the interface specification, the integration notes and the design review table
(all in `doc/`), the reference model and its tests, every RTL unit at full size, the bench on the RTL and on
the synthesized and final netlists of both levels, coverage and mutants at both levels, the four-state
reset simulation, the constraints of both levels in all three modes, the scan chains and the scan shift
simulation, the supply grids in one piece with both levels' functional and shift drop within their shares,
the clock tree's insertion delay and skew across the hierarchy in every mode at both corners, setup, hold
and slew at both levels and setup and hold in flat timing in every mode at both corners, the top's routing
and DRC, the port register skew, the outline goals, the hand-off views of both final layouts, the
captioned IR maps, sign-off of both levels, release 1.0 from a clean checkout, and a clean rebuild of
commit e082fed that made the signed-off layouts again.

Open:
- The 128-number guards of the locator queue and the dispatcher: no bench run reaches them, and `make
  formal` (SymbiYosys) passes its mutants, its covers and a bounded check to step 29, but its induction
  step was still undecided at its 25-minute limit (and after 2 hours with Yices and with Z3 in a longer
  run), so it fails (`runs/formal_guards.rst`).
- The top's detailed route took 90 minutes at 8 threads in pass 10 and stayed between 59 and 135
  violations for about a dozen iterations. In pass 9 nearly all such violations lay between the west
  edge's pin nets and the VSS via stacks of the M5 strap at x = 0.3 um. Moving that strap is a floorplan
  change that has not been tried.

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
| `make handoff`, `make handoff-check` | the hand-off views of both levels and a check that loads each once (give `ENGINE_RUN` and `TOP_RUN`) |
| `make test` | every bench run outside sign-off, and the bench at P = 6 to 10 |
| `make formal` | the formal checks of the sequence guards with SymbiYosys (about 25 minutes; fails while the induction is undecided) |

`build/` holds every result and is not committed.
