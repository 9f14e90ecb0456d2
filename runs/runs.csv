run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
S1,a3c117c,synth,,,,,,,"INTEGRATOR_WIDTH 24/28/32: 60256/62077/64313 logic cells (ORFS, ABC_AREA 1, generic abc on)"
P1,3f7a1f8,place,-6.680,-6769.9,-0.723,,,,"first placement, no setup repair; MAC accumulator a ripple chain"
P2,fc49244,place,-0.831,-2.899,-0.721,,,1843852,"SYNTH_ARGS -noabc, setup repair; worst on spi_miso and scan_out"
P2a,fc49244,place,-4.072,-1171.6,-0.721,,,1811498,"as P2 with ABC_AREA 0; MAC accumulator and interpolator miss"
P3,fc49244,place,-0.196,-6.781,-0.721,,,1843485,"port budgets of spi_miso and scan_out 0 ns; 57146 logic cells; core 1849 um, die 2559 um"
C1,3f7a1f8,global_place,,,,,,,"each floorplan and constraint check fails once on a damaged copy"
P4,f275eee,place,-0.209,-0.243,-0.729,,,1836141,"TDM slot write fix; 57038 logic cells; core 1846 um, die 2556 um; fast-corner hold -0.302"
P5,029daac,place,-0.209,-0.243,-0.729,,,1836141,"lockup nets renamed; timing equal to P4; scan shift and reset checks pass (S2)"
T1,8011449,cts,+0.030,0.000,+0.050,,,1952573,"first tree of the P5 netlist; shift hold -0.679 (mux test inputs hung early); CORE_CLK skew 0.765"
T2,464d7c0,cts,+0.016,0.000,+0.043,,,1947915,"muxes measured off-load and hung twice, lockups on gated clocks moved to the free tree; shift hold -0.018; CORE_CLK skew 0.537"
G1,8011449,place,,,,,,,"signoff gatesim on synth.v and the placed netlist standing in for the final one: 18 of 18 items pass (2554 s)"
L1,8011449,place,,,,,,,"signoff equiv, rtl, crossings, structure on the placed netlist: all pass but structure (lockup latches not yet listed under allow)"
R1,8c4974a,final,-0.014,-0.030,+0.045,0,0,1971627,"routed to GDS; flow extraction; own checks all pass (clock skew 0.497, Gray spread 0.482)"
SO1,8c4974a,final,-0.145,-4.721,+0.170,0,,1971627,"whole signoff run, both modes: FAIL on slack, electrical, clocks, sdc, lvs, parasitics, routing (and drc markers); gatesim, equiv, rtl, crossings, ir, power, bench, coverage, mutants pass"
E2,8c4974a,eco,+0.053,,,,,,"trial ECO round with sign-off parasitics (resizer estimate); incremental route stopped on the two open trunk nets, no database"
D1,807e94b,gds,,,,,,,"signoff drc on the SO1 database with the first version of the dense metal fill: every density rule passes (Metal2 39.6% global); MxFil.b about 500 and filler off the 5 nm grid, both fixed in the next version"
R2,0e6f0ac,final,-0.624,-109.7,+0.039,0,0,1980616,"floorplan to GDS with sign-off's parasitic scaling, pin-edge port budgets, lockups beside their registers, trunk nets routed afresh in the ECO, dense metal fill; flow report of the final database; own checks all pass (CORE_CLK skew 0.507, Gray spread 0.485)"
SO2,1a4ddb2,final,-0.376,-29.08,+0.058,0,,1980616,"signoff timing, routing, LVS and antenna groups on R2: sdc, parasitics, antenna, LVS and routing opens pass; slack, clocks (160 ps), electrical fail; DRC not run"
R3,cb84645,final,+0.052,0.000,+0.057,0,0,1982721,"placement to GDS with a buffer ahead of each DSD delay chain, leaf buffers for 41 registers on branch nets, buffers beside SRAM pins near their limits, ECO estimates loaded before the extraction and a second func round; flow report of the final database; own checks all pass (CORE_CLK skew 0.363, Gray spread 0.488)"
SO3,cb84645,final,+0.087,0.000,+0.087,0,,1982721,"signoff timing group on R3, and DRC (0), antenna, LVS (clean) and routing (top_layer tool fault only) in a layout run: slack, clocks, sdc, parasitics, constrained, exceptions, corners pass (slack and clocks fail only on their stale pending rows, now removed); electrical open on 29 internal slew pins and 20 bond-pad pins"
E3,6a3fe23,eco_trial,+0.087,0.000,+0.087,,0,,"trial func ECO round by hand on R3's ECO database with the internal miss count; signoff timing group (parasitics, slack, clocks, electrical) through a scratch configuration: slack and clocks pass, internal slew misses 29 -> 15 pins on three nets (two drive-1 fanout buffers not resized, up to 1.565 ns)"
SO4,88caa06,final,+0.087,0.000,+0.087,,0,1982721,"whole signoff run, both modes, on R3's final database and GDS copied aside (scratch configuration naming the copies, -j 6): 27 checks pass; routing (top_layer tool fault), electrical (29 internal slew pins, 20 bond-pad pins) and record (scratch name has no row) fail; LVS 25/25, DRC 0, IR 0.135%, power 90.7 mW, gatesim 18/18"
R4,88caa06,final,+0.004,0.000,+0.057,0,0,1982768,"ECO rounds rerun from R3's routed database with the internal miss count and a second design repair with scan_en and test_mode released; flow report of the final database; one internal net left over the slew limit (XNOR _215183_, 1.53 ns); own checks all pass (CORE_CLK skew 0.363, Gray spread 0.488)"
E4,9ccb640,eco_trial4,+0.087,0.000,+0.087,,0,,"trial func ECO round of the committed script on R4's final database with the new slew driver buffer; signoff parasitics, slack, clocks, electrical through a scratch configuration: slack and clocks pass, no internal slew miss left, only the 20 bond-pad pins"
SO5,88caa06,final,+0.087,0.000,+0.087,,0,1982768,"whole signoff run, both modes, on R4's final database and GDS with the committed configuration (-j 8 --record, 8613 s): SIGNOFF OPEN, 27 checks pass; electrical (2 internal slew pins on one net at 1.527 ns, 20 bond-pad pins) and routing (top_layer tool fault) fail on their pending rows; LVS 25/25, DRC 0, IR 0.135%, power 90.7 mW, gatesim 18/18, hold +0.087 (shift, fast)"
P6,6657662,place,+0.114,0.000,,,,1830066,"trial: timing-driven global placement on R4 power grid, 8 threads; 16 setup endpoints repaired (2644 in R4); product register D-net 90th percentile 255 -> 120 um, largest 394 -> 485 um; ideal clocks"
SO6,1d9d79d,final,,,,,,,"retry of the tool rows on R4 (signoff 1.6d, --only parasitics,electrical,routing -j 3): top_layer fails again on the 43 bond-pad port pins on TopMetal2; the narrowed electrical:slew/* row holds the 20 bond-pad pins and the two internal pins of R4 (SIGNOFF PARTIAL)"
R6,5ab319a,final,+0.185,0.000,+0.091,0,0,,"clean make signoff in a fresh clone, 8/12 threads: GDS in 2 h 32 min, views and own checks beside sign-off; own checks all pass (no internal slew miss, CORE_CLK skew 0.308, Gray spread 0.585 slow); setup and hold by flow/slack_profile.tcl on the platform Liberty, func slow +0.185, shift slow +9.617, func fast hold +0.093, shift fast hold +0.091; repeats the interrupted R5 exactly"
SO7,5ab319a,final,+0.185,0.000,+0.047,,0,1228200,"whole signoff run on R6 (-j 8, 11,438 s) beside the views and own checks: SIGNOFF FAIL, 26 pass; coverage ERROR (the coverage model of the bench does not assemble: duplicate lambda symbol in the bench's initial coroutine, after cases deskew and regroup); record fails on wire length (3.817e6 against 4.111e6, timing-driven placement) and excepted endpoints (328 against 326); electrical and routing fail only on their tool: pending rows; gatesim 22/22, LVS 25/25, DRC pass, power 90.4 mW, mutants pass"
R7,92a5f11,final,+0.185,0.000,+0.091,0,0,,"clean make gds in a fresh clone with empty build (8/12 threads): 72 min (4,328 s), then pulled to b7c6177 (bench and record only) and make signoff resumed with no stage rebuilt; repeats R6 exactly (pictures byte-identical, same worst paths); own checks all pass (CORE_CLK 2.741/0.308, Gray 0.585/1.121 slow, no internal slew miss, worst 1.335 ns); setup and hold by flow/slack_profile.tcl (func slow +0.185, shift slow +9.617, func fast hold +0.093, shift fast hold +0.091)"
RC7,b7c6177,final,,,,,,,"signoff --only routing,exceptions --record -j 4 on R7: renewed wire_length_um 3.81719e6 and excepted_endpoints 328 in runs/signoff.csv; excepted endpoints 316 on R7's place and cts databases and 328 on route (signoff --early): antenna diode inputs added by the route stage"
SO8,b7c6177,final,+0.185,0.000,+0.047,,0,1228151,"whole signoff run on R7 (-j 8, 8,257 s) beside views and own checks: SIGNOFF OPEN, 28 pass, electrical and routing only on their tool: rows; coverage 99.15%/98.01%, mutants 28/30 and 19/20, gatesim 22/22, LVS 25/25, DRC pass, record 19/19, power 90.432 mW, IR 0.111%; worst hold is tdm1_data in shift at the slow corner"
CI8,b7c6177,,,,,,,,".ci/run with empty HOME in a fresh clone: make ci 9 passed, 0 failed (84 min); coverage model of the bench compiles again"
CI9,75a5da9,,,,,,,,".ci/run with empty HOME in a fresh clone of the commit tagged v1.0: make ci 9 passed, 0 failed (about 87 min)"
FN1,8187eb8,,,,,,,,"signoff --only lock,design,bench,coverage,mutants -j 8 after the loop-bound change of the bench: 326 s (bench 84 s, coverage 92 s), against 4,458 s in CI9; same coverage, mutants and bench figures"
RT1,b7c6177,final,,,,,,,"signoff 1.6d --only electrical,routing -j 4 on R7's layout, the two tool: rows tried again: both fail as in SO8 (20 bond-pad pins at 5.418/3.513/2.46 ns, 43 port pins on TopMetal2); 636 s"
CI10,17a4ce9,,,,,,,,".ci/run with empty HOME in a fresh clone: make ci 9 passed, 0 failed in 531 s (8 min 56 s with the installs), function and flow lanes side by side beside other work; early sign-off 316 excepted endpoints as before"
M3,1d5f6d4,,,,,,,,"signoff --only lock,design,bench,coverage,mutants -j 4 with the leave-and-return sweep in bench run deskew: mutants 28/30 and 20/20 (105 caught), coverage 99.15%/98.01%"
FN2,1827ba0,,,,,,,,"signoff --only lock,design,bench,coverage,mutants,gatesim -j 12 on the merged bench (12 runs), gatesim on the synthesized and final netlists of R7: bench 20/20, gatesim 24/24, mutants 28/30 and 20/20 (survivors 6 and 14), 362 s"
R8,161249b,final,+0.185,0.000,+0.091,0,0,,"release 1.0.1: one make signoff in a fresh clone with empty build (8/12 threads, sign-off -j 8), 06:48 to 08:49 (7,289 s): 68 min to GDS, sign-off 54 min beside views and own checks; every stage database, final.def and both pictures byte-identical to R7; views equal R7's, GDS and SPEF without their write time; own checks all pass with reports identical to R7's"
SO9,161249b,final,+0.185,0.000,+0.047,,0,1228151,"whole signoff run inside R8 (-j 8, 3,222 s): SIGNOFF OPEN, 28 pass, electrical and routing only on their tool: rows; coverage 99.15%/98.01%, mutants 28/30 and 20/20, bench 20/20 (twelve runs), gatesim 24/24, record 19/19 (no figure moved, csv not renewed); 843 Pad.fR markers (recommended rule, not counted)"
CI11,161249b,,,,,,,,".ci/run with empty HOME in a fresh clone of the release figures commit on an idle machine: make ci 9 passed, 0 failed in 401 s (function lane 276 s, flow lane 400 s), 6 min 44 s with the installs; early sign-off 316 excepted endpoints; mutants 28/30 and 20/20"
B1,5f8ac81,,,,,,,,"make bitexact with rtl/ still at 161249b: 850 of 850 registers matched by name, clock and reset, 19,649 of 19,649 equivalence points proven, 71 s; make bitexact-plants: gated_tracker passes, 7 of 7 planted faults caught, 216 s with the eight runs side by side"
PM1,161249b,,,,,,,,"power measurement on R8 and SO9 (make power-groups, 198 s): 9107 flops by unit and clock, 277 register groups by load enable with workload duty from the flattened core (bench passed, lines equal to RTL), power groups equal report.json, clock group split 25.19 mW tree cell internal, 5.11 mW wire, 3.76 mW flop clock pins (typical corner only)"
GB1,8459b54,,,,,,,,"signoff --only bench -j 12 on the gated RTL: bench 20/20 (twelve runs) after the gates were opened in reset; before that, smoke and tracker failed on GROUP reading 0x0000 after reset, since a gated register whose reset net starts low sees no edge in simulation"
M4,9fbdef9,,,,,,,,"signoff --only lock,design,bench,coverage,mutants -j 5, first landing of the gated RTL (new draw): mutants 26/30 (bar 26) and 19/20 (one proved equivalent), survivors 6, 15, 27, 29 and 90, each now caught by a unit-bench check (runs/m4_survivors.rst); 390 s"
B2,c8efb85,,,,,,,,"make bitexact on the gated RTL: 884 of 884 registers matched, 19,500 of 19,500 points proven, 105 s; make bitexact-plants: gate_renamed passes, 8 of 8 faults fail (unproven points: step_enable_high 244, clear_missed 20, hold_removed 96, scan_tied_high 152, engine_enable_high 4186, word_enable_shifted 256; renamed_register and reset_value fail the register match), 433 s"
G1,9fbdef9,final,+0.703,0.000,+0.075,0,0,1229563,"first layout of the gated RTL, make signoff in a fresh clone, 10:35 to 12:33, exit 2: power_mw 67.663, clock_power_mw 29.523 (goals met); CORE_CLK skew 1.004 ns (limit 0.6), three tree buffers at fanout 16, DSD_CLK pin slew 202 ps, output write Gray spread 1.131 ns, starting utilization 51.46%; runs/g1_gated_layout.rst"
X4,a8627f3,cts,,,,,,,"CTS trials X1 to X6 on G1's placement, read at the tree stage with placement parasitics (estimates): CORE_CLK skew G1 0.920, X1 1.180, X3 0.954, X4 0.526, X5 0.802, X6 0.863 ns; X4 (every gate in the tree, -balance_levels) taken into the flow"
X7,5e5ca93,cts,,,,,,,"CTS trial on the first R9 placement (a8627f3): delay buffers in front of the 26 clock gates whose registers arrived over 0.1 ns early; CORE_CLK skew at the tree stage, placement parasitics (estimate), 0.575 ns without and 0.517 ns with; R9 restarted with it"
CI12,6172c27,,,,,,,,".ci/run with empty HOME in a fresh clone beside the release run: make ci 10 passed, 0 failed in 455 s (bitexact 109 s, function checks 345 s, flow 265 s), 7 min 39 s with the installs"
R9,5e5ca93,final,+0.674,0.000,+0.081,0,0,1229619,"release 1.1: one make signoff in a fresh clone with empty build (8/12 threads, sign-off -j 8), 13:41 to 15:36 (1 h 55 min), exit 2 on the record check only: every own check passes (CORE_CLK 2.941 ns insertion, 0.478 ns skew; Gray 0.875 ns worst spread; bit-exactness and plants pass; scan 3,036/3,041/3,030 intact); runs/r9_release_1_1.rst"
SO10,5e5ca93,final,+0.674,0.000,+0.081,,0,1229619,"whole signoff run inside R9 (-j 8): SIGNOFF FAIL, 27 pass, electrical and routing only on their tool: rows, record fails on the moved figures (power_mw 68.764 against 90.693 recorded); power_mw 68.764, clock_power_mw 30.736 (goals 81.3 and 31.0 met); mutants 26/30 and 19/20, coverage 99.0%/97.47%, gatesim 24/24"
SO11,5e5ca93,final,+0.674,0.000,+0.081,,,1229619,"signoff --only design,bench,size,placement,parasitics,corners,slack,power,constrained,exceptions,sdc,routing,record --record -j 3 on R9's build (988 s): runs/signoff.csv renewed with 17 figures of release 1.1"
PM2,5e5ca93,,,,,,,,"make power-groups on R9's build: clock group split 20.34 mW tree cells, 4.31 wires, 2.30 flop pins, 3.72 tree inputs (30.736 mW); CORE_CLK above the gates 24.49 mW, below 5.03 mW; 2,297 tree buffers and 391 dummy loads; flop power by unit, resampler 6.62, interpolator 4.42, trackers 2.56, scheduler 2.79, register file 0.88 mW"
CI13,16b3773,,,,,,,,".ci/run with empty HOME in a fresh clone of the release records commit, beside sign-off run SO12: make ci 10 passed, 0 failed in 630 s (bitexact 131 s, function checks 498 s, flow 432 s), 10 min 33 s with the installs"
SO12,33730fc,final,+0.674,0.000,+0.081,,0,1229619,"whole signoff run -j 8 of R9's layout from a clone of the records commit with runs/signoff.csv renewed by SO11 (72 min, beside CI13): SIGNOFF OPEN, 28 pass, record 19/19, goals 5/5, only the two tool: rows open"
TM1,5e5ca93,final,,,,,,,"make tree-report on R9's final database and extraction with SO10's activity: 2,041 buf_16, 82 buf_8, 42 buf_1 delay buffers, 391 dummy loads (1.44 mW); every register leaf a buf_16; clock group 31.22 mW against sign-off's 30.736 (estimate 1.6% high); runs/tm1_r9_tree.txt, runs/ct_tree_trials.rst"
CT1,,cts,,,,,,,"tree-stage trial on R9's placement (placement parasitics, estimate): buf_8 levels, buf_4 leaves, no dummy loads: CORE_CLK skew 0.709 ns, insertion 3.562 ns, clock group 17.32 mW; runs/ct_tree_trials.rst"
CT2,,cts,,,,,,,"tree-stage trial: CT1 with dummy loads: skew 0.705 ns, 18.46 mW (estimates)"
CT3,,cts,,,,,,,"tree-stage trial: the builder's own sizing (cap derate 1.0, buf_2 to buf_8): skew 0.881 ns, insertion 3.733 ns, 15.84 mW (estimates)"
CT4,,cts,,,,,,,"tree-stage trial: buf_16 levels, buf_4 leaves, no dummy loads: skew 0.708 ns, insertion 3.489 ns, 18.69 mW (estimates)"
CT5,,cts,,,,,,,"tree-stage trial: release 1.1's tree without dummy loads: skew 0.521 ns (R9's tree 0.517), 29.13 mW (R9's 31.17; estimates)"
CT6,,cts,,,,,,,"tree-stage trial: CT4 with buf_8 leaves: skew 0.580 ns, 22.26 mW (estimates)"
CT7,,cts,,,,,,,"tree-stage trial: CT4 with 21 gates lifted off their leaves, one leaf cell a branch net, early branches delayed: skew 0.587 ns, SCAN_CLK 0.630 ns, 17.45 mW (estimates)"
CT8,,cts,,,,,,,"tree-stage trial: CT7 with branch buffers over 0.12 ns raised, late branches' leaves raised, mux test inputs hung again: skew 0.404 ns, insertion 3.245 ns, 17.96 mW (estimates)"
CT9,bb483ac,cts,,,,,,,"tree-stage trial: CT8 with every branch buffer sized from buf_4 by its load: skew 0.391 ns, insertion 3.415 ns, SCAN_CLK 0.443 ns, DSD_CLK 0.388 ns, 15.77 mW (estimates); committed as bb483ac"
D1,bb483ac,final,+0.467,0.000,+0.048,0,0,,"routed run of tree CT9 from R9's placement (make gds, 8/12 threads, 75 min), flow's own timing: clock check FAIL: CORE_CLK 3.134 ns, skew 0.530 ns (0.391 at the tree stage), DSD_CLK skew 0.523 ns (limit 0.5), SCAN_CLK 0.654 ns (limit 0.6); 2,374 hold buffers; not signed off; runs/ct_tree_trials.rst"
CT10,5485eab,cts,,,,,,,"tree-stage trial on R9's placement with the clock wire values fitted on D1 (0.5 ohm/um, 0.17 fF/um) and every clock balanced against its own mean; read with the fitted values: CORE_CLK skew 0.399 ns, insertion 3.323 ns, SCAN_CLK 0.454 ns, DSD_CLK 0.315 ns, BCLK worst 0.247 ns (BCLK2), 16.07 mW (estimates); committed as 5485eab"
CT11,,cts,,,,,,,"tree-stage trial: CT10 with the BCLK and DSD_CLK branch buffers kept at buf_16: DSD_CLK skew 0.387 ns, BCLK worst 0.208 ns, CORE_CLK 0.399 ns (estimates); not taken"
D2,5485eab,route,,,,,,,"routed run of tree CT10 from R9's placement, stopped in the shift ECO round: clock check on the route stage's extraction: CORE_CLK 3.233 ns, skew 0.517 ns; DSD_CLK 0.419; BCLK worst 0.265 (BCLK0); SCAN_CLK 0.642 ns FAIL (limit 0.6): ports 0 and 1 0.17 and 0.19 ns late in shift, port 2 0.10 ns early; 1,880 hold buffers at the tree stage"
D3,44b7c75,final,+0.411,0.000,+0.068,0,0,,"D2's route stage with the ECO hang round: SCAN_CLK 0.642 to 0.593 ns; final CORE_CLK 2.973 ns mean, 3.234 ns insertion, skew 0.516 ns; DSD_CLK 0.419; BCLK worst 0.266 (BCLK0); DSD_CLK register clock-pin slew 184 ps typical behind two buf_4 leaves (4 pins over 150 ps); runs/ct_tree_trials.rst"
SO13,44b7c75,final,+0.433,0.000,+0.005,,,,"signoff --only design,bench,size,placement,parasitics,corners,slack,power,constrained,exceptions,sdc,routing,record --record -j 8 on D3 (658 s): PARTIAL, slack pass, power pass, power_mw 53.776, clock group about 15.894 mW (from its instance table); not kept as the record, since D3's DSD_CLK slew failed"
D4,960b2b8,route,,,,,,,"D3's route stage with the leaf raise ahead of the mux re-hang: first hang round raised a buf_16 leaf before port 2's SRAM, which moved it early: SCAN_CLK 0.638 ns FAIL; stopped, fixed in 0418fc4"
D5,0418fc4,final,+0.411,0.000,+0.068,0,0,,"D3's route stage with the raise for register and latch pins only (1 DSD_CLK branch, 2 leaves to buf_8), 2 muxes moved; CORE_CLK 3.234 ns, skew 0.516; SCAN_CLK 3.305/0.592; DSD_CLK 1.957/0.268; BCLK0-3 skew 0.266/0.213/0.218/0.193; slack profile: func slow setup +0.433, func fast hold +0.095, shift fast hold +0.069, shift slow hold +0.005 (tdm1_data); runs/d5_slack_profile.txt"
SO14,0418fc4,final,,,,,,,"signoff --only ... --record -j 8 on D5: interrupted by a machine restart before it ended; no figures kept, the build was lost"
CI14,0418fc4,,,,,,,,".ci/run in a fresh clone with an empty HOME: 10 of 10 steps pass, 678 s (make ci 672 s)"
D6,0418fc4,final,+0.433,0.000,+0.005,0,0,1159410,"make gds in a fresh clone with build/ empty (8/12 threads), 98 min: place.odb SHA-256 0c5dc931...ef13a3 as R9; own clock check: CORE_CLK 3.234 ns, skew 0.516 ns; SCAN_CLK 3.305/0.592; DSD_CLK 1.957/0.268, as D5; final.odb SHA-256 e46218e2...25495b"
SO15,0418fc4,final,+0.433,0.000,+0.005,,,1159410,"signoff --only design,bench,size,placement,parasitics,corners,slack,clocks,power,goals,constrained,exceptions,sdc,routing,record --record -j 8 on D6 (about 11 min): PARTIAL, every check run passes but routing's tool: row; clocks 25/25, goals 5/5; power_mw 53.778, clock_power_mw 15.856 (estimates); runs/signoff.csv renewed with the figures of release 1.2"
R10,41a73f1,final,+0.433,0.000,+0.005,0,0,1159410,"release 1.2: one make signoff in a fresh clone with empty build (8/12 threads, sign-off -j 8), 01:51 to 03:58 (2 h 7 min), exit 2 on the strict antenna check alone, which could not run (relative report path in its script, fixed in 2aa6d0f); every other own check passes; every stage database from place.odb to final.odb and the GDS equal D6's; CORE_CLK 3.234 ns, 0.516 ns; SCAN_CLK 3.305, 0.592; DSD_CLK 1.957, 0.268; Gray 0.981 ns worst; runs/r10_release_1_2.rst"
SO16,41a73f1,final,+0.433,0.000,+0.005,,0,1159410,"whole signoff run inside R10 (-j 8, 3,192 s): SIGNOFF OPEN, 27 pass, record 19/19, goals 5/5, only the two tool: rows open; power_mw 53.778, clock_power_mw 15.856 (goals 58.5 and 20.0); clock-pin slew 122.54 ps; IR 0.079%; mutants 26/30 and 19/20, coverage 99.0%/97.47%, gatesim 24/24"
TM2,41a73f1,final,,,,,,,"make tree-report on R10's final database and extraction with SO16's activity: 2,477 tree buffers (1,501 buf_4, 676 buf_8, 74 buf_16, 226 buf_1 delay), no dummy loads; clock group 16.15 mW against sign-off's 15.856 (estimate); runs/tm2_r10_tree.txt, runs/r10_core_clk_tree.png"
PM3,41a73f1,,,,,,,,"make power-groups on R10's build: clock group split 7.982 mW tree cells, 4.204 wires, 2.295 flop pins, 1.304 tree inputs (15.856 mW); CORE_CLK above the gates 12.663 mW, below 2.626 mW"
AS1,2aa6d0f,final,,,,,,,"make check-antenna-strict with the fixed script on R10's GDS (1,179 s): ANTENNA STRICT PASS, 10 markers over ratio 200 at two points in the core (200.12), none at the pad ring, none over 220; runs/as1_antenna_strict.txt"
CI15,bce850f,,,,,,,,".ci/run in a fresh clone with an empty HOME, beside run R11: 10 of 10 steps pass, 674 s (make ci 671 s)"
R11,2aa6d0f,final,+0.433,0.000,+0.005,0,0,1159410,"make signoff in a fresh clone with empty build at the fixed antenna script, 03:58 to 06:22 (2 h 24 min, beside AS1 and CI15), exit 0: final.odb and final.gds equal R10's; every own check passes, strict antenna PASS (10 markers, 200.12); runs/r10_release_1_2.rst section 11"
SO17,2aa6d0f,final,+0.433,0.000,+0.005,,0,1159410,"whole signoff run inside R11 (-j 8): SIGNOFF OPEN, 27 pass, record 19/19, goals 5/5, power_mw 53.778, only the two tool: rows open"
U1,c99e2fc,,,,,,,,"input unit bench with the runs for faults 1 to 4 (start_lead, pair_same, pair_four, pair_lag, pair_lead, underflow_far, drop_stall, drop_slow) on the RTL of release 1.2: all 8 fail, the 8 earlier runs pass; resampler bench run sinc64_output_reset (fault 5) fails, its 4 earlier runs pass; runs/d7_release_1_3.rst section 1"
U2,ceeec8d,,,,,,,,"the same input runs on the first mend (RTL of 3faebb0): pair_lead, pair_lag, drop_stall and drop_slow fail, each on a fault of the mend (waiting frame dropped at admission, drop counted as a frame at a decision, offset moved at once after a drop: 38 drops against 63)"
B3,372111c,,,,,,,,"chip testbench on the mended RTL inside run M6: 20 of 20 runs pass, load 72.82%, 0 underruns (also 20 of 20 on 3faebb0, e801469, 6b9d6e0 and ee9d991)"
M5,e801469,,,,,,,,"signoff --only coverage,mutants -j 6: pass, 27 of 30 and 18 of 20; survivors 6, 15, 25, 90, 96 (25 and 96 in the mended scheduler)"
D7a,3faebb0,place,,,,,,,"make gds in a fresh clone, stopped in the tree stage when the RTL changed (e801469)"
D7b,e801469,place,-5.421,-831.4,,,,,"make gds stopped at placement: frame 0 choice 12.1 ns deep (four chained compares behind the group and reference selects); the pull gained two steps (6b9d6e0)"
D7c,6b9d6e0,global_place,-0.431,,,,,,"make gds stopped after global placement: one path from GROUP through the membership compare into frame_to_pull; membership registered at step 1 (372111c)"
M6,372111c,,,,,,,,"signoff --only lock,design,bench,coverage,mutants -j 6: pass, 26 of 30 (bar 26) and 16 of 20; survivors 6, 15, 20, 26, 90, 94, 100, 105; 20, 26, 94 and 100 each fail a unit run, 105 unreachable (read, not proven)"
BX1,372111c,,,,,,,,"make bitexact with the scheduler boxed and six group registers cut: BITEXACT PASS, 754 of 754 registers, 16,993 of 16,993 points, 122 s; 11 plants as expected (1,316 s at two jobs)"
D7,372111c,final,+0.093,0.000,+0.050,0,,1217180,"first full layout of the mended RTL: make gds in a fresh clone, 102 min (route 1,900 s, eco_hang 848 s); flow's final timing func +0.093/+0.050; utilization at the floorplan 52.61% (own check FAIL, limit 52.5%); runs/d7_release_1_3.rst"
SO18,372111c,final,+0.282,0.000,+0.062,,,1217180,"signoff --only design,bench,size,placement,parasitics,corners,slack,clocks,power,goals,constrained,exceptions,sdc,routing,record --record -j 8 on D7: FAIL on clocks, register clock-pin slew 207.05 ps at the typical corner (limit 150, 14 of 9,463 pins, engine 0 bank 7); goals 5/5, power_mw 56.683 (estimate); wire length 4.012 m (+7%); record written in D7's clone only, not committed"
CK1,372111c,final,,,,,,,"make check-clocks on D7: CORE_CLK 3.498 ns insertion, 0.775 ns skew (limit 0.6), DSD_CLK 2.187/0.520 (limit 0.5), BCLK0-3 pass (worst 1.763/0.315): FAIL"
TM3,372111c,final,,,,,,,"make tree-report on D7: below the gates 158 buf_8 leaves at 266 um mean span (153 um in R10) and 207 ps; engine 0 bank sinks spread over 710 x 502 um; runs/tm3_d7_tree.txt, runs/d7_core_clk_tree.png"
UT1,ee9d991,scan,,,,,,,"synthesis, floorplan and scan in a scratch clone after the scheduler area cut (112 flops): own utilization check 52.40%, PASS"
SO19,372111c,final,+0.282,0.000,+0.062,,0,1217180,"whole signoff run on D7's build (-j 6, 4,054 s to the last check): SIGNOFF FAIL, 26 pass, failed only clocks (register clock-pin slew 207.05 ps, 14 pins), electrical and routing open only on their tool: rows; DRC, LVS 25/25, antenna, IR, equivalence, crossings, gatesim 24/24, coverage and mutants (26/30, 16/20) pass; record passes against SO18's file in D7's clone"
CI16,b7954fc,,,,,,,,".ci/run in a fresh clone with an empty HOME, beside run D8: 9 of 10 steps pass, 694 s; signoff-function FAIL on mutants, 25 of 30 against 26 on the RTL of ee9d991"
M7,ee9d991,,,,,,,,"signoff --only lock,design,bench,coverage,mutants -j 6 with the mutants row in signoff/pending: PARTIAL, mutants open at 25 of 30 and 16 of 20; survivors 6, 15, 20, 21, 27, 90, 94, 104; 20 fails the new input run drop_reference (24 errors)"
CI17,6906c17,,,,,,,,".ci/run in a fresh clone with an empty HOME, beside run D8: 10 of 10 steps pass, 764 s (signoff-function PARTIAL with mutants open on its pending row)"
D8,ee9d991,route,,,,,,,"make gds of ee9d991 in a fresh clone (placement WNS +0.139 ns, utilization 52.40%), started beside CI16 and CI17; the machine was replaced in the ECO hang round, whose log showed engine 1 bank leaves raised for clock-pin slew up to 0.539 ns (slow); no figure of it was kept"
CT12,ee9d991,cts,,,,,,,"tree-stage trial (make place, then flow/cts.tcl with CTS_TREE_ONLY=1) on ee9d991's placement (WNS +0.125 ns), flow of ee9d991: 60 leaves reach registers over 200 um (89 over 150), all below clock gates or in DSD_CLK; worst gated clock-pin slew 0.186 ns (slow, estimate); 40 far DSD_CLK registers; own clock check on the estimate CORE_CLK 3.550/0.531 ns, DSD_CLK 2.333/0.277 ns"
CT13,,cts,,,,,,,"CT12 with leaves over 150 um cut into groups of at most 200 um span below CORE_CLK only: 89 leaves cut, 38 copies; leaves over 150 um 3, worst gated slew 0.152 ns (slow, estimate); not taken (DSD_CLK left with 40 far registers)"
CT14,12b22f5,cts,,,,,,,"CT13 with the rule on every tree: 96 leaves cut, 41 copies, no far register left; CORE_CLK 3.486/0.436 ns, DSD_CLK 2.029/0.093 ns, BCLK0-3 as CT12 (worst 0.241 ns, BCLK2), estimates; taken"
D9,,cts,,,,,,,"make gds of the CT13 flow in the working build, stopped in the tree stage when the rule was extended to every tree (CT14)"
R12,12b22f5,final,+0.290,0.000,+0.039,0,0,1208042,"make signoff in a fresh clone of 12b22f5 with build/ empty (8/12 threads): place.odb as CT12, GDS in 100 min (cts 580 s, route 1,582 s, ECO rounds 2,711 s, gds 534 s); stopped once the GDS was written, since its record could not match; flow's final func +0.290/+0.039; own checks run by hand: CORE_CLK 3.304/0.558 ns, DSD_CLK 1.867/0.202, BCLK worst 0.314 (BCLK1), SCAN_CLK 3.304/0.558, Gray spread 0.577 and delay 0.550 ns worst, utilization 52.40% (pass); tree report at the ECO hang round: register clock-pin slew 90 ps worst (typical)"
SO20,12b22f5,final,+0.483,0.000,-0.342,,0,1208042,"signoff --only design,bench,size,placement,parasitics,corners,slack,clocks,power,goals,constrained,exceptions,sdc,routing,record --record -j 8 --out build/signoff_rec on R12's build: FAIL on slack alone, hold in shift at the slow corner -0.342 ns at spi_cs_n into the SPI synchronizer (1 of 28,606 endpoints), which the shift ECO round's hold repair had left (RSZ-0064); clocks 25 of 25 (clock-pin slew 88.75 ps), goals 5 of 5, power_mw 54.922, clock_power_mw 15.578 (estimates), wire length 3.971 m, 120,314 synthesis cells; routing open only on its tool: row; record written in the scratch clone, not used"
CI18,85894f1,,,,,,,,".ci/run in a fresh clone with an empty HOME, beside run D10: 10 of 10 steps pass, 783 s (signoff-function PARTIAL with mutants open on its pending row, 25 of 30 as M7)"
D10,85894f1,final,+0.290,0.000,+0.036,0,0,1208042,"make gds of 85894f1 in the working build, from R12's stages up to the route (same inputs, copied): ECO rounds again with the hold step, which put one delay cell at spi_cs_n into the SPI synchronizer in the shift round (-0.503 ns to a worst shift hold of +0.050 ns); 06:00 to 06:40; flow's final func +0.290/+0.036; own clock check CORE_CLK 3.304/0.558 ns, DSD_CLK 1.869/0.202, BCLK worst 0.323 (BCLK1), SCAN_CLK 3.304/0.558"
SO21,85894f1,final,+0.483,0.000,+0.034,,0,1208042,"signoff --only design,bench,size,placement,parasitics,corners,slack,clocks,power,goals,constrained,exceptions,sdc,routing,record --record -j 8 on D10's build (13 min): PARTIAL, 13 pass, routing open only on its tool: row; slack 42 of 42 (worst hold +0.034 ns shift slow, func fast +0.051), clocks 25 of 25 (clock-pin slew 88.75 ps), goals 5 of 5, power_mw 54.923, clock_power_mw 15.579 (estimates), wire length 3.970 m; wrote runs/signoff.csv"
TM4,85894f1,final,,,,,,,"make tree-report on D10's build: register clock-pin slew worst 90 ps (CORE_CLK), 78 (BCLK0), 71 (DSD_CLK) at the typical corner; u_eb2's SRAM write clock pin 196 ps, not judged by the command; 38 part buffers below the gates and 3 in DSD_CLK; runs/d10_core_clk_tree.png"
GP1,85894f1,final,,,,,,,"make report-gate-paths on D10's build (func; setup slow, hold fast): 57 clock gate enables, worst setup +0.998 ns (resampler fraction gate), worst hold +0.445 ns (engine 0 bank 4 and tracker 2 divider gates)"
CT15,d1f79fb,cts,,,,,,,"tree-stage trial of the split into parts of at most eight loads (commit after 414a29c) on ee9d991's placement: tracker 1 divider root 18 loads behind 3 buffers, 35 split buffers, no clock net over 8 loads (antenna diodes aside; CT14 left clk_split_32 and clk_split_33 at 9, as R13 routed them); CORE_CLK 3.486/0.436, DSD_CLK 2.029/0.093, BCLK as CT14 (estimates)"
R13,414a29c,final,+0.290,0.000,+0.036,0,0,1208042,"release run of 1.3: make signoff in a fresh clone of 414a29c with build/ empty (8/12 threads, sign-off -j 8), 06:53 to 09:11 (2 h 18 min), exit 2 on sign-off alone; GDS in 79 min; place.odb, final.odb and final.gds equal D10's; views and every own check pass (clocks CORE_CLK 3.304/0.558, DSD_CLK 1.869/0.202, SCAN_CLK 3.304/0.558, BCLK worst 0.323; Gray 0.577/0.550; slew least slack 0.068 ns; strict antenna no marker; utilization 52.40%; scan and reset checks; bitexact 754/754 and 16,993 points, plants pass); Pad.fR 843"
SO22,414a29c,final,+0.483,0.000,+0.034,,0,1208042,"whole sign-off inside R13 (3,565 s): SIGNOFF FAIL, 26 pass; electrical fails on fanout 9 against 8 at clk_split_32/X and clk_split_33/X (tree stage split of an 18-load net into halves, mended in d1f79fb) beside its tool: slew row; mutants open 25 of 30 and 17 of 20; routing open on its tool: row; record 19 of 19, goals 5 of 5 (power_mw 54.923, clock_power_mw 15.579, estimates), clocks 25 of 25 (88.75 ps), DRC, LVS 25 of 25, gatesim 24 of 24, coverage 98.59/96.85%, IR 0.065/0.043%"
D11,d1f79fb,final,+0.245,0.000,+0.050,0,0,1207144,"make gds of d1f79fb in the working build from its placement (09:00 to 10:20): no clock net over 8 loads at any stage (scratch count, antenna diodes aside); the shift ECO round put delay cells at spi_cs_n and spi_mosi into the SPI synchronizer (-0.506 and -0.495 ns to +0.050 ns); flow's final func +0.245/+0.050; own clock check CORE_CLK 3.319/0.558 ns, DSD_CLK 1.846/0.189, BCLK worst 0.352 (BCLK3), SCAN_CLK 3.319/0.558"
SO23,d1f79fb,final,+0.431,0.000,+0.033,,0,1207144,"signoff --only design,bench,size,placement,parasitics,corners,slack,clocks,power,goals,constrained,exceptions,sdc,electrical,routing,record --record -j 12 on D11's build (12 min): PARTIAL, 13 pass; electrical open only on its tool: slew row (fanout passes), routing only on its tool: row; slack 42 of 42 (setup +0.431, hold +0.033 ns), clocks 25 of 25 (89.97 ps), goals 5 of 5 (power_mw 54.883, clock_power_mw 15.554, estimates); wrote runs/signoff.csv for the next clean run"
CI19,36f7b08,,,,,,,,".ci/run in a fresh clone of 36f7b08 with an empty HOME, beside run R14: 10 of 10 steps pass, 717 s (signoff-function PARTIAL with mutants open on its pending row, 25 of 30 and 17 of 20; survivors 6, 15, 20, 21, 27 and, in control logic, 90, 94, 104)"
U3,36f7b08,,,,,,,,"input unit bench with three new runs on the RTL of ee9d991: drop_return passes (and fails with 184 errors on a copy with mutant 104 applied by hand for port 0); underflow_pair fails with 236 errors (port 1, a member of a starved group, silent without UNDERFLOW from 33 frames ahead of its newest frame, 124 pulls, then 112 stale frames: each overflow of the reference pairs it again and the offset switch ended its starved count); underflow_regroup fails with 400 errors (a GROUP write moving only port 3 ended the count of ports 0 and 1); the 20 earlier runs pass"
U4,a57f831,,,,,,,,"the 23 input unit runs on the mended scheduler (starved count kept across a new read offset and a GROUP write that does not move the port): 23 of 23 pass, underflow_pair 388 and 388 UNDERFLOWs with 0 silent pulls, underflow_regroup 150 and 150 after the write"
UT2,a57f831,scan,,,,,,,"synthesis, floorplan and scan of the mended scheduler in a scratch clone (run D12's build): 117,323 synthesis cells (120,345 before), scan-stage utilization 51.88% (52.40% before); the scheduler alone, generic Yosys synthesis, 7,647 to 7,772 cells with the same 1,121 flops"
CB1,a57f831,,,,,,,,"signoff --only design,bench -j 4 on the mended scheduler in D12's clone: design 14 of 14, bench 20 of 20"
M8,a57f831,,,,,,,,"signoff --only design,bench,coverage,mutants -j 3 in a fresh clone of a57f831 beside runs R14 and D12 (24 min): design, bench 20 of 20, coverage 98.67% of lines and 96.53% of branches; mutants 25 of 30 against 26 (survivors 6, 15, 20, 21, 27, as on ee9d991) and 18 of 20 in control logic (90, 94; the draw no longer holds mutant 104)"
D12,a57f831,place,-2.614,-53.094,,,,,"make gds of a57f831 in a scratch clone beside R14, stopped in the route stage: at placement 362 setup endpoints missed before repair (-1.427 ns, 37 of them scheduler pull registers behind the new gap sum, the others register-file counters and resampler accumulators on this netlist), and the repair strung 482 rebuffer cells in chains and left -2.614 ns (-3.383 ns after the tree); synthesis 117,323 cells, 51.88% starting utilization"
U5,ea09686,,,,,,,,"the 23 input unit runs with the gap moved one cycle late from registers: 23 of 23 pass (underflow_pair 388 and 388 UNDERFLOWs, underflow_regroup 150 and 150 after the write)"
CB2,ea09686,,,,,,,,"signoff --only design,bench -j 2 in run D13's clone: design 14 of 14, bench 20 of 20"
M9,ea09686,,,,,,,,"signoff --only design,bench,coverage,mutants -j 4 in a fresh clone of ea09686 beside runs R14 and D13 (22 min): design, bench 20 of 20, coverage 98.59% of lines and 96.67% of branches; mutants 25 of 30 against 26 (survivors 6, 15, 20, 21, 27) and 17 of 20 in control logic (90, 94, 104); on a hand copy with mutant 104 every one of the 23 input unit runs passes, drop_return included, since an offset switch no longer ends the starved count"
U6,ea09686,,,,,,,,"input unit run drop_rejoin (port 0 returned to group 0 twice after drops, the second time after 7 drops of its own in group 2): passes on ea09686 (113 pulls with both ports' frames, none apart, port 0 silent in exactly its 7 dropped frames) and fails on the hand copy with mutant 104 (60 errors, port 0 seven frames behind port 1 for 59 pulls); 24 of 24 input runs pass on ea09686"
R14,36f7b08,final,,,,,,,"one make signoff in a fresh clone of 36f7b08 (the layout of D11) with build/ empty, from 10:46: GDS at about 12:47, with the placed database, the final database (2e7d5d42...) and the GDS (b55627ae...) equal to D11's byte for byte; its sign-off SO24 was still in the DRC check when the machine was shut down, so it gave no verdict, and the build was lost with the machine"
D13,ea09686,eco,,,,,,,"make gds of the RTL of ea09686 in a scratch clone of 36f7b08: synthesis 120,577 cells, 52.429% starting utilization, placement setup +0.082 ns after repair (-0.293 ns and 208 endpoints before) with no rebuffer cell, tree -0.376 ns setup and -0.207 ns hold before the route's repair, route 2,199 s; cut off in the ECO rounds by the machine's shutdown and lost with the machine; no final figures"
CI20,32a2bbc,,,,,,,,".ci/run in a fresh clone of 32a2bbc with an empty HOME, beside run R15: 10 of 10 steps pass, 968 s (.ci/run 16 min 14 s; signoff-function PARTIAL with mutants open on its pending row, 25 of 30 and 17 of 20; survivors 6, 15, 20, 21, 27 and, in control logic, 90, 94, 104); a first start was spoiled by a signoff process left from an aborted start without FLOW_HOME, which wrote into the new clone's folder, and is not counted"
R15,32a2bbc,final,+0.505,0.000,+0.045,,0,1211772,"one make signoff in a fresh clone of 32a2bbc (the RTL of ea09686) with build/ empty, 14:11 to 18:12 (4 h 1 min, exit 2), beside CI20 and later trials: GDS at 16:18 (cts 823 s, route 2,545 s, ECO rounds 2,771 s, gds 714 s); own checks fail on CORE_CLK skew (3.479/0.676 ns against 0.6: output buffer words late behind the tree stage's gate delay buffers, scheduler staging registers at 2.802 ns) and Gray spread (u_eb0 write pointer 1.174 ns, one launch register 370 um from its first stage; output write pointer 1.070 ns, shift-round hold cells on two of five bits); every other own check passes (slew least slack 0.049 ns, top layer 74,759 nets, strict antenna 0 markers, utilization 52.43%/57.31%, scan 3,124/3,124/3,123, reset 0 of 69, bit-exactness 754/754 and 16,993/16,993 with its plants); Pad.fR 843; views written"
SO25,32a2bbc,final,+0.505,0.000,+0.045,,0,1211772,"sign-off inside run R15 (6,837 s): SIGNOFF FAIL, 25 pass; record fails on power_mw 56.272 against 54.883 recorded from D11 (18 of 19); electrical (bond-pad slew 5.418/3.513/2.46 ns), routing (bond-pad pins) and mutants (25 of 30, 17 of 20) open on their pending rows; slack 42 of 42 (setup +0.505 func slow, shift +9.029; hold +0.045 shift slow, func +0.067 fast), clocks 25 of 25 (115.25 ps), goals 5 of 5 (power_mw 56.272, clock_power_mw 16.840, estimates), IR 0.071%, DRC 0, LVS 25 of 25, gatesim 24 of 24, coverage 98.59%/96.67%; 58,378 logic cells, 120,546 synthesis cells, wire 3.954 m"
TM5,32a2bbc,final,,,,,,,"make tree-report on R15's final database: CORE_CLK leaves from 2.802 ns (scheduler stage gate 0) to 3.479 ns (output word 4 part leaf); output words' register means 3.048 to 3.459 ns against a CORE_CLK mean of 3.02 ns (words 9 and 11 latest); runs/r15_core_clk_tree.png"
D14,5b6db65,final,,,,,,,"ECO rounds of ad2b32b on a copy of R15's build from its route (hang: 17 gate delay buffers removed at 14 output word gates; shift as R15), then the func rounds of 5b6db65 by hand (9 delay cells on Gray bits; a first func round with the early-against-late rule of ad2b32b raised every bit and was stopped), finish and own checks: Gray buses pass (0.578 ns u_eb0 write, 0.707 ns output write, slow); CORE_CLK 3.428/0.626 ns and SCAN_CLK 3.428/0.682 ns fail (late ungated leaves at 3.26 to 3.43 ns; u_eb2 SRAM clock pin at 2.746 ns in shift); func round setup +0.268 ns, hold +0.052 ns"
TM6,5b6db65,final,,,,,,,"make tree-report on D14's final database: 213 CORE_CLK leaves under 2.93 ns, 64 below the scheduler's stage gates, 80 below the engines' bank gates, the rest mostly below tracker, resampler, interpolator and register-file gates; latest leaves ungated, 3.26 to 3.43 ns, south of the core's centre"
D15,21f1c2a,final,,,,,,,"make gds of 21f1c2a on a copy of R15's build from its route: hang round removes 17 gate delay buffers, adds 9 before early gates and hangs 14 late leaves again; shift round 1 delay cell (hold +0.050 ns); first func round 18 Gray delay cells (u_eb0, u_eb2 and output write pointers); final func setup +0.307 ns, hold +0.052 ns (flow); own checks by hand on the final database: CORE_CLK 3.289/0.457 ns, SCAN_CLK 3.289/0.553 ns, BCLK0 0.418 ns, DSD_CLK 0.079 ns, Gray spread 0.706 ns and delay 1.264 ns worst, all pass; GDS written"
R16,21f1c2a,cts,,,,,,,"make signoff in a fresh clone (third start; the first two, at 5e37aa4 and 5b6db65, were stopped when trials D14 showed their ECO rounds still missing), stopped in its route stage because its sign-off could not end within the session: placed and tree databases equal R15's byte for byte (37d2a0b5...0306, 968f8e1c...f200)"
SO26,21f1c2a,final,+0.390,0.000,+0.049,,,1212161,"signoff --only design,bench,size,placement,parasitics,corners,slack,clocks,power,goals,constrained,exceptions,sdc,electrical,routing,record --record -j 12 on D15's build (14 min): PARTIAL, 13 pass; electrical and routing open only on their tool: rows; slack 42 of 42 (setup +0.390 ns func slow, shift +9.012; hold +0.049 ns, func +0.069 fast), clocks 25 of 25 (115.25 ps), goals 5 of 5 (power_mw 56.216, clock_power_mw 16.783, estimates); 58,378 logic cells, 120,546 synthesis cells, wire 3.954 m; wrote runs/signoff.csv for the next clean run"
OC15,21f1c2a,final,,,,,,,"own checks by hand on D15's final database (make check-slew, check-top-layer, check-utilization, check-antenna-strict, check-scan-final, check-xcheck-final): slew no pin over, least slack 0.049 ns; 74,777 signal nets, none above Metal5; utilization 52.43%/57.32%; strict antenna 0 markers; scan 3,124/3,124/3,123 intact; reset 0 of 69 unknown; all pass"
SO27,3c64ffa,final,+0.390,0.000,+0.049,,0,1212161,"whole signoff run -j 10 from a clone of 3c64ffa on D15's build (trial layout of 21f1c2a, not a clean run), 19:57 to 21:20: SIGNOFF OPEN, 26 pass, open only on the pending rows (mutants 25 of 30 and 17 of 20; routing and electrical on their tool: rows); record 19 of 19, goals 5 of 5 (power_mw 56.216, clock_power_mw 16.783, estimates), slack 42 of 42, clocks 25 of 25, DRC 0, LVS 25 of 25, antenna, equivalence, crossings, structure, gatesim 24 of 24, IR 0.071%, coverage 98.59%/96.67%"
S13,66e26c6,rtl,,,,,,,"scratch: design.json with a thirteenth bench run; signoff --only design fails on bench/runs (13 runs, at most 12)"
TB1,0946fed,rtl,,,,,,,"bench runs overflow, overflow_groups and overflow_return on the RTL and on SO27's mutated netlist: all pass with no mutant; 20, 27 and 94 fail overflow, 21 fails overflow_groups, 104 fails overflow_return; 4.1 to 4.4 s each on the RTL"
M10,0946fed,rtl,,,,,,,"signoff --only lock,design,bench,coverage,mutants -j 6 in a clone of 0946fed (lock N/A outside the project folder): bench 20 of 20, coverage 99.22%/97.60% (98.6%/96.7% from the twelve runs alone), mutants 28 of 30 and 19 of 20 (83.3% and 85.0% from the twelve runs alone), survivors 6, 15, 90; fails only on the pending row, which has no miss left"
R17,474b8d1,final,+0.390,0.000,+0.049,,0,1212161,"release run of 1.3 in one fresh clone, build/ empty: make gds at 66e26c6 (22:42 to 00:27, 1 h 45 min), then git fast-forward to 474b8d1 (testbench, pending and docs only) and make signoff (00:27 to 01:53; no stage redone); placed and tree databases equal R15's (37d2a0b5...0306, 968f8e1c...f200), final database and GDS equal D15's (8e77e67e4806dd5f..., 59ffc6b4468da6f8...); own checks all pass: CORE_CLK 3.289/0.457 ns, SCAN_CLK 3.289/0.553 ns, BCLK0 0.418 ns, DSD_CLK 0.079 ns, Gray spread 0.706 ns, delay 1.264 ns, slew least slack 0.049 ns, 74,777 nets none above Metal5, utilization 52.43%/57.32%, strict antenna 0 markers, scan 3,124/3,124/3,123, reset 0 of 69, bit-exactness 754/754 and 16,993/16,993 with plants; views, signoff and pad-exit report exit 0"
SO28,474b8d1,final,+0.390,0.000,+0.049,,0,1212161,"sign-off inside R17 (signoff run -j 8, 5,121 s): SIGNOFF OPEN, 27 pass, open only electrical (bond-pad slew) and routing (bond-pad pins) on their tool: rows; mutants 28 of 30 and 19 of 20 (83.3%/85.0% from the twelve design.json runs alone), coverage 99.22%/97.60%, record 19 of 19, goals 5 of 5 (power_mw 56.216, clock_power_mw 16.783, estimates), slack 42 of 42, clocks 25 of 25 (115.25 ps), gatesim 24 of 24, DRC 0, LVS 25 of 25, IR 0.071%"
CI21,474b8d1,ci,,,,,,,".ci/run with an empty HOME in a fresh clone of 474b8d1, beside R17's sign-off: 10 of 10 steps pass, make ci 1,086 s, .ci/run 1,092 s; signoff-function PARTIAL with mutants 28 of 30 and 19 of 20"
CI22,2fff1d6,ci,,,,,,,".ci/run with an empty HOME in a fresh clone of 2fff1d6 (tag v1.3), machine otherwise idle: 10 of 10 steps pass, make ci 886 s, .ci/run 891 s; signoff-function PARTIAL with mutants 28 of 30 and 19 of 20"
