run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit_note
00a,dfe_lane,synth,,,,,,8446,6117,first synthesis at full size; 964 flops; 9 macros
00b,dfe_lane,place,97.9,0.0,,,,,6117,placed at SS with scan flops and ideal clocks; core 146.9 x 113.9 um
00c,dfe_top,synth,,,,,,70600,7951,first synthesis; 7943 own cells and 8 lanes; LANES stays 8
00d,dfe_top,place,-1.2,-1.2,22.5,,,,19405,placed with the lane's timing view; outline 340.2 x 543.8 um
01a,dfe_lane,cts,,,,,,,,SRAM tap on the clock port; stage stopped at a lead of 25.2 ps at FF against 45
01b,dfe_lane,cts,59.7,0.0,1.2,,,955.7,7374,two delay buffers ahead of the register tree; lead 52.7 ps at FF and 105.2 at SS; 104 hold buffers
02,dfe_lane,route,27.5,0.0,0.0,0,,959.3,7417,decap fill ahead of detailed route; router stopped at 10% of its first pass after 17 minutes
03a,dfe_lane,route,50.2,0.0,-0.7,0,1,959.3,7417,first complete route; one M4 spacing marker at the abutted EVI macros; hold missed at input ports
03b,dfe_lane,route,56.3,0.0,2.7,0,0,965.5,7521,lower EVI macro 144 nm west; hold margin 2 ps at global route; 230 hold buffers
04a,dfe_lane,signoff,56.3,0.0,2.8,0,0,965.5,7521,SIGNOFF FAIL; lvs wells: 294 n-wells cut off by unfilled blockage gaps; no bench; unread reserved inputs; no record row
04b,dfe_lane,signoff,56.3,0.0,2.8,0,0,965.5,7521,blockages removed before fill; lvs passes; figures recorded; SIGNOFF FAIL on the bench and structure items
04c,dfe_lane,signoff,56.3,0.0,2.8,0,0,965.5,7521,SIGNOFF OPEN with eight pending items (bench file missing; reserved inputs unread)
05,dfe_top,grt-trial,,-7352.1,,congested,,,18277,trial global route outside the flow; register block placed in the row 1 channel
04d,dfe_lane,signoff,56.3,0.0,2.8,0,0,965.5,7521,bench builds: bench coverage mutants gatesim pass; power and ir cannot start on the workload name; SIGNOFF FAIL
04e,dfe_lane,signoff,56.3,0.0,2.8,0,0,965.5,7521,workload named: 57.7 mW; IR 1.48% on VDD at u_segment/u_ram against 1.0%; SIGNOFF FAIL
04f,dfe_lane,signoff,56.3,0.0,2.8,0,0,965.5,7521,figures recorded; SIGNOFF OPEN with ir pending (27 passed)
06a,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,own M5 straps at 1.08 um over the 64-word macros; IR 0.70%; SIGNOFF PASS
06b,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,same layout with the committed bench (new read checks); SIGNOFF PASS
07a,dfe_top,place,11.3,0.0,22.5,,,,21001,units moved into their strips after global placement; ideal clocks
07b,dfe_top,cts-trial,,,,,,,,tree builder on the whole net: lanes and clock gates on one macro tree; RSZ-0060 after 6941 hold buffers
07c,dfe_top,cts,1.4,0.0,2.0,,,3782.6,,own register and lane trunks with balanced taps; lane lead 161 to 163 ps at FF; 5429 hold buffers (10.46%)
07d,dfe_top,grt-trial,,,,58532,,,,one congestion iteration; 80% of the marked overflow in zero-capacity gcells at the lanes' pins
07e,dfe_top,grt-trial,,,,54661,,,,the same without hold buffers
07f,dfe_top,grt-trial,,,,,,,,obstruction cut back one pitch around each lane pin; DRT-0073 at pin access
07g,dfe_top,grt-trial,,,,162912,,,,global_route -use_cugr on the same database; wire overflow on 18559 nets
07h,dfe_top,grt-trial,,,,51048,,,,lane abstract with its own shapes in a 2 um band at the pin edges; broadcast repeaters climb over lanes 0 and 2 on M7
08a,dfe_top,place,-13.4,-46.7,22.1,,,,22173,strip cells spread by rank; broadcast root in the middle of the south strip; ideal clocks
08b,dfe_top,grt-trial,0.7,0.0,2.0,17241,,3619.7,,root at the south-west corner (placed +12.9 ps); HB cells for hold: 1811 hold buffers (5.09%); one iteration; scan wires over the lanes
08c,dfe_top,grt-trial,7.0,0.0,2.0,10806,,3493.0,,lane scan ports at the foot of their strip or channel; one iteration; west strip beside row 0
08d,dfe_top,grt,3.2,0.0,-0.7,0,,3610.8,,west strip 22 um (placed +24.3 ps; after the tree +0.6 ps and 1658 hold buffers); global route converged in 11 iterations; 1745 hold buffers (4.91%)
08e,dfe_top,route,,,,0,0,,,detailed route clean after 87 min at 8 threads (iteration 0: 4215 violations)
08f,dfe_top,final,-30.9,-234.1,-51.2,0,,3610.8,,extracted: clock trunks off balance; shift hold -62.9 ps; 9 pins over 150 ps; VDD IR 28.5%
09a,dfe_lane-b0,eco,35.4,0.0,3.5,,0,,,"first B0 ECO: 386 buffers and 16 resizes, 5.35% of the lane's cells without taps (over 4%)"
09b,dfe_lane-b0,eco,54.9,0.0,5.0,,0,990.7,7758,"drivers upsized before buffering: 246 added and 40 resized, 3.80%; whole run fails only record"
09c,dfe_lane-b0,signoff,54.9,0.0,5.0,,0,990.7,7758,whole run with --record: SIGNOFF PASS (28 checks)
08g,dfe_top,signoff,-30.9,-234.1,-67.3,,0,3610.8,,"whole run: SIGNOFF FAIL on slack, transition, clocks, IR (VDD 28.5%, VSS 30.3%) and one crossing bound; DRC clean on 385 of 1925 windows"
10a,dfe_top,grt,-15.6,-34.4,-1.0,0,,3651.8,,M6 bars under lane rows' M8 straps and channel straps first (landings west strip 649/539); clock balanced again on global-route wires (35 delay buffers); 2080 hold buffers (5.77%)
11a,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,rebuilt from an empty build folder at four threads: same figures as 06; SIGNOFF PASS (28 checks)
11b,dfe_lane-b0,signoff,54.9,0.0,5.0,,0,990.7,7758,rebuilt: same figures as 09 (3.80% of cells disturbed); SIGNOFF PASS (29 checks)
11c,dfe_top,place,24.3,0.0,22.1,,,,20834,repeaters off the lanes by repeater tree; chain 3 ports on reg_clk; ideal clocks
11d,dfe_top,cts,0.1,0.0,2.1,,,3472.9,,trunk feed buffers; lane lead 160.6 to 163.0 ps at FF; 1713 hold buffers (5.03%)
11e,dfe_top,grt,2.2,0.0,2.0,0,,3600.8,,clock balanced once on global-route wires (29 delay buffers; later rounds had measured routes left missing); 2064 hold buffers (5.79%)
11f,dfe_top,route-trial,,,,0,231,,,detailed route stalled at 231 violations after 10 passes (about 100 min): 219 on M6 at the lanes' edges against the grid's M6 bars; stopped
11g,dfe_top,route,,,,0,0,,,M6 bars cut back to 1.5 um from the lanes' edges before routing: clean after 83 min at 8 threads (first pass 4249); 0 antenna violations
11h,dfe_top,extracted,-120.8,-9304.2,-81.2,,0,3600.8,,clean route extracted before the fix stage (func; hold SS -129.6 ps); wrong: 131 clock nets read without parasitics (STA-1652); see 12a
12a,dfe_top,extracted,28.3,0.0,-30.3,,0,3600.8,,run 11's clean route with the clock nets renamed before extraction (func; hold SS -21.1 ps); taps 512.1 to 583.1 ps and lane pins 373.6 to 429.2 ps at FF
12b,dfe_top,fix-trial,,,,,,,,extraction and ECO route in one session: 1574097 violations after the first pass; failed
12c,dfe_top,fix-trial,,,,,0,,,split of 11 slow clock wires routed clean on a SPEF from its own session (79 min); failed on STA-1652 in its log
12d,dfe_top,ir-trial,,,,,,,,signoff power and ir on the clean route (nets renamed): 482.2 mW; VDD 4.40% and VSS 2.76% at the lanes' nodes (at most 2%); top cells at most 1.8% and 0.8%
12e,dfe_top,fix,,,,,0,,,one session on the renamed SPEF: 17 clock wires split; 53 delay buffers; repair on placement estimates (543 transition buffers; 713 hold buffers); 3010 nets rerouted clean; taps 559.2 to 597.6 and lane pins 383.2 to 414.8 ps at FF
12f,dfe_top,final,-45.2,-653.0,-26.4,,0,3740.1,,func extracted (hold SS -1.9 ps); shift setup -25.1 ps SS and hold -34.0 ps FF; worst setup is the reset port under set_max_delay with a tree-referred input delay; 2634 hold buffers (6.97%); flat: func -45.2 ps SS and -39.2 ps FF
12g,dfe_top-b0,eco-trial,,,-31.4,,,,,B0 ECO on 12f: 1020 pins over 100 ps and 198 hold endpoints; 612 transition and 241 hold buffers disturb 4.18% of the top's cells (at most 4%); stopped
12h,dfe_top,signoff,-48.9,-657.1,-25.0,0,0,3740.1,,"whole run on 12f: SIGNOFF FAIL; 24 passed incl. DRC and LVS; open slack (reset port first), clocks (port skew 78.3 ps on 3 registers), transition (1 pin 155.5 ps), IR 4.39% and 2.76% at the lanes' nodes; crossings failed on a stale pending row (removed)"
13a,dfe_top,cts,0.1,0.0,2.1,,,3482.7,,reset input delays on the ideal clocks; taps and lane pins evened at SS and FF together (44 and 20 delay buffers); lead 241.5 to 267.5 ps SS and 160.5 to 162.9 FF; 1835 hold buffers (5.37%)
13b,dfe_top,grt,3.7,0.0,-6.5,0,,3643.3,,balance at both corners on global-route wires (34 delay buffers); 2374 hold buffers (6.57%)
13c,dfe_top,route,,,,0,0,,,clean after 76 min at 8 threads
13d,dfe_top,extracted,-2.0,-2.0,-35.3,,0,3643.3,,clean route extracted (func; hold SS -10.0 ps; 703 hold endpoints); taps 756.5 to 875.2 SS and 483.4 to 590.2 FF
13e,dfe_top,fix,-27.0,-132.6,-25.1,,0,3775.5,,17 clock wires split; 45 delay buffers added and 1 taken out; 3428 nets rerouted clean; figures on the fixed route's own SPEF (hold SS +5.7; 155 hold endpoints at FF); 2915 hold buffers (7.53%)
13f,dfe_top,repair-trial,,,,,,,,extracted repair on run 12's fixed route: 1337 transition and 260 hold buffers; detailed route stopped on DRT-1231 (scan flop SI pin without access point)
13g,dfe_top,repair,,,,,0,,,"extracted repair with one site of padding: 1184 nets over 90 ps (1283 buffers), 54 cells sized for setup, 366 hold buffers; 3823 nets rerouted; 2 M2 spacing violations from the sixth pass, clean at the end (88 min)"
13h,dfe_top,final,-28.4,-48.5,-0.1,,0,3909.8,,func extracted (hold SS +18.8 ps); shift setup +687.1 ps SS and hold -7.2 ps FF; 44 pins over 150 ps (worst 218.6 ps at wire4874/A) on nets that the repair stage buffered without wire; 3231 hold buffers (8.06%)
13i,dfe_top,signoff,-28.4,-48.5,-0.15,0,0,3909.8,,"whole run on 13h: SIGNOFF OPEN with 25 passed incl. DRC and LVS; open slack (hold -0.15 ps FF in both modes), clocks (port skew 46.8 ps on 2 registers), electrical (44 pins over 150 ps at SS), IR (tool row) and record"
14a,dfe_top,repair,5.7,,,,0,,,last repair on run 13's repaired route with its own extracted wires and estimates for changed nets: 307 nets over 100 ps (390 buffers); 23 resized for setup; 9 hold buffers; 927 nets rerouted clean in 77 min; stage's own figures; machine replaced before the final stage
15a,dfe_lane,final,53.7,0.0,2.8,0,0,964.7,7512,rebuilt from an empty build folder on a new machine at four threads: same figures as 06
15b,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,whole run on the rebuilt lane: SIGNOFF PASS (28 checks)
15c,dfe_lane-b0,signoff,54.9,0.0,5.0,,0,990.7,7758,B0 ECO on the rebuilt lane: same figures as 09; SIGNOFF PASS (29 checks)
15d,dfe_top,cts,0.1,0.0,2.1,,,3482.7,,rebuilt from an empty build folder: same figures as 13a through global route (13b: 34 delay buffers; hold FF -6.5 ps)
15e,dfe_top,route,,,,0,0,,,detailed route at 12 threads: clean in 20 min
15f,dfe_top,fix,,,,,0,,,same clock figures as 13e (17 clock wires split; 45 delay buffers added and 1 taken out); 3428 nets rerouted clean in 22 min
15g,dfe_top,repair,,,,,0,,,same as 13g (1184 nets over 90 ps; 3823 nets rerouted clean) in 19 min
15h,dfe_top,repair-trial,-28.4,,,,,,,last repair with a port skew step: flow's view found 1745 core_clk port registers and lane 1's at +54.6 ps at SS; one size up on two leaf buffers gave +46.0 ps; transition repair then stopped on EST-0104
15i,dfe_top,repair,4.4,,,,0,,,last repair with one step of leaf driver upsizing (2 drivers; port skew +54.6 to +46.0 ps on the stage's view); 307 nets over 100 ps repaired; 933 nets rerouted clean; stage's own figures
15j,dfe_top,final,-7.6,-12.7,4.3,,0,3955.2,,func extracted (hold SS +18.9 ps); 3 setup endpoints from the register block to row 3's stage; no pin over 150 ps in the flow's report; shift hold -8.0 ps FF (flow's view); 3239 hold buffers (7.99%)
15k,dfe_top,signoff,-7.6,-12.7,,0,0,3955.2,,"whole run on 15j at 12 jobs (41 min): 25 passed incl. DRC, LVS, electrical and port skew; open slack (setup -7.6 ps SS on 3 endpoints; hold met), clocks (one clock pin at 60.011 ps TT against 60), IR (tool row) and record; electrical failed only on its stale pending row (removed)"
16a,dfe_lane,final,53.7,0.0,2.8,0,0,964.7,7512,rebuilt from an empty build folder on a new machine: same figures as 06
16b,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,whole run: SIGNOFF PASS (28 checks); repeated after the bench gained its write_reset run with the same result
16c,dfe_lane-b0,signoff,54.9,0.0,5.0,,0,990.7,7758,B0 ECO on the rebuilt lane: SIGNOFF PASS (29 checks)
16d,dfe_top,place,27.9,0.0,,,,,21374,table command keeps its own copy of a write and a registered window; 8537 synthesized cells of its own
16e,dfe_top,grt,7.8,0.0,-0.5,0,,3748.7,,2187 hold buffers (5.90%)
16f,dfe_top,route,,,,0,0,,,detailed route clean in 22 min
16g,dfe_top,fix,,,,,0,,,20 clock wires split; 72 delay buffers; lead 273.5 ps SS (insertion 255.0) and 142.5 ps FF (insertion 167.6); 3076 nets rerouted clean
16h,dfe_top,repair-trial,-41.6,,,,408,,,2209 cells changed; incremental route of 4341 nets stopped on DRT-1231 at a register the stage had not touched; second try ended at 408 violations in the west and south strips
16i,dfe_top,repair,,,,,0,,,same repair; every signal wire routed again from the global route (30587 nets) clean in 25 min
16j,dfe_top,repair,3.7,,,,0,,,last repair: before -108.7 ps on the new wires; 3 leaf drivers upsized; 379 nets over 100 ps; 787 cells changed; 1227 nets rerouted clean
16k,dfe_top,final,-49.4,-66.1,1.7,,0,4127.6,,func extracted: u_reg_block/credit_init to row 3's credit_init (launch leaf at 70.2 ps clock-pin slew SS); hold SS +17.0; shift setup +722.0 and hold FF +1.7; 3573 hold buffers (8.47%) in the flow's count
16l,dfe_top,signoff,-49.4,-97.5,1.7,0,0,4127.6,,"whole run at 12 jobs (43 min): SIGNOFF OPEN with 26 passed incl. DRC, LVS, electrical and port skew; open slack (9 endpoints), clocks (12 clock pins over 60 ps at TT, worst 81.8 ps), IR (tool row), record"
16m,dfe_top,targets,,,,,,,,"make targets: hold buffers 10.33% of top cell area by holdN names (4347 cells) over 10%; IR sum 1.58% and 2.20%; utilization, outline, channels, M7 tracks, SLVT and clock figures pass; flat timing func setup -49.4 ps SS and hold -6.6 ps FF"
16n,dfe_top,repair-trial,-43.2,-70.1,0.2,,0,4130.2,,scratch trial on 16k (not part of the flow): the far sinks of 3 leaf clock nets with pins over 62 ps at SS moved to a copy of the leaf driver; setup and hold repair; 56 nets rerouted clean; setup still -43.2 ps on credit_init; clock-pin slew at TT not judged (the scratch TT report did not list the gated pins that sign-off reported)
16o,dfe_top-b0,signoff,-49.6,-96.2,3.0,,0,4133.8,,"B0 ECO on 16k: 62 of 29520 cells (0.21%); 110 nets rerouted clean; whole run SIGNOFF FAIL with 26 passed: hold met; open slack (A0's), clocks (A0's), electrical (10 pins over 100 ps at SS, worst 127.9 ps), ir (tool row), record"
17a,dfe_top,grt,2.4,0.0,0.3,0,,3722.9,,credit counts a two-cycle multicycle path with a formal proof; rerun from the placement repair; 2150 hold buffers (5.83%)
17b,dfe_top,route,,,,0,0,,,detailed route clean
17c,dfe_top,fix,28.8,0.0,-47.5,,0,,,before figures on the extracted route; 19 clock wires and 4 clock leaves split; 66 delay buffers; lead 284.4 ps SS and 171.3 ps FF (insertion 255.0 and 167.6); 1576 cells; every signal wire rerouted (28337 nets) clean
17d,dfe_top,repair,-41.3,,,,0,,,before figures; 1231 nets over 90 ps; 2003 cells; 29958 nets rerouted clean
17e,dfe_top,repair-trial,6.0,,,,0,,,first last repair: 383 slow nets split with a lane's pins taken at the lane's middle; whole run stopped after timing: setup -2.3 ps and hold -1.5 ps on one endpoint each; electrical 20 pins over 150 ps (worst 393 ps); 2 clock pins over 60 ps at TT
17f,dfe_top,repair,6.0,,,,0,,,last repair with pins at their shapes: before -44.1 ps; 4 leaf drivers upsized for port skew; 383 slow nets split; 618 nets over 100 ps; 803 cells; 1290 nets rerouted clean
17g,dfe_top,final,1.6,0.0,1.7,,0,4075.6,28948,func extracted; shift hold FF -0.5 ps (flow's view); flat timing func setup -9.8 ps SS and hold -2.6 ps FF; scan shift passes
17h,dfe_top,signoff,-0.1,-0.1,3.4,0,0,4075.6,28948,"whole run at 8 jobs (55 min): SIGNOFF OPEN with 26 passed incl. DRC, LVS, electrical and port skew; open slack (1 endpoint at -0.108 ps), clocks (2 pins over 60 ps at TT, worst 60.405 ps), IR (tool row), record"
17i,dfe_top,targets,,,,,,,,make targets: every target passes; top hold buffers 8.92% (3722 holdN cells); IR sum 1.58% and 2.15%; SLVT top 21.0%
17j,dfe_top,grt-trial,10.2,0.0,1.5,0,,3706.1,,scratch trial (not in the flow): repeater side chosen without scan inputs; 2365 hold buffers; fix stage before +59.6 ps (17c: +28.8); stopped after the fix stage
17k,dfe_top-b0,eco,0.7,0.0,0.7,,0,4091.7,29086,B0 ECO on 17g: 54 pins over 100 ps; 46 slow nets split; 148 cells (0.51%); 268 nets rerouted clean; hold buffers 9.07% of top cell area by the targets script
17l,dfe_top-b0,signoff,-0.1,-0.1,,,0,4091.7,29086,"whole B0 run at 12 jobs: hold met with 10 ps; DRC, LVS, frozen pass; open electrical (4 pins over 100 ps at SS, worst 105.6 ps), slack (A0's -0.092 ps), clocks (60.402 ps at TT, A0 60.405); SIGNOFF FAIL with 26 passed: ir (tool, as A0), slack, clocks and record failed, having no B0 rows when it started; electrical open"
18a,dfe_lane,signoff,,,,,0,,,"make -j3 signoff at 952d0c8: lane unchanged from run 16 (its synthesis stage rerun after a stopped start, same netlist); SIGNOFF PASS 28; B0 SIGNOFF PASS 29"
18b,dfe_top,grt,10.2,0.0,1.5,0,,3706.1,,repeater sides chosen without scan inputs; rerun from the placement repair; 2365 hold buffers (6.39%)
18c,dfe_top,route,,,,0,0,,,detailed route clean
18d,dfe_top,fix,59.6,0.0,-45.2,,0,,,before figures on the extracted route; 17 clock wires and 5 clock leaves split into 7 groups by 30 um reach; 27 delay buffers added and 1 taken out; lead 269.2 ps SS and 141.7 ps FF; 2014 cells; 28526 nets rerouted clean
18e,dfe_top,repair,-60.6,,,,0,,,before figures; 1150 nets over 90 ps; 1777 cells; 29960 nets rerouted clean
18f,dfe_top,repair-trial,,,,,313,,,first last repair: before -10.2 ps; after repair +6.6 ps; incremental route of 1399 nets stuck at 313 violations from iteration 15; stopped
18g,dfe_top,repair,6.6,,,,0,,,last repair routing every signal wire: before -10.2 ps; 903 cells; 30970 nets rerouted clean
18h,dfe_top,final,5.4,0.0,-2.2,,0,4072.1,28983,flow's view func; shift setup +722.8 ps SS; hold -2.2 ps FF on lane 0's tbl_rdata[0] to row 0's stage
18i,dfe_top,signoff,5.4,0.0,-2.3,0,0,4072.1,28983,whole run in make -j3 signoff (48 min): setup met at every corner; hold -2.25 ps FF on 1 endpoint; clocks pass (clock-pin slew 44.4 ps) but failed on the stale pending row; ir tool row; SIGNOFF FAIL 26 passed; make stopped there
18j,dfe_top-b0,eco,,,,,0,,28983,B0 ECO on 18h: 59 pins over 100 ps; 48 slow nets split; 99 cells (0.34%); 179 nets rerouted clean; its whole run not made
19a,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,make -j3 signoff from an empty build on a new machine (a97d0bb; top stages from 5_8 and the B0 ECO at 54095c7): lane rebuilt from synthesis with run 16's figures; SIGNOFF PASS 28; B0 SIGNOFF PASS 29
19b,dfe_top,grt,10.2,0.0,1.5,0,,3706.1,,rebuilt from synthesis: run 18's figures; 2365 hold buffers
19c,dfe_top,fix,59.6,0.0,-45.2,,0,,,same as 18d: 17 clock wires and 5 leaves split; 27 delay buffers; 2014 cells; 28526 nets rerouted clean
19d,dfe_top,repair,6.6,,,,0,,,last repair as 18g: before -10.2 ps; 903 cells; 30970 nets rerouted clean
19e,dfe_top,hold,5.4,0.0,2.3,,0,,,new hold stage on the last repair's extracted wires: before hold -2.2 ps FF on 1 endpoint; 2 hold buffers; 4 nets rerouted clean in 24 min
19f,dfe_top,final,5.5,0.0,2.0,,0,4072.3,28985,flow's view func; shift setup +722.8 ps SS and hold +2.0 ps FF
19g,dfe_top,signoff,5.5,0.0,2.0,0,0,4072.3,28985,whole run in make -j3 signoff (64 min): SIGNOFF OPEN with 28 passed; open ir (tool row; VDD 4.3973% and VSS 2.763%) and record; setup SS +5.451 ps; hold FF +2.011 ps
19h,dfe_top,signoff,5.5,0.0,2.0,0,0,4072.3,28985,second whole run with --record at 8 jobs: same figures; 17 figures written to runs/signoff.csv; SIGNOFF FAIL only on the record pending row that then covered nothing (removed)
19i,dfe_top,flat-timing,-10.5,-19.6,-1.4,,,,,make flat-timing: setup misses on 4 port paths into the west strip whose port delays refer to a lane register in the flat netlist; hold -1.4 ps FF lane 0 read-back to row 0 and -0.9 ps row 3 broadcast to lane 6; scan shift passes on 68 top and 8 lane chains
19j,dfe_top-b0,eco,,,,,0,,28985,first pass on 19f: 58 pins over 100 ps and 7 hold endpoints; 47 slow nets split; 93 cells; 168 nets rerouted clean (48 min)
19k,dfe_top-b0,eco,7.0,0.0,2.6,,0,4094.1,,last pass on the first pass's extracted wires: 101 pins over 95 ps (2 over 100; worst b0_split_11/A 113.9 ps); 72 nets split; 92 cells; 185 of 28985 cells (0.64%) in both passes; 186 nets rerouted clean; flow's view 2 pins over 100 ps (b0_last_split_60/A 100.72 ps)
19l,dfe_top-b0,signoff,7.0,0.0,-0.4,0,0,4094.1,29147,whole B0 run in make -j3 signoff (50 min): SIGNOFF FAIL with 27 passed; failed slack (hold -0.356 ps FF on 2 endpoints) and electrical (2 pins over 100 ps; worst 100.7 ps); open ir (tool row) and record
19m,dfe_top,targets,,,,,,,,make targets by hand: every A0 target passes; B0 after the report-name fix: every target passes (hold buffers top 9.34%); top hold buffers 9.33% (3923 holdN cells); SLVT top 20.5% and engine 18.0%; IR sum 1.58% and 2.15%
20a,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,make -j3 signoff from an empty build on a new machine (eadcff5; top hold stage at 28b1480): lane as run 19; SIGNOFF PASS 28; B0 SIGNOFF PASS 29
20b,dfe_top,grt,10.2,0.0,1.5,0,,3706.1,,rebuilt from synthesis: run 19's figures; 2365 hold buffers
20c,dfe_top,hold,5.4,0.0,5.8,,0,,,hold stage with 9 ps at 81 boundary clock pins: before -2.2 ps FF on 1 endpoint; 11 cells; 21 nets rerouted clean; hold in the flow's view of 6_final at the clock's 5 ps
20d,dfe_top,signoff,5.5,0.0,4.1,0,0,4073.2,28994,whole run in make -j3 signoff: SIGNOFF OPEN with 29 passed; open ir alone (tool row; VDD 4.3973% and VSS 2.763%); setup SS +5.451 ps; hold FF +4.068 ps
20e,dfe_top,flat-timing,5.5,0.0,-0.9,,,,,"make flat-timing with ports referred to the top's own register: setup met (func SS +5.5 ps; shift +722.8 ps); hold -0.9 ps FF on 1 endpoint (row 3 broadcast bit 87 into lane 6; the lane's view reads +7.8 ps); scan shift, xcheck and formal pass"
20f,dfe_top,targets,,,,,,,,A0 part of make targets by hand: every target passes; top hold buffers 9.35% (3932 holdN cells); SLVT top 20.5% and engine 18.0%; IR sum 1.58% and 2.15%; the IR stand-in fails at 230 mW and the reserved-track fault fails as they must
20g,dfe_top-b0,eco,,,,,1,,28994,first pass with 13 ps at 143 boundary clock pins: 58 pins over 100 ps; 47 slow nets split; 103 cells (0.36%); 188 nets rerouted; 1 short on M6 between u_table_command/net5951 and lane 0's edge stopped the stage
20h,dfe_top-b0,eco,,,,,3,,28994,first pass again with the router's retry of named nets: the short on u_table_command/net5951 at lane 0's west edge came back twice (2 then 3 shorts on M6); stage stopped after 65 min; B0 last pass and whole run not run
21a,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,rebuild on a new machine after the register port change (e29557f): lane layout as run 20; SIGNOFF PASS 28 after the bench figures were recorded again; B0 SIGNOFF PASS 29 (setup +54.9 ps; hold +5.0 ps)
21b,dfe_top,grt,1.1,0.0,0.7,0,,3811.5,,rebuilt from synthesis on the changed RTL; 2428 hold buffers
21c,dfe_top,last_repair,5.1,0.0,,,0,4162.8,,last repair on its estimates; its routed wires read setup -18.2 ps at SS (row 3 broadcast to lane 7 behind a hold buffer)
21d,dfe_top,hold,-20.4,-26.6,0.6,,0,4246.7,,hold stage with setup sizing first (+3.0 ps on estimates) and 14 ps at the lane clock pins; routed: setup -20.4 ps (desc_valid[4] to desc_ready); shift hold -139.8 ps SS at SE pins from scan_en
21e,dfe_top,last_eco,5.0,0.0,0.7,,0,4247.8,,5_11_last_eco (04f8b12): 3 delay cells on scan_en; 17 gates sized; 5 hold buffers; 24 cells and 48 nets rerouted clean; shift hold +13.3 ps SS; hold buffers 9.59%
21f,dfe_top,flat-timing,-10.9,-34.3,1.0,,,,,A0 sessions by hand: func setup -10.9 ps SS on 5 endpoints (row 3 broadcast into lane 7; the view lacks the early derate on the lane's clock tree); hold +17.1 ps SS and +1.0 ps FF; shift setup +664.2 ps
21g,dfe_top,signoff,-1.1,-1.1,1.0,0,0,4247.8,,whole run (restarted with the reset crossing listed for shift): SIGNOFF FAIL with 26 passed; slack -1.1 ps SS on desc_data[130] (flow read +4.3 ps); port skew 48.8 ps against 44.45 ps; record (changed design); ir open (tool row)
21h,dfe_top-b0,eco,-32.8,-68.5,-3.8,,0,4282.9,,first pass 13 and 18 ps at 497 boundary clock pins; 53 slow nets split; 207 cells; last pass 129 more (336 in all; 1.10%); both routed clean; setup lost on row 0 broadcast into lane 1 behind two hold buffers on the shared trunk
21i,dfe_top-b0,signoff,-32.8,,-4.7,0,0,,,"whole B0 run SIGNOFF FAIL on clocks with slack, electrical, ir and record open: setup -32.8 ps SS on 6 endpoints; hold -4.7 ps FF on 2; 4 pins over 100 ps (worst a clock leaf input 117.5 ps); port skew 47.9 ps; DRC; LVS; frozen and equiv pass"
21j,dfe_top,flat-timing,-61.0,-208.9,-4.7,,,,,B0 sessions by hand: func setup -61.0 ps SS (row 0 broadcast into lane 1); hold -4.7 ps FF func and shift; hold +11.0 ps SS; shift setup met
22a,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,whole runs again on the bench with the read-back tests (c0f61c6 and b19a552): SIGNOFF PASS 28; B0 SIGNOFF PASS 29; mutants 30 of 30 and 19 of 20
22b,dfe_top,trim,11.6,0.0,-7.7,,0,4129.3,,first trim on run 21's routed top: 1650 hold buffers out charged at their own delay; routed: hold -7.7 ps FF and 205 pins over 150 ps behind delay cells and lane outputs; not kept
22c,dfe_top,trim,11.2,0.0,2.0,,0,,,5_13_trim (e008869): 25 delay buffers ahead of early clock leaves and 7 leaves sized up (port skew within 30.7 ps in the flow); 919 of 5230 hold buffers out; lane clock pins at 39 ps setup uncertainty; 232 cells and 407 nets rerouted clean
22d,dfe_top,trim_hold,8.0,0.0,3.6,,0,4195.7,30015,5_15_trim_hold (fad0874) on the trim's routed wires: hold -8.1 ps FF before; 86 hold buffers; 133 cells rerouted clean; final view func wns SS -0.8 ps hold FF +4.5 ps
22e,dfe_top,signoff,-7.6,-7.6,4.5,0,0,4195.7,30015,whole run: SIGNOFF FAIL 26 passed; clocks failed on its stale pending row alone (port skew 30.0 ps passes); slack -7.6 ps SS on desc_valid[5] to lane 5's credit counter; record; ir open (tool row)
22f,dfe_top,flat-timing,-7.6,-7.6,2.8,,,,,A0 sessions by hand: func setup -7.6 ps SS (desc_valid[5]); paths into lanes +10.6 ps; hold +2.8 ps FF and +9.6 ps SS; shift met
22g,dfe_top-b0,eco,7.7,0.0,2.8,,0,4215.9,,both passes 200 cells (0.67%); 3 hold endpoints short before the first pass; 43 slow nets split; routed clean; flow view with 10 ps uncertainty
22h,dfe_top-b0,signoff,0.6,0.0,3.0,0,0,4215.9,30198,whole B0 run: SIGNOFF FAIL 27 passed; slack failed only on run 21's stale pending row (slack alone then passed: setup +0.6 ps SS; hold +3.0 ps FF); port skew 30.1 ps; electrical open (clock leaf input 112.7 ps); ir (tool row); record (no row)
22i,dfe_top,flat-timing,-2.2,-2.2,0.1,,,,,make flat-timing (all eight sessions): A0 as 22f; B0 func setup -2.2 ps SS (row 0 broadcast into lane 1 through a hold buffer at the row register); B0 hold +0.1 ps FF and +4.6 ps SS; shift met
25a,dfe_top,synth,,,,,,,8556,register port change (d89d704): stale requests told from the reg_req pin in the core domain; 8556 top cells of its own (run 21: 8878)
25b,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,lane stages skipped on their content; whole runs on the bench with the four reset sweeps (38506ac): SIGNOFF PASS 28; B0 SIGNOFF PASS 29; mutants 30 of 30 and 19 of 20
25c,dfe_top,cts,7.3,0.0,2.1,,,,,rebuilt from synthesis with RVT HB4 delay cells and the south taps split at their median (1673af7): 1821 HB4xp67_ASAP7_75t_R hold cells and no LVT one
25d,dfe_top,grt,10.1,0.0,2.0,0,,3719.0,,1861 hold buffers (5.11%); run 21: 2428
25e,dfe_top,route,,,,,0,,,detailed route clean in 12 minutes
25f,dfe_top,hold,3.5,,-23.5,,0,,,5_9: hold repair inserted nothing for 21 descriptor inputs of lanes 1 and 3 (RSZ-0064); 5_11 ended at hold -23.6 ps
25g,dfe_top,trim,11.1,,-42.0,,0,,,5_13 at the FF session's port reference (3c6ae8b): 472 of 3265 hold buffers out; hold -42.0 ps on 63 endpoints left
25h,dfe_top,trim_hold,-60.7,,4.3,,0,,,first 5_15 with delay cells ahead of short D pins charged 55 ps at SS: final view setup -60.7 ps through three of them (82 to 115 ps each); not kept
25i,dfe_top,trim_hold,-50.6,-1451.2,4.3,,0,4218.9,,5_15 with 120 ps a cell (3be4146): 55 delay cells; routed clean; final view func wns SS -50.6 ps hold FF 4.3 ps
25j,dfe_top,signoff,-41.1,-1020,-0.4,,,,,slack clocks and electrical alone: setup -41.1 ps SS on 42 endpoints (desc_data[20] through three RVT hold cells); hold -0.42 ps FF on 2; clocks pass (port skew 42.3 ps); electrical pass
25k,dfe_top,targets,,,,,,,,A0 part of scripts/targets.py by hand: top hold buffers 7.67% (3171 cells); lane clock pins worst -18.9 ps SS and +17.3 ps FF; SLVT engine 18.1%; IR not measured (solver not rerun)
26a,dfe_top,synth,,,,,,,8575,register port change (5027bcd): stale flag set by the pin or the port's request and cleared after two quiet cycles; drop on its own synchronized line; 8575 top cells of its own counted in the synthesized netlist
26b,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,lane stages skipped on their content; whole runs on the bench with the two new sweeps (ca8629e): SIGNOFF PASS 28; B0 SIGNOFF PASS 29; mutants 30 of 30 and 19 of 20
26c,dfe_top,cts,11.8,0.0,2.2,,,3568.1,,rebuilt from synthesis; 1724 hold buffers (4.93%)
26d,dfe_top,grt,9.1,0.0,0.8,0,,3742.1,,1769 hold buffers (4.82%); run 25: 1861
26e,dfe_top,route,,,,,0,,,detailed route clean in 21 minutes beside the lane's sign-off runs
26f,dfe_top,hold,0.1,,-19.5,,0,,,5_9 stopped twice at GRT-0116 in its incremental global route (204 nets); with -allow_congestion on both ends (ec375ed and its follow-up) the detailed route went from 285 to 0 violations
26g,dfe_top,trim,12.3,,-29.6,,,,,5_13: port skew worst +27.1 ps FF (run 25: +46.1 ps SS); 998 of 4213 hold buffers trimmed; hold -29.6 ps on 126 endpoints at the FF reference left to 5_15
26h,dfe_top,trim_hold,11.3,,-12.1,,0,,,5_15 with the setup guard (fc631c3): setup sizing from -47.5 to 11.3 ps at the SS reference; guard changed nothing; hold -12.1 ps on 93 endpoints with 135 left short for setup; routed clean
27a,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,rebuilt from empty build folders with run 06's figures; whole runs on the bench with the cut-request sweep (88ed2e6): SIGNOFF PASS 28; B0 SIGNOFF PASS 29 (hold +5.0 ps FF); mutants 30 of 30 and 19 of 20
27b,dfe_top,synth,,,,,,,8590,stale flag cleared on the port's request falling once the pin was seen low on two cycles (8203df0); 8590 top cells of its own
27c,dfe_top,cts,4.9,0.0,2.0,,,3579.7,,1699 hold buffers (4.84%)
27d,dfe_top,grt,-11.9,-136.6,-18.1,0,,3755.8,,repair ended short on setup and hold; 2174 hold buffers (5.91%); 78 pins over 150 ps; run 26: +9.1 and +0.8 ps
27e,dfe_top,route,,,,,0,,,detailed route clean in 27 minutes
27f,dfe_top,last_repair,9.6,,,,0,,,5_4: 998 hold endpoints before; 5_5: setup -47.1 ps before; 5_7 after: setup 9.6 ps and 67 hold endpoints over; each routed clean
27g,dfe_top,hold,0.4,,-13.3,,153,,,5_9: 153 spacing violations between clock wires and the rails on M1 and M2 left by both retries; stage stopped; rerun with the clock reroute (2be4ea0)
28a,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,rebuilt from empty build folders with run 06's figures: SIGNOFF PASS 28; B0 SIGNOFF PASS 29
28b,dfe_top,grt,-11.9,-136.6,-18.1,0,,3755.8,,from synthesis on the RTL of 8203df0 with the same figures as run 27 up to global route; 2174 hold buffers (5.91%)
28c,dfe_top,route,,,,,0,,,detailed route clean in 2350 s beside the lane's sign-off runs
28d,dfe_top,last_repair,8.7,,,,0,,,5_4 takes the double spacing off 49 clock root nets (918191b); 5_4 to 5_7 each routed clean; 5_7 after: setup 8.7 ps and 63 hold endpoints over
28e,dfe_top,hold,-0.8,,-14.0,,0,,,5_9: 62 cells changed and 124 nets routed again; 120 violations after the first pass then 6 then 0 in 1367 s; run 27: 153 left
28f,dfe_top,last_eco,12.2,,-14.0,,0,,,5_11: 7 cells changed; routed clean
28g,dfe_top,trim,-7.3,,-22.2,,0,,,5_13: 555 of 3421 hold buffers trimmed; port skew +46.4 ps at SS on 1 of 1745 registers after two rounds; 252 cells changed and 459 nets routed clean
28h,dfe_top,final,-37.3,-279.6,4.2,,0,4222.8,,5_15 routed clean with setup 6.9 ps and hold 3.7 ps in its own view; the final view reads desc_data[25] into lane 0's west strip through three RVT hold cells at -37.3 ps; 2580 hold buffers (6.24%)
28i,dfe_top,signoff,-33.4,-203.7,3.8,0,0,4222.8,30636,"whole run SIGNOFF OPEN: 27 passed; open: slack (17 of 8433 endpoints at SS; desc_data[25] into lane 0's west strip), ir (tool row; VDD 4.3974% and VSS 2.7633% at the lanes' nodes), record (run 20's figures); hold +3.8 ps FF; port skew 39.3 ps SS"
28j,dfe_top,targets,,,,,,,,A0 part of scripts/targets.py by hand: lane clock pins at SS miss (lane 0 at -66.8 ps against 44.5 ps); hold buffers 7.42%; SLVT engine 18.3%; IR lane plus top VDD 1.58% and VSS 2.12%; make scan-shift passes on both levels
28k,dfe_top-b0,signoff,6.2,,3.0,0,0,4247.4,,"B0 ECO 274 of 30636 cells (0.89%) routed clean; whole B0 run SIGNOFF OPEN with 28 passed, slack passed, open on 2 pins over 100 ps at SS (105.2 and 102.1 ps), ir (tool row) and record; flat timing: A0 setup -33.4 ps, B0 setup +6.2 ps, hold met in both"
29a,dfe_lane,signoff,53.7,0.0,2.8,0,0,964.7,7512,make -j2 signoff at d9f6dca on run 28's build folders: lane stages skipped with inputs unchanged; SIGNOFF PASS 28; B0 SIGNOFF PASS 29
29b,dfe_top,final,-37.3,-279.6,4.2,,0,4222.8,,5_9 5_11 5_13 5_15 ran again on a changed comment in clock_reroute.tcl and wrote run 28's databases; 5_9 clean in 913 s; 6_final skipped
29c,dfe_top,signoff,-33.4,-203.7,3.8,0,0,4222.8,30636,"whole run SIGNOFF OPEN as run 28: 27 passed; open: slack (17 of 8433 endpoints at SS), ir (tool row; VDD 4.3974% and VSS 2.7633%), record; 53 min beside the B0 ECO"
29d,dfe_top-b0,signoff,6.2,,3.0,0,0,4247.4,,"B0 ECO 274 of 30636 cells (0.89%) routed clean; whole B0 run SIGNOFF OPEN as run 28: open on 2 pins over 100 ps (105.2 and 102.1 ps), ir (VDD 4.4007% and VSS 2.7653%) and record"
29e,dfe_top,targets,,,,,,,,own checks of make signoff: xcheck formal scan-shift pass; flat-timing fails on A0 setup -33.4 ps; targets fails on lane clock pins at SS (A0 -66.8 ps and B0 -65.9 ps against 44.5 ps); B0 top hold buffers 7.71%; make exits 2 after 194 min
