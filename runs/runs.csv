run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,notes
engine_run1,pcse_engine,place,35.7,0.0,,,,5420,34007,42.1,SLVT free in synthesis gave 40.8% SLVT and a core too large for the utilization band
engine_run2,pcse_engine,place,32.1,0.0,,0,,5425,33994,43.4,SLVT barred in synthesis (0.0% SLVT) and core 162.00 x 117.18 um
engine_run3,pcse_engine,place,44.6,0.0,,0,,5420,33962,43.4,scan_en given five periods in the flow SDC and the floorplan check and early sign-off pass
engine_run4,pcse_engine,place,15.0,0.0,,,,4876,30663,43.4,P = 6 from the sizing runs; data-in enables worst after the 450 ps input budget
top_run1,pcse_top,place,-536.6,-314306.2,-750.5,0,,,,,trial engine view of the unplaced engine with 958 ps of clock latency; overflow from a global route probe
top_run2,pcse_top,gpl,,,,,,,,,global placement diverged (GPL-0305) with the core 0.54 um inside the die and the pin buffers outside it
top_run3,pcse_top,place,-13.1,-122.4,30.0,,,2708,,84.5,core equal to the die and a soft channel blockage; 380 logic cells in the channel
top_run4,pcse_top,place,-37.1,-416.5,30.7,,,2743,,84.6,hard blockage for global placement and leftover logic moved to the spine; 125 logic cells back in the channel
top_run5,pcse_top,place,-234.2,-5760.5,31.0,,,2772,,84.6,exclusive channel fence for repeaters; plain channel but the intake port slices sit 170 um from the intake
top_run6,pcse_top,place,-403.2,-4749.4,33.1,,,2843,,84.6,fence made after detailed placement and 295 logic cells moved with no repair; plain channel
top_run7,pcse_top,place,-16.1,-379.4,33.8,,,2707,16071,84.2,run 4 settings on the trial view of the 158.22 x 115.56 um engine; 213 logic cells in the channel
engine_run5,pcse_engine,place,45.5,0.0,,,,4827,30131,43.5,after the register slice change; the data-in enables are still the worst endpoints
top_run8,pcse_top,place,27.4,0.0,31.0,,,2660,,84.2,register slice fix on the trial view of engine_run4; 210 logic cells still in the channel
top_run11,pcse_top,place,16.8,0.0,30.3,,,2667,23030,84.1,run 8 settings on the trial view of engine_run5; cells count taps; 162 logic cells in the channel
engine_pass1,pcse_engine,signoff,9.3,0.0,9.3,0,0,5206,34780,46.2,first whole sign-off; misses: drop 0.84% against 0.4%; SRAM clock slew 0.42 ns; five scan ports unbuffered; two unread inputs unlisted
engine_pass2,pcse_engine,signoff,11.1,0.0,10.5,0,0,5205,34793,46.2,straps 2.7 um apart and SRAM clock gates beside their pins; misses: drop 0.42% and SRAM clock slew 0.38 ns
top_pass2,pcse_top,grt,,,,7,,,,,against the pass 2 engine views; clock trunks and fence in; global route left 7 overflows at the spine's west edge where the moved port logic stood 1.35 um apart
engine_pass3,pcse_engine,signoff,0.7,0.0,8.3,0,0,5292,35831,46.7,M5 0.216 um and M6 0.416 um straps and x4 SRAM clock gates; misses: drop 1.22% at one x24 clock buffer; 13 data pins over slew; port skew 65 ps; views used by the top
top_pass3,pcse_top,cts,-101.2,,15.0,,,,,,against engine pass 3 views; four x24 trunk buffers; engines' registers 722 ps and top's 768 ps before balance; clock tree script without parasitics: insertion 593 ps and skew 147 ps; global route did not converge
top_pass4,pcse_top,grt,,,,,,,,,pass 3 routed past the overflow with -allow_congestion; not finished in this session
engine_pass4,pcse_engine,signoff,20.1,0.0,9.5,0,0,5255,35391,46.5,first strap widths; rows a full row clear of the SRAM grid halo; SLVT clock buffers; slew and load margins of 15%; misses: drop 0.454% at one x24 clock buffer; port register skew 49.3 ps; views used by the top from pass 6
top_pass5,pcse_top,route,,,,0,1731,,,,pass 3 tree with port buffers beside their signal pins; global route 0 overflow in 2 min; detailed route stopped after nine iterations at 1731 violations on the clock tree's double-width nets
top_pass6,pcse_top,signoff,-80.4,-434.8,-146.4,0,0,3163,21505,84.9,engine pass 4 views; trunk rule on the trunks only and default width in detailed route; spine straps on M5 and M6; misses: VSS cut off in the south edge row; setup on data-in port registers; 244 pins over slew; insertion 686 ps and skew 116 ps; top bench on the synthesized netlist stops on an engine assertion
engine_pass5,pcse_engine,signoff,7.9,0.0,10.4,0,0,5185,34471,46.1,strap pairs at the SRAM columns' row ends; x4 SLVT array clock gate; port registers checked against their mean; views from mended clock gate arcs; miss: drop 0.443% at an x24 clock buffer at the start of the lane rows; views used by top_pass7
engine_pass6,pcse_engine,signoff,,,,0,,,,,trial: second M5 set every 24.3 um at the lane and port band row starts; drop 0.43% at an x24 clock buffer in the array; 80 pins over slew at the fast corner
engine_pass7,pcse_engine,signoff,11.3,0.0,6.7,0,0,,34276,45.8,trial: pass 6 grid and clock buffers up to x16; drop 0.263% and 0.213%; latency 221 ps; port skew 37.3 ps; 6 pins over slew at the fast corner by 0.7 ps
top_pass7,pcse_top,signoff,-38.9,-316.3,-18.9,0,0,3168,,,engine pass 5 views; core a row inside the die at the south and north edges; trunk delay buffers removed; stranded channel repeaters back in the spine; 15% slew margin; density 0.55; misses: setup on 23 data-in port registers; 119 pins over slew; shift hold on three engine scan inputs; skew 114.8 ps
engine_pass8,pcse_engine,signoff,-0.12,,2.3,0,0,5151,34469,45.9,trial: pass 7 with a 25% slew margin; slew and drop met (0.258%); port skew 42.5 ps; miss: setup -0.12 ps on din_valid to u_sbuf/entry_data[113]
engine_eco,pcse_engine,signoff,,,,0,0,,,,trial: the ECO stage on the release engine (one slew buffer and 74 hold buffers; every signal net routed again); every check passes but record (power against the figure of record before the release)
top_pass8,pcse_top,signoff,-31.7,-65.0,9.2,0,0,3154,,,trial on engine pass 7 views: clock pin buffers; input pin buffers sized; 30% slew margin; 25 ps more hold on the group 1 to 3 scan inputs in the flow; misses: setup -5.6 ps on two data-in registers and -31.7 ps on three data-out ports; 17 pins over slew
engine_release,pcse_engine,signoff,30.7,0.0,6.0,0,0,5154,34514,45.9,release 1.0 (90d6ec5) from a fresh clone; 10 ps setup margin; miss: one pin of slew at 0.3378 ns; drop 0.258%
top_release,pcse_top,signoff,-52.8,-128.3,7.1,0,0,3131,21211,,release 1.0 (90d6ec5) on the release engine's views; misses: setup -29.7 ps on two data-in registers and -52.8 ps on two data-out ports; 50 pins over slew; one M6 short at u_engine0; skew 62.3 ps; hold met
engine_pass9,pcse_engine,signoff,17.2,0.0,11.2,0,0,5159,34589,45.9,build at f1dc09f: release 1.0's routed engine and the ECO stage (one slew buffer and 74 hold buffers; every signal net routed again); views state the 320 ps input slew limit; every check passes (electrical failed only on its stale pending row)
engine_r25,pcse_engine,grt,20.4,0.0,15.0,0,,,,,trial: pass 9 placed at a target density of 0.50 against 0.60; tree mean arrival +1.9 ps and spread +3.0 ps; global route wire +8.3%; placement kept at 0.60
top_t9,pcse_top,grt,57.6,0.0,,0,,,,,trial on release engine views with the input slew limit: repeaters kept inside the fence; 100 um wire limit; 60 ps setup margin; before the fence fix -18.1 ps after the tree
top_pass9,pcse_top,signoff,39.9,0.0,11.1,0,0,3187,21904,,build at f1dc09f on engine pass 9 views: repeaters kept inside the fence; 100 um wire limit; 60 ps setup margin; M8 and M9 pairs every 7.2 um; open: 2 pins over slew (worst wire6391/A 0.415 ns); SIGNOFF OPEN in its recorded run; flat timing; clock tree and shift IR pass
top_pass10,pcse_top,signoff,47.3,0.0,11.3,0,0,3188,21907,,build at e082fed from pass 9's tree: repeaters every 100 um along the global route for loads within 10% of the slew limit (3 added); no pin over slew (worst 0.277 ns); SIGNOFF PASS in its recorded run after the stale pending row went; flat timing; clock tree and shift IR pass
clean_e082fed,pcse_top,signoff,47.3,0.0,11.3,0,0,3188,21907,,rebuild of e082fed from a fresh clone at 8 threads: both levels' GDS equal the rebuild_e082fed build (strmcmp); every make signoff step passed but the top's sign-off on the stale pending row; SIGNOFF PASS in a sign-off run of 29b1680 on its results
eco_threshold_trial,pcse_engine,signoff,16.8,0.0,11.2,0,0,5163,34627,45.9,threshold ECO on the e082fed engine (equal to release 1.1's) at 4 threads: 68 cells added and 30 removed as the cone's difference gave; 0 moved; 219 nets rerouted (146 touched by the patch); SIGNOFF PASS pcse_engine_threshold (30 passed)
eco_threshold_trial,pcse_top,signoff,47.3,0.0,11.3,0,0,3188,21907,,the e082fed top streamed with the ECO engine's views and GDS; netlist placement and wires unchanged ([frozen] 25 items); SIGNOFF PASS pcse_top_threshold (31 passed)
rebuild_3b108b1,pcse_engine,signoff,17.2,0.0,11.2,0,0,5159,34589,45.9,release 1.1 (3b108b1) from a fresh clone at 8 threads without SIGNOFF_RECORD: SIGNOFF PASS (29 passed; record against e082fed passed); database DEF and netlist byte-equal to e082fed's
rebuild_3b108b1,pcse_top,signoff,47.3,0.0,11.3,0,0,3188,21907,,release 1.1 (3b108b1) in the same run: SIGNOFF PASS (31 passed; record against e082fed passed); every project step passed; GDS equal to e082fed's (strmcmp); 3 h 53 min for the whole run
eco_threshold_31fa25e,pcse_engine,signoff,16.8,0.0,11.2,0,0,5163,34627,45.9,release 1.2 (31fa25e) by make signoff-eco from a fresh clone at 8 threads without SIGNOFF_RECORD: frozen engine DEF netlist and GDS equal to release 1.1's; ECO 68 added 30 removed 0 moved 219 nets rerouted; DEF and netlist byte-equal to the trial's; SIGNOFF PASS pcse_engine_threshold (31 passed; record against the trial passed)
eco_threshold_31fa25e,pcse_top,signoff,47.3,0.0,11.3,0,0,3188,21907,,release 1.2 (31fa25e) in the same run: frozen top database DEF and netlist byte-equal to release 1.1's; SIGNOFF PASS pcse_top_threshold (32 passed; record against the trial passed); every project step passed; 4 h 7 min for the whole run
spares_trial,pcse_engine,place,43.4,0.0,,,,4870,30467,43.7,320 spare cells in 20 clusters fixed before detailed placement; the same global placement without spares read +42.1 ps; RTL carries the threshold rule of the merge
spares_trial,pcse_top,place,61.4,0.0,31.5,,,2917,24452,84.6,176 spare cells in 11 clusters on the release 1.1 engine views; cells count taps; no logic cell in the channel
spares_trial,pcse_engine,signoff,54.4,0.0,9.1,0,0,5180,34619,46.0,SIGNOFF FAIL (25 passed; coverage and mutants on the bench's old threshold rule; clocks one pin at 65.9 ps over 60 ps at TT; record against release 1.1); no check failed on a spare
spares_trial,pcse_top,grt,,,,0,,,,,global route with 176 spares on the release 1.1 engine views after the clock balance fix; the first tree stage had stopped at RSZ-0060 with the spare flops' missing arrival in the top's mean
top_route_scan,pcse_top,final,62.1,0.0,9.0,0,0,3175,21797,,release 1.1 engine views at 6 threads: M5 pair of each side margin at its inner side and south pins 0.12 um off every M5 strap; top chains in spine strips from their corner ports; detailed route 0 violations at iteration 26 with none at the die edges (release 1.1: 59 to 175 for a dozen iterations); top chains worst slew 210 ps routed (277 ps); routing DRC LVS slack clocks electrical passed in a partial sign-off; top worst slew 0.292 ns on an intake net; IR with engine current not run
respin_engine_2,pcse_engine,signoff,12.9,0.0,10.9,0,0,5180,34612,46.03,SIGNOFF FAIL (29 passed; clocks: port skew of u_sbuf/write_pointer 59.0 ps with its far-register buffer on the leaf net)
respin_engine_3,pcse_engine,signoff,45.1,0.0,9.8,0,0,5184,34662,46.05,b66968c: SIGNOFF FAIL (29 passed; record: setup +45.1 ps against release 1.1's +17.2 ps); clock slew 31.3 ps and port skew 26.0 ps with the far-register buffers on the leaf's input net
respin_top_1,pcse_top,grt,-123.2,-360.0,14.5,0,,,,,b66968c on respin_engine_3's views with spares and the new grid and chain order: din_valid to u_intake.u_din_slice.spare_valid through a repeater chain that runs to the west edge and back (-83.4 ps after the tree)
respin_top_2,pcse_top,grt,60.0,0.0,15.0,0,,,,,channel.tcl follows repeater chains to their ends: 189 repeaters back to the spine (177 in respin_top_1) and din_valid's chain with them; +61.2 ps and +15.0 ps after the tree
rebuild_bb54170,pcse_engine,signoff,45.1,0.0,9.8,0,0,5184,34662,46.05,SIGNOFF_RECORD=1 make signoff in the working build at 8 threads (engine of respin_engine_3): SIGNOFF PASS (29 passed; record written); engine targets with 320 spares passed
rebuild_bb54170,pcse_top,signoff,49.3,0.0,8.2,0,0,3231,22448,,same run on respin_top_2's placement: detailed route 9720 to 0 violations in 10 iterations; SIGNOFF PASS (30 passed; record written); worst slew 0.266 ns; top chains worst slew 246.2 ps (make scan-slew; release 1.1 277.2 ps); four-state targets scan-sim flat timing (+38.2/+8.2 ps) clock tree passed; shift IR failed at 2.100% VSS group 0 at clkbuf_leaf_1_top_clk (177.3 177.4) where lane rails end 4.85 um past the last M5 pair; handoff refused the run name after HEAD moved
rebuild_a0929dd,pcse_engine,signoff,45.1,0.0,9.8,0,0,5184,34662,46.05,SIGNOFF_RECORD=1 make signoff in the working build at 8 threads: the engine of rebuild_bb54170 unchanged; SIGNOFF PASS (29 passed; record written); every project step passed
rebuild_a0929dd,pcse_top,signoff,44.8,0.0,9.8,0,0,3230,22439,,top rebuilt from its floorplan with one more M5 pair 1.4 um short of the lane's row ends: no global route overflow; detailed route 9779 to 0 in 7 iterations; SIGNOFF PASS (30 passed; record written); shift IR group 0 VSS 1.471% (2.100% in rebuild_bb54170) and worst 1.757% (group 0 VDD); worst slew 0.307 ns; top chains worst slew 222.2 ps; flat timing +34.6/+9.8 ps; every project step passed
rebuild_9f6a699,pcse_engine,signoff,45.1,0.0,9.8,0,0,5184,34662,46.05,release 1.3: make signoff from a fresh clone of 9f6a699 at 8 threads without SIGNOFF_RECORD: SIGNOFF PASS (30 passed; record 16 of 16 against rebuild_a0929dd); DEF netlist LEF and Liberty byte-equal to rebuild_a0929dd; every project step passed
rebuild_9f6a699,pcse_top,signoff,44.8,0.0,9.8,0,0,3230,22439,,release 1.3: same run; detailed route 9779 to 0 in 7 iterations; SIGNOFF PASS (31 passed; record 18 of 18 against rebuild_a0929dd); ODB DEF and netlist byte-equal to rebuild_a0929dd; flat timing +34.6/+9.8 ps; clock tree 513.6/61.7 ps; shift IR worst 1.757% (group 0 VDD); top chains worst slew 222.2 ps; hand-off manifests clean; every project step passed in 2 h 51 min
relocate_trial,pcse_engine_relocate,signoff,46.6,0.0,9.8,0,0,5184,34662,46.05,release 1.4 trial in the working build: metal-only stage on release 1.3's engine at 4 threads; 2 spares rewired; 5 nets routed in a held session from 20 violations to 0 in 2 passes; SIGNOFF PASS (30 passed; record written); nets_rerouted 5; no cell added removed resized or moved
relocate_trial,pcse_top_relocate,signoff,44.8,0.0,9.8,0,0,3230,22439,,release 1.4 trial: release 1.3's top streamed with the changed engine and corrected views; SIGNOFF PASS (31 passed; record written) on the second run after the first failed levels and frozen (start equal to the final layout); nets_rerouted 0
relocate_20077aa,pcse_engine_relocate,signoff,46.6,0.0,9.8,0,0,5184,34662,46.05,release 1.4: make signoff-relocate from a fresh clone of 20077aa at 8 threads without SIGNOFF_RECORD: release 1.3 rebuilt byte-equal; SIGNOFF PASS (31 passed; record 16 of 16); DEF netlist and views byte-equal to the trial; 5 nets rerouted; layers M1-M6 V1-V5 changed and no base layer; --release passed
relocate_20077aa,pcse_top_relocate,signoff,44.8,0.0,9.8,0,0,3230,22439,,release 1.4: same run; SIGNOFF PASS (32 passed; record 18 of 18); frozen 25 of 25 and nets_rerouted 0; flat timing +34.5/+9.8 ps; clock tree 513.6/61.7 ps; shift IR worst 1.757%; hand-off manifests clean; every step passed in 3 h 43 min; --release passed
full_rate_pass1,pcse_engine,place,39.0,0.0,,,,5416,33787,43.7,release 2.0 sources at P = 8 with NP = 11 at 8 threads: core 161.46 x 116.64 um from the synthesized netlist; worst endpoints the sector buffer's state behind din_valid; no RTL change for timing
full_rate_pass1,pcse_engine,grt,15.4,0.0,15.0,0,,,,,no overflow (M2 30.4% and M3 27.4% of tracks); 447 hold buffers; detailed route to 0 violations
full_rate_pass1,pcse_engine,signoff,9.5,0.0,11.7,0,0,5761,38399,46.0,SIGNOFF OPEN (27 passed; ir 0.448% on VDD at a clock buffer beside the east SRAM column from M5 offsets tuned to release 1.3; record of release 1.3); views on the named reference register
full_rate_p8b,pcse_engine,signoff,,,,0,,,,,second engine with the M5 offsets counted from the SRAM columns at 4 threads: signoff --only ir 0.249% on VDD and 0.218% on VSS
full_rate_pass1,pcse_top,grt,60.7,0.0,12.6,0,,,,,on the first pass engine's views: die 390.744 x 258.12 um from the engines; route_repair after the last incremental route took the worst slew from 308.1 to 237.9 ps with 6 cells added
full_rate_pass1,pcse_top,signoff,48.2,0.0,9.2,0,78,3240,,,SIGNOFF FAIL (25 passed; routing drc lvs on 78 route violations at the spine's clock multiplexers after a route stopped at 5 iterations; rebuilt on stale bumps since renewed; record; levels open); flat +40.8/+9.2 ps; tree 532.8/72.3 ps; shift IR 1.657%; functional IR 1.106%/1.374% on the new bumps; worst slew 302.8 ps
full_rate_pass2,pcse_engine,grt,11.2,0.0,,0,,,,,second pass after the release 2.0 repairs at 8 threads: core 161.46 x 117.18 um from the synthesized netlist; no overflow; 217 hold buffers
full_rate_pass2,pcse_engine,signoff,14.8,0.0,9.8,0,0,5751,34083,45.73,SIGNOFF OPEN (28 passed; record of release 1.3) on the second run after structure (stale loc_last allowance) and ir (stale pending row) failed the first; capture +703.2 ps from scan_en; ir 0.224%/0.216%; port skew 33.5 ps; views on g_column[1].u_column/group_sum_q[26] written with engine-views-write
full_rate_pass2,pcse_top,grt,29.5,0.0,,0,,,,,on the second pass engine's views: die 390.744 x 259.20 um; multiplexers clear of the M5 strap pairs; no overflow after 15 extra iterations; route_repair left the worst slew at 252.3 ps
full_rate_pass2,pcse_top,signoff,19.2,0.0,8.2,0,0,3271,15513,,SIGNOFF OPEN (29 passed; levels and record) on the second run after exceptions (a multicycle reason above its group) and rebuilt (first pass bumps) failed the first; detailed route 11602 to 0 in 7 iterations; capture +1022.7 ps from scan_en; ir 1.303%/1.390%; shift IR 1.600%; worst slew 312.5 ps; flat func +19.1 ps and shift +431.7 ps at the slow corner while capture did not finish
rebuild_0545381,pcse_engine,grt,15.2,0.0,,0,,,,,rebuild of both levels from synthesis at 0545381 in an empty build folder at 8 threads: no overflow; 249 hold buffers at global route
rebuild_0545381,pcse_engine,signoff,20.0,0.0,10.2,0,0,5745,34083,,SIGNOFF OPEN (28 passed; record of release 1.3); sdc 29 of 29 and clocks 15 of 15 with the register picked in each session (views within 0.002 ps of the mean); capture +715.4 ps from scan_en; ir 0.222%/0.218%; port skew 30.8 ps
rebuild_0545381,pcse_top,grt,,0.0,,0,,,,,on the rebuild's engine views: no overflow; 246 hold buffers; route_repair left the worst slew at 248.1 ps
rebuild_0545381,pcse_top,signoff,39.9,0.0,7.3,0,1,3257,15513,,SIGNOFF FAIL (28 passed; failed: routing; levels and record open); detailed route left one M6 short between u_engine2 and net6824 (to its scan_in[3]) after 64 iterations; capture +1099.8 ps from scan_en; ir 1.216%/1.318%; worst slew 302.5 ps
