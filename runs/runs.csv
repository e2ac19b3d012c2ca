run,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,commit,note
4,global placement,46.3,0,-9.6,,,,work tree before e3d3547,RTL complete; die 141.3 x 183.7 um; 49.0% at global placement
5,detailed placement,31.9,0,-8.4,,,,work tree before e3d3547,slack at global placement; flow-ci passed; test nets buffered
6,detailed placement,11.2,0,,,,12162,work tree before e3d3547,54072 synthesized cells; 495 hold violations with ideal clocks
7,detailed placement,20.25,0,,,,12195,37a30cf,make place from synthesis with the new stage keys; ideal clocks; 481 hold violations left to the tree stage
7,clock tree trial,-75.42,,-133.41,,,,37a30cf,tree by hand; functional hold repair with BUFx2 at -99.7 ps after 2156 buffers; see 07_clock_tree_diagnosis.rst
8,clock tree,0.08,0,5.61,,,12778,37a30cf,make cts; in-session figures of the functional repair; bank lead 74 to 104 ps fast and 136 to 201 ps slow; 4987 hold cells after capture and shift repair
8,clock tree (read back),-1.71,-512,-33.8,,,,37a30cf,fresh functional session on 4_cts.odb; hold -21.3 ps fast; scan_out[6] -241 ps after shift-mode hold buffers
9,global route,0.34,0,-0.7,0,,13531,37a30cf,make global-route; no overflow after 11 extra iterations; 3050 hold buffers added (8037 in all); 43 hold endpoints left; 18 slew and 1 capacitance violations
10,detailed route (iteration 0),,,,,34999,13531,37a30cf,make finish; first of up to 64 iterations after 35 min; 552988 um of wire; stopped with its session in the second iteration; no final report or GDS
11,detailed route (iteration 1),,,,,34999,13531,37a30cf,same chain again from run 9; iteration 0 repeated 34999 markers; second iteration at 20% when recorded; no routed database
12,detailed placement,57.7,0,,,,,0394db2 RTL; flow 8063cbb,frozen RTL; 54260 synthesized cells; 49.70% utilization; ideal clocks
12,clock tree,,,6.0,,,,0394db2 RTL; flow 8063cbb,bank lead 65.5 to 77.9 ps fast and 126.4 to 160.7 ps slow; SRAM hold +50.2 ps FF; 4222 hold cells; no shift-mode hold buffer
12,global route,-40.68,-183.69,3.65,0,,13330,0394db2 RTL; flow 8063cbb,no overflow; 1143 hold buffers with HB cells (5365 in all); 28 slew and 0 capacitance violations; power ratio 1.380
12,detailed route (iteration 1),,,,,34631,13330,0394db2 RTL; flow 8063cbb,iteration 0 took 78 min; every macro signal pin off the routing grid (DRT-0418); stopped at 20% of iteration 1
13,detailed placement,55.61,0,,,,,0394db2 RTL; flow 2c1ff51,macros on the M4 and M5 tracks; ideal clocks
13,clock tree,,,,,,,0394db2 RTL; flow 2c1ff51,bank lead 57.6 to 74.2 ps fast (search capped at 24 rounds) and 116.1 to 157.2 ps slow; SRAM hold +42.0 ps FF; 4743 hold cells
13,global route,-36.06,-319.2,5.34,0,,,0394db2 RTL; flow 2c1ff51,no overflow; no DRT-0418 at pin access (run 12: every macro pin); 1489 hold endpoints repaired; 0 slew and 0 capacitance violations; worst path tx_valid[0] from a late egress register
14,detailed placement,55.61,0,,,,,0394db2 RTL; flow 894e1ff,make finish from the floorplan; ideal clocks
14,clock tree,-2.40,,5.51,,,,0394db2 RTL; flow 894e1ff,285 BUFx2 delay stages in front of clock gates; skew 84.7 ps slow; ports +25.4 to +49.4 ps (ingress) from the mean; bank lead 65.4 to 84.1 ps fast; SRAM hold +50.9 ps FF; 4615 hold buffers; in-session figures after the functional repair
14,global route,-1.67,-3.78,-4.28,0,,13383,0394db2 RTL; flow 894e1ff,no overflow; 1022 hold buffers added; 0 slew and 0 capacitance violations; worst setup APB address into the table read mux; worst hold a scan link in functional mode
14,detailed route (iteration 0),,,,,24972,13383,0394db2 RTL; flow 894e1ff,73 min; 532601 um of wire; markers mostly on M2 and M3 (eolKeepOut 6612 on M2)
15,clock tree,9.61,,3.57,,,,0394db2 RTL; flow 894e1ff with bank clocks before the gate stages (trial),1389 delay stages; skew 42.3 ps slow; every port register within 22 ps of the mean; 5894 hold buffers
15,global route,-55.81,-160.03,-5.31,0,,13610,0394db2 RTL; flow 894e1ff with bank clocks before the gate stages (trial),worst setup multiframe_age into the read sequencer; worst hold a bank read data register; not routed further
16,global route,-2.92,-5.00,4.47,0,,,0394db2 RTL; flow 5cedc22 with M2 0.5 and M3 0.4 global-route adjustments (trial),run 14's clock-tree database; M2 demand 21% lower and M3 14% lower than run 14; 666732 um of wire; 1014 hold buffers
18,clock tree,7.67,,-3.75,,,,0394db2 RTL; flow 61c1417 with flow/port_clocks.tcl (trial),port registers -22.5 to +33.8 ps from the mean at SS; skew 65.1 ps SS; 4492 hold buffers; hold read back at FF
18,global route,-7.01,-16.1,5.46,0,,,0394db2 RTL; flow 61c1417 with flow/port_clocks.tcl (trial),823 hold buffers; 23 slew pins on net8334; worst setup multiframe_age into the read sequencer
19,clock tree,-0.65,,4.75,,,,0394db2 RTL; flow bbd6498,port registers -16.7 to +24.0 ps from the mean at SS; skew 72.1 ps SS; bank lead 64.9 to 77.9 ps FF; SRAM hold +42.6 ps FF; 4694 hold buffers; in-session figures
19,global route,0.16,0,-21.04,0,,13360,0394db2 RTL; flow bbd6498,no overflow; hold left at one bank 7 read register (RSZ-0064); 18 hold buffers; 23 slew violations repaired
17,detailed route (iteration 0),,,,,20230,,0394db2 RTL; flow 61c1417,86 min at 8 threads beside trials; 539197 um of wire; M2 eolKeepOut 5145 and shorts 1256 of 12808 checked markers
17,detailed route (iteration 1),,,,,2657,,0394db2 RTL; flow 61c1417,111 min; stopped at 60% of iteration 2 with 2167; no database written
19,detailed route (iteration 0),,,,,19637,,0394db2 RTL; flow bbd6498,62 min at 8 threads alone; M2 eolKeepOut 5106 and shorts 1237 (run 17: 5145 and 1256)
19,sign-off (iteration-0 routing),-32.5,-208.6,-6.81,,223,9829,0394db2 RTL; flow bbd6498,SIGNOFF FAIL: 20 passed; rtl and clocks fail only on pending rows to remove; IR 3.31% VDD; 1071 LVS shorts; 121 slew pins at SS
20,detailed route,-46.45,-255.8,,,0,13360,0394db2 RTL; flow bbd6498,run 19's global route routed to the end at 12 threads: 3 h 19 min; iterations 0 to 4 left 19637 / 2535 / 1954 / 29 / 2 markers and 0 after the stubborn-tile pass; 534979 um of wire; slack from the flow's final report
20,sign-off (routed; incomplete),-46.4,-255.8,-6.05,,0,,0394db2 RTL; flow bbd6498,figures read from the log: the build folder was lost before the report was written and clocks and antenna had not reported; lvs and routing clean; 143 slew pins at SS; IR 3.31% VDD; ECO trial stopped in its detailed route
22,global route (trial),11.34,0,,0,,13588,0394db2 RTL; flow bbd6498 with SETUP_SLACK_MARGIN=50 HOLD_SLACK_MARGIN=12 SLEW_MARGIN=20 CAP_MARGIN=5 (trial),run 21's clock-tree database; 60 setup buffers and 260 resized; 791 hold buffers; 51 slew pins in the stage's report; not routed
21,global route,0.89,0,-21.04,0,,13360,0394db2 RTL; flow bbd6498,rebuild of run 19 from the repository at 8 threads; 4694 hold buffers at the clock tree and 18 at global route as in run 19; the one bank 7 hold miss left (RSZ-0064)
21,detailed route,-46.45,-255.8,,,0,13360,0394db2 RTL; flow bbd6498,1 h 26 min at 12 threads; markers by iteration equal to run 20's; 534979 um of wire and 707574 vias as in run 20
21,sign-off (routed),-46.4,-255.8,-6.05,,0,9829,0394db2 RTL; flow bbd6498,SIGNOFF OPEN: 25 passed; ir and slack and electrical open on pending rows; 143 slew pins at SS; IR 3.31% VDD; own checks pass but the drop at clock cells (2.89%)
21,ECO (first try),,,,,,,0394db2 RTL; flow 7505573,setup repaired to zero and hold to +6.0 ps with 164 hold buffers; 372 changed nets rerouted among the old wires: 877005 markers at 30% of the router's first iteration; stopped
21,ECO,6.37,0,-9.72,,0,,0394db2 RTL; flow f5e1680,every wire removed and routed again from the guides: 2 h 4 min at 9 threads with 0 markers; 164 hold buffers and 14 resized cells; the ECO's own extracted timing
21,sign-off of the ECO (slack and electrical and lvs only),,,-9.72,,,,0394db2 RTL; flow f5e1680,setup met at every corner; one scan-link hold miss at FF; 3 slew pins at SS; one capacitance pin 0.02 fF over at FF; lvs fails on 10 M2 shapes missing from the GDS
23,global route,-17.89,,6.0,0,,13476,0394db2 RTL; flow 452314d,new grid (M8 and M9 at 90%; core M5 at 2.688 um; straps over each macro); fitted M7 and via RC; two-cycle table read; 15% slew and cap margins and a second slew and hold repair after the last reroute; 6243 hold buffers (4644 at the clock tree); wire estimate 679214 um
23,detailed route,-62.19,-429.9,,,0,13482,0394db2 RTL; flow 452314d,1 h 25 min at 12 threads (make route); markers 21743 / 3180 / 2346 then 0; 549874 um of wire and 737444 vias; flow's final report
23,sign-off (routed),-39.7,-188.5,-1.41,,0,9951,0394db2 RTL; flow 452314d,SIGNOFF FAIL: 23 passed; power and ir could not run (the virus fails on the netlist's ungated scan_out); setup 20 endpoints at SS; hold 6 endpoints at FF; 13 slew pins at FF only; drc lvs routing clocks pass
23,ECO (two tries),,,,,,,0394db2 RTL; flow 480179a and abe75f0,first router iteration 4148 markers (run 21's same attempt: 877005 at 30%) then 2390; both tries stopped in the third iteration on DRT-1231 at two scan-enable pins beside new delay cells; no ECO database
24,global route,17.78,,6.00,0,,,b7824df RTL; flow d166325,one OR reduction per lane in the conflict check; kit cut resistances in the final report and ECO; setup margin 20 ps; 5445 hold buffers (4838 at the clock tree); wire estimate 670158 um
24,detailed route,2.09,0,-3.93,,0,,b7824df RTL; flow d166325,1 h 12 min at 12 threads; markers 21060 / 2985 / 2270 / 49 / 2 / 2 / 0; 539901 um of wire and 721562 vias; flow's final report with the kit's cuts; 0 slew pins
24,sign-off (routed),,,-2.46,,0,,b7824df RTL; flow d166325,run beside the ECO and stopped after mutants; routing check killed for lack of memory (no verdict); setup met; hold 5 endpoints at FF and 2 at TT (-1.72 ps); 12 other groups passed
24,ECO,,,,,0,,b7824df RTL; flow d166325,one round: 6 hold endpoints at FF; 108 delay cells; 221 nets rerouted; markers 2497 / 2309 / 2308 (M1 and M2 spacing) then 21 / 6 / 6 / 0; misses after its own route all 0
24,sign-off (ECO),14.46,,5.35,,,9871,b7824df RTL; flow d166325,figures from its --record in runs/signoff.csv; 141.466 mW (estimate); report and verdict lost when the machine was replaced; own checks and ir-layers not run
25,global route,17.78,,6.00,0,,,b7824df RTL; flow d166325,rebuild of run 24 on a new machine from an empty build folder; same figures as run 24; detailed route and later stages still running when this was written
25,detailed route,,,,,,,b7824df RTL; flow d166325,not finished: the machine was replaced during detailed routing; superseded by run 26
26,global route,17.78,,6.00,0,,,b7824df RTL; flow d166325,clean checkout of a484f3a from an empty build folder at 12 threads; equal to runs 24 and 25
26,detailed route,2.09,,-2.46,,0,,b7824df RTL; flow d166325,1 h 19 min 47 s at 12 threads; markers 21060 / 2985 / 2270 / 49 / 2 / 2 / 0 as in run 24; slacks as the ECO session read them
26,ECO,14.46,,5.35,,0,,b7824df RTL; flow d166325,one round as in run 24: 108 delay cells; 221 nets; markers 2497 / 2309 / 2308 / 21 / 6 / 6 / 0; misses all 0
26,sign-off (ECO),14.46,,5.35,,0,9871,b7824df RTL; flow d166325,SIGNOFF PASS: 28 passed; IR 1.72% VDD and 1.71% VSS; 141.47 mW (estimate); every own check passes (clock cells 1.57% VDD and 1.49% VSS); runs/signoff.csv equal to run 24's
28,global route,-12.51,,5.94,0,,,work tree before b0c5c56,trial A from run 26's placement: gates re-hung on the register tree; bank wires on the clock mux output made the tree 110 ps later; 1381 clock cells; 4753 hold cells after the tree
28,global route,21.67,,6.03,0,,,b0c5c56,trial B: bank feeds; gate feeds; scan chains by clock leaf; 1533 clock cells; 2735 hold cells; clock network 7.08 mW against 11.19 on one basis (estimate)
28,global route,7.23,,6.00,0,,,work tree after b0c5c56,trial C: gate leaves before the builder and gates hung on both of its trees; 1387 clock cells; 3575 hold cells (968 between branches added at global route)
29,global route,21.67,,6.03,0,,,b0c5c56,make signoff from a fresh clone of b0c5c56 with an empty build folder at 12 threads; equal to trial B of run 28; 2735 hold cells
29,detailed route,22.19,,0.40,,0,,b0c5c56,2 h 1 min at 12 threads on a shared machine; markers 23536 / 3996 / 3190 / 310 / 42 / 11 / 10 / 10 / 0; slacks as the finish report and the ECO session read them; the ECO added 154 delay cells
30,global route,21.67,,6.03,0,,,597f885,make signoff from a fresh clone of 597f885 with an empty build folder at 12 threads; the row-end move moved no cell (script fault); equal to run 29
31,global route,16.92,,6.02,0,,,c9ea04c,trial from run 30's placement; row-end move fixed: 95 clock cells moved; 2396 hold cells (2735 in run 30); wirelength 680334 um
32,global route,20.81,,5.02,0,,,0e454b9,trial from run 30's placement; row-end move to free sites and large clock buffers spread over rows; 3203 hold cells (1029 added at global route); not adopted
30,detailed route,,,,,0,,597f885,4 h 31 min at 12 threads (about three times run 26's); markers as run 29; ECO route without the trunk rule: 238 markers after its first iteration (run 29: 8537)
30,sign-off,22.29,,5.68,,,,597f885,SIGNOFF FAIL: clocks (clock slew 96.4 ps at TT against 60 on 703 of 11522 clock pins); 26 passed; ECO route held 34 markers from iteration 4 to 64; clock power 8.17 mW; standard cells 21.36 mW
33,clock tree,,,,,,,work tree before 3a32df0,trial from run 30's placement; clock slew repair with split halves at their centroids on the whole tree; root buffer split: mux slew 31 to 128 ps at SS and mean insertion 340.8 to 396.8 ps; TT clock slew estimate worst 41.0 ps; stopped at global route
34,clock tree,,,,,,,work tree before 3a32df0,trial from run 30's placement; root kept from splitting; the whole-tree repair passed on one 125 ps net to its pass limit; stopped
36,clock tree,27.63,0,4.30,,,,3a32df0,"make signoff from a fresh clone with an empty build folder at 12 threads; clock slew repair: 284 gate leaves, 36 upsized, 37 splits; 1836 clock cells; TT clock slew estimate worst 41.0 ps, 0 pins over 45; hold cells 1577/757/2; setup -18.89 ps after the test-mode hold repair (census)"
36,global route,10.06,,6.06,0,,,3a32df0,345 hold cells added (2681 in all); wirelength 673787 um; worst path launched from a gated register behind the new leaf of the aligner's pointer gate
37,clock tree,31.29,0,4.91,,,,work tree after 3a32df0 (not committed),trial from run 36's placement; clock slew limit scaled down with the spread of a net's loads (0.72 of 55 ps at 60 um); worst TT estimate times the worst routed ratio for its spread 51.6 ps (run 36: 59.9); hold cells 1900/477/0; setup -35.77 ps after the test-mode hold repair (census)
37,global route,20.33,,6.01,0,,,work tree after 3a32df0 (its clock_slew.tcl is the next commit's),204 hold cells added (2581 in all); wirelength 680940 um
36,detailed route,,,,,0,,3a32df0,2 h 6 min at 12 threads; markers 20146/2842/2135 in the first iterations; clean
36,sign-off,,,-19.7,,,,3a32df0,SIGNOFF FAIL: slack (hold shift and capture TT -4.6 ps and FF -19.7 ps on one APB scan link) and clocks (port skew func SS 45.5 ps against 44.45 on 30 of 1615 port registers; clock slew TT 107.8 ps against 60 on 7 of 11522 pins); ECO 136 delay cells (2817 in all); ECO route held 49 markers
39,clock tree,31.29,0,4.91,,,,1e99408,make signoff from a fresh clone with an empty build folder at 12 threads (4bd7775's flow; run 38 lost with the machine's cache); equal to trial 37: 285 gate leaves; 39 upsized and 34 splits on the whole tree; hold cells 1900/477/0; TT clock slew estimate worst 34.8 ps
39,global route,20.33,,6.01,0,,,1e99408,204 hold cells added by the stage's log (2581 in all by the stages' logs; 3101 by the clock census of the final database); as trial 37
39,detailed route,,,,,0,,1e99408,49 min 45 s at 12 threads; markers 20004/2757/1935/54/6/5/5/0; routed and extracted: port registers -31.4 to +31.1 ps from the mean (SS); register clock-pin slew at TT over 45 ps on 6 pins of one leaf (lane_bank[30] 186 ps); 1 test-mode hold endpoint under 0 (-0.09 ps)
39,eco,25.87,,6.00,,0,,c84c198,18 min; 2 clock buffers for 6 register clock pins over 65 ps (lane_bank[30] 198 ps) and 33 delay cells; 0 test-mode delay cells (the one miss mended by a functional cell); route 133/1/0 markers; misses 0 after round 1; 3134 hold cells in all (census)
39,sign-off,22.53,,1.51,,0,,c84c198,"SIGNOFF PASS (27 passed): make signoff continued from run 39's build at c84c198 (only the ECO key changed); ECO 2 clock buffers and 33 delay cells in one round, route clean; clock power 8.64 mW; standard cells 21.84 mW at virus; IR drop 1.71%; worst clock-pin slew at TT 47.5 ps"
39,release,22.53,,1.51,,0,,c84c198,signoff run --release -j 3 on run 39's ECO database in a checkout beside the locked limits: SIGNOFF PASS (29 passed); lock and record (19 of 19) passed
40,clock tree,21.68,0,5.52,,,,2a61afc,"440 gates: 295 gate leaves and 28 splits by the clock slew repair; hold cells 1874/728/1 (tree, capture, shift); bank leads at FF 38.9 to 76.7 ps, 5 of 12 under 60"
40,global route,20.42,,6.02,0,,,2a61afc,the four RTL mends after release 1.1 (54549 synthesized cells; 440 clock gates); make signoff from a fresh clone with an empty build folder at 12 threads
40,detailed route,,,,,0,,2a61afc,58 min 34 s at 12 threads beside other runs; markers 20617/3343/2313/44/6/6/0
40,eco,12.24,,6.00,,0,,2a61afc,2 clock buffers for 24 register clock pins over 65 ps; 48 delay cells and 18 for test-mode hold; route 86/0 markers; misses 0 after round 1
40,sign-off,12.24,,6.00,,0,,2a61afc,SIGNOFF PASS (27 passed); every own check passed; clock power 8.90 mW; 141.55 mW at virus; IR drop 1.73%; clock cells 1.57% VDD 1.42% VSS; not recorded into runs/signoff.csv
41,eco,12.24,,6.00,,0,,f153155,"make signoff of f153155 in run 40's clone and build folder at 12 threads: only the ECO key changed (its test-mode hold message is FLW-0715); ECO as run 40's, database byte for byte equal"
41,sign-off,12.24,,6.00,,0,,f153155,"SIGNOFF PASS (27 passed); every own check passed; recorded into runs/signoff.csv; clock census 1893 clock cells and 2968 hold cells (equal to the stages' logged counts); clock power 8.90 mW; IR drop 1.73%; clock cells 1.57% VDD 1.42% VSS"
41,release,12.24,,6.00,,0,,592bcc5,"signoff run --release on run 41's ECO database in a checkout beside the locked limits: at -j 3 (begun while make signoff ran its own checks) FAIL in rtl only (fell back to the optimised RTL reading; rtl alone then passed in 215 s); at -j 11 SIGNOFF PASS (29 passed), lock and record (19 of 19) passed"
42,eco,12.24,,6.00,0,0,,c7ccb3e,"make eco of c7ccb3e from a fresh clone and an empty build folder at 12 threads: clock tree +21.68/+5.52 ps, global route +20.42/+6.02 ps with no overflow, route 20617 to 0 markers in 7 iterations, routed +12.36 ps; ECO lines as run 40's; database MD5 differs from run 41's"
42,sign-off,12.24,,6.00,,0,,5f72a49,"make signoff in the same clone with every stage key unchanged: SIGNOFF PASS (28 passed, record 19 of 19); the new test=mbist passed at RTL and gate level; every own check passed; figures as run 41's"
42,release,12.24,,6.00,,0,,5f72a49,"signoff run --release on run 42's ECO database in a checkout beside the locked limits, at -j 11 on an otherwise idle machine: SIGNOFF PASS (29 passed), lock and record (19 of 19) passed, 29 min"
