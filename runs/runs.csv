run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
trial_n16,3624429,synthesis,,,,,,84260,18283,first synthesis of the full RTL at N = 16 (area includes the macros)
trial_n16,3624429,placement,-422.1,-6414,18.7,,,83620,,no timing repair in placement; worst paths from pair_tvalid through the frame and map control
place_n14,b2ee3cf,synthesis,,,,,,77461,17500,N = 14 with the control timing fix (area includes the macros)
place_n14,b2ee3cf,placement,-103.5,-11063,,,,77384,,before setup repair
place_n14,b2ee3cf,placement,-20.2,-220,19.9,,,77384,,after setup repair at SS; SLVT 4.8%; utilization 53.8%
flow_n14,b2ee3cf,cts,-293.8,-16454,-55.3,,,,,after the tree with split clock gates and before repair; gating check on the pose gate's enable
flow_n14,b2ee3cf,cts,11.4,0,8.3,,,85346,19718,after setup repair at SS and hold repair at FF (5918 hold buffers); insertion 237.6 to 307.3 ps at SS (placement estimate)
flow_n14,b2ee3cf,global_route,-26.1,-1239,-0.8,0,,,,before incremental repair; M2 40.9% used; repair_design then left ICG enable slews over 320 ps
flow_n14,b2ee3cf,global_route,-3.0,-9,-5.2,0,,,19758,after repair_design with a 10% slew margin and setup and hold repair; 0 overflow after 3 extra iterations
flow_n14,b2ee3cf,route,,,,0,2,,,52 min on 8 threads; 2 M4 spacing markers at the abutted 256x34 stacks
flow_n14,b2ee3cf,final,-44.1,-609,-4.9,0,2,85800,19758,extracted at SS and FF; 7 pins over the 320 ps slew limit; sign-off run agrees to the picosecond
flow_n14_b,b2ee3cf,placement,-158.0,-14428,,,,77296,,second layout: stack gap of 1.08 um and M5 straps every 2.7 um; before setup repair
flow_n14_b,b2ee3cf,placement,-4.5,-4,19.7,,,77296,18826,after setup repair at SS; SLVT 4.7%
flow_n14_b,b2ee3cf,cts,-171.5,-24809,-61.8,,,,,after the tree and the skew trim (1146 groups behind a buffer) and before repair
flow_n14_b,b2ee3cf,cts,16.0,0,5.9,,,,19968,after repair with a 30 ps setup margin (6484 hold buffers); insertion 251.2 to 330.7 ps at SS (placement estimate)
flow_n14_b,b2ee3cf,global_route,-8.3,-18,-9.3,0,,,,before repair; 0 overflow after 3 extra iterations; repair_design at 25% slew margin added 84 buffers on 42 nets
flow_n14_r2,b9276cc,placement,-4.5,-4,19.7,,,77296,,with the fixes of the first sign-off run; SLVT 4.7%
flow_n14_r2,b9276cc,cts,16.0,0,5.9,,,,,after setup repair at SS (30 ps margin) and hold repair at FF
flow_n14_r2,b9276cc,global_route,26.1,0,7.1,0,,,20291,after repair with 45 ps setup and 15 ps hold margins; the run was stopped here
signoff_clean,3e734c3,placement,-4.5,-4,19.7,,,77296,18826,make signoff from a clean checkout; after setup repair at SS
signoff_clean,3e734c3,cts,28.7,0,4.4,,,,19719,gate-copy tree buffers moved towards their loads and median trim; 5817 hold buffers; insertion 240.7 to 294.5 ps at SS (placement estimate)
signoff_clean,3e734c3,global_route,26.2,0,4.4,0,,,20025,after repair with 45 ps setup and 15 ps hold margins; 2555 hold buffers
signoff_clean,3e734c3,route,,,,,0,,20025,0 violations after the fourth pass
signoff_clean,3e734c3,final,-0.5,-0.5,1.5,,0,89183,20025,sign-off: 1 setup endpoint at SS; 5 slew pins (328.5 ps); VSS IR drop 2.30%; clock skew 50.8 ps SS and 41.8 ps FF
signoff_clean_eco,bddcb94,eco,-0.5,-0.5,3.7,,,,20026,ECO stage on the routed layout of signoff_clean: 2 buffers for slew and 1 resize; every signal wire routed again (0 violations)
signoff_clean_eco,bddcb94,final,5.0,0,1.1,,0,89185,20026,sign-off OPEN: 27 passed; VSS IR drop 2.30% open; clock skew 50.6 ps SS and 41.8 ps FF; recorded in runs/signoff.csv
signoff_rc1,9002c19,placement,-9.5,-48.8,19.7,,,77267,18825,make signoff from a clean checkout with the SRAM grid halo of 1.62 um; after setup repair at SS
signoff_rc1,9002c19,cts,10.4,0,7.2,,,85162,19713,5834 hold buffers
signoff_rc1,9002c19,global_route,44.9,0,12.8,0,,89903,20077,two repair rounds: round 1 left +16.1 ps and -21.6 ps after legalization and routing; 3558 and 1019 hold buffers
signoff_rc1,9002c19,route,39.8,,4.7,,0,,20077,0 violations; extracted in the ECO stage; 5 slew pins over 320 ps
signoff_rc1,9002c19,eco,37.9,0,6.7,,0,89919,20078,12 hold buffers (8 ps margin) and 4 buffers and 1 resize for slew; every signal wire routed again (0 violations)
signoff_rc1,9002c19,final,37.9,0,9.9,,0,89919,20078,sign-off FAIL on the stale IR pending row alone (VSS 0.74% and VDD 0.71%); clock skew 79.5 ps SS and 65.4 ps FF; port skew 41.4 ps
signoff_rc2,ac65452,final,37.9,0,9.9,,0,89919,20078,make signoff from a clean clone of ac65452: SIGNOFF PASS (28 passed); every figure of the report equals signoff_rc1's; runs/signoff.csv written again unchanged
tree_11_base,3cee6b0,cts,10.75,0,7.40,,,,,1.0 tree with the chains stitched again by leaf (uncommitted scan_order.tcl); 2538 hold buffers at the tree stage (443 scan)
tree_11_base,3cee6b0,global_route,39.49,0,14.98,,,,,same tree at global route: 4245 hold buffers (1074 scan; 1142 SRAM; 1117 ports; 912 other)
tree_11_t5,bb4973f,cts,15.56,0,5.50,,,81318,,kept trial: arrival 234.1 to 296.2 ps before the trim; 1969 hold buffers at the tree stage (383 scan; 560 SRAM; 802 ports)
signoff_rc3,bb4973f,global_route,27.65,0,14.96,0,,83011,19576,two repair rounds with 1383 and 164 hold buffers
signoff_rc3,bb4973f,eco,31.7,0,9.0,,,83011,,nothing to repair; the database written after extraction had lost the router's patches
signoff_rc3,bb4973f,final,31.7,0,9.0,,,83011,,sign-off FAIL on routing; drc and lvs from the lost patches and six short wire ends
signoff_rc3,383d717,final,31.66,0,9.04,,0,83011,,ECO stage copies the routed database; SIGNOFF PASS (28 passed); 3516 hold buffers; clock skew 63.5 ps SS and 44.3 ps FF; port skew 32.6 ps; 75.36 mW
signoff_rc4,383d717,final,31.66,0,9.04,,0,83011,,make signoff from a clean clone of 383d717: SIGNOFF PASS (28 passed) and --release PASS (29 passed); every figure equals signoff_rc3 except the RTL simulation time; own check scan_shift timed out under load and passed when run alone
eco_rc1,74dc51a,eco,31.6,0,9.0,,0,83030,,functional ECO of 1.2 on signoff_rc4's build: 19 cells added; 39 nets routed around held wires; 13 min 21 s on 8 threads; no router violation
eco_rc1,74dc51a,final,31.58,0,9.04,,4,83030,,SIGNOFF FAIL gae_eco on routing alone: 4 M3 corner-spacing faults between new and held wires; floorplan own check could not read the 1.1 floorplan database
eco_rc2,d345a34,eco,31.6,0,9.0,,0,83030,,routing in rounds: 8 faults naming a touched net after round 1 and none after round 2; about 17 min on 8 threads with placement taken from eco_rc1
eco_rc2,d345a34,final,31.58,0,9.04,,0,83030,,SIGNOFF PASS gae_eco (29 passed): 19 cells added; 0 moved; 39 nets rerouted; own checks passed; power 75.36 mW
signoff_rc6,3a46358,final,31.66,0,9.04,,0,83011,,make signoff from a clean clone of 3a46358: 1.1 rebuilt with DEF and netlist byte for byte those of signoff_rc4; SIGNOFF PASS gae (28 passed); final database 1 h 49 min after the start
signoff_rc6,3a46358,eco,31.58,0,9.04,,0,83030,,ECO half of the same run: SIGNOFF PASS gae_eco (29 passed); ECO DEF and netlist byte for byte those of eco_rc2; own checks and read-back passed; make signoff exit 0 after 3 h 23 min
signoff_rc6b,f19738c,eco,31.58,0,9.04,,0,83030,,gae_eco sign-off with the new 1.2 bench on signoff_rc6's build: SIGNOFF FAIL on gatesim alone; the PRDATA watch saw random start values before the first APB reset
signoff_rc6b,23013a6,eco,31.58,0,9.04,,0,83030,,the same with the watch starting after the first APB reset: SIGNOFF PASS gae_eco (29 passed) and --release PASS (30 passed)
eco_stage_11,6377a55,eco,36.5,,12.0,,0,,,in-place ECO stage on the 1.1 routed layout of signoff_rc6 with margins raised to 35 and 12 ps: 11 hold buffers added and one flop swapped to SLVT; 27 nets rerouted in two rounds; about 22 min on 6 threads after two fixed faults and a check killed at 42.7 GB
signoff_rc7,6377a55,placement,13.73,0,19.85,,,77615,,first 1.3 build; make signoff from a clean clone; 51 islands on a derived outline; cells without the 1836 spares and ties
signoff_rc7,6377a55,cts,29.81,0,8.70,,,,,
signoff_rc7,6377a55,grt,25.73,0,14.94,0,,83228,,after two repair rounds
signoff_rc7,6377a55,eco,44.2,0,8.64,,0,,,ECO stage repaired in place: 5 buffers added for 4 slew pins and hold 3.7 ps; 9 nets rerouted in one round; 13 min 35 s; flow to the final database 1 h 56 min
signoff_rc7,6377a55,signoff,44.20,,10.05,,0,85069,37138,SIGNOFF FAIL gae on goals alone (die area 37138 over 36902); 27 checks passed; the outline was derived from the 1.2 netlist; fixed in 0a838d7
outline_check,0a838d7,grt,42.66,0,14.82,0,,,,frozen outline set directly: die 219.024 x 168.480 um; 49 islands; floorplan check and signoff --early passed; stopped after global route
eco_trial_13,2b793bf,eco,39.0,0,12.0,,0,85091,37138,in-place ECO stage on the routed database of signoff_rc7 with margins 50 and 12 ps: 27 cells added and 20 resized and moved; 122 nets rerouted in two rounds; 40 min 46 s under load; sign-off 28 passed and failed goals on the inherited die area only
signoff_rc8,dc74833,grt,42.75,0,15.01,0,,83380,,frozen outline; after two repair rounds; 40 min 13 s
signoff_rc8,dc74833,route,28.3,,5.4,,0,,,0 violations after 8 iterations; 1 h 43 min 15 s; 31.8 GB peak
signoff_rc8,dc74833,eco,28.34,0,8.28,,0,,,ECO stage repaired in place: 11 hold buffers; 22 nets rerouted in one round; 17 min 9 s; flow to the final database 3 h 12 min 58 s
signoff_rc8,dc74833,signoff,28.34,,11.90,,0,85155,36901,SIGNOFF PASS gae 28 passed; 1764 spares and ties among the placed cells; release 1.3
eco_trial_rc8,4513c16,eco,28.3,,5.4,,,,,ECO stage on the routed database of signoff_rc8 with margins 50 and 12 ps: setup repair stopped with RSZ-0074 on net _001459_ (global route reaches 2 of 4 pins); no change list; two changes to the repair session tried and not kept
signoff_rc9,7df8553,grt,6.74,0,15.01,0,,83858,,revision 0x03 RTL on the frozen outline; after two repair rounds; 22 min 31 s
signoff_rc9,7df8553,route,21.7,,9.3,,0,,,0 violations after 8 iterations; 54 min 48 s; 32453 MB peak
signoff_rc9,7df8553,eco,21.7,,9.3,,,,,ECO stage stopped with DPL-0033: the M2 clearance search moved a resized flop onto two cells outside its collected region
signoff_rc9,4a8d423,eco,21.68,0,7.30,,0,,,ECO stage taken on from the routed database: 1 buffer and 1 resize for 5 slew misses; 7 nets rerouted in place in two rounds; 16 min 4 s; stages to the final database 1 h 49 min 6 s
signoff_rc9,4a8d423,signoff,21.68,,10.08,,0,85623,36901,SIGNOFF PASS gae 28 passed; 1764 spares and ties among the placed cells; release 1.4
signoff_rc10,4a8d423,grt,7.46,0,14.47,0,,,,one-pass rebuild of release 1.4; synthesis floorplan and placement byte for byte those of signoff_rc9
signoff_rc10,4a8d423,route,,,,,,,,killed for memory at 19:34 in the 3rd optimization iteration (5393 violations after the 2nd) while an ECO trial routed beside it
eco_trial_rc9,4a8d423,eco,21.7,,9.3,,,,,ECO stage on the routed database of signoff_rc9 with margins 50 and 12 ps at 4 threads: no RSZ-0074; 18 setup endpoints; 7 cells added; 34 nets; stopped in its second routing round
cts_repeat,607492b,cts,20.92,0,4.61,,,,,make cts FLOW_THREADS=8 twice from the placed database of signoff_rc9 with the mirroring in its own session: 4_cts.odb identical
signoff_rc11,607492b,cts,20.92,0,4.61,,,,,4_1_tree 4_2_repaired and 4_cts byte for byte those of the two cts_repeat runs
signoff_rc11,607492b,grt,6.60,0,14.45,0,,,,1912 hold buffers at global route (1745 and 167)
signoff_rc11,607492b,route,,,,,0,,,0 violations after 8 iterations; 32321 MB peak
signoff_rc11,607492b,eco,20.6,,8.4,,1,,,11 slew misses; 5 buffers on long wires; 10 nets; stopped with FLW-0089 after round 1 (M3 short with a held net)
signoff_rc11,0ffa3e6,eco,20.6,,8.4,,1,,,taken on: four rounds under 10 13 and 15 obstructions each left a fault next to the same sinks; stopped with FLW-0089 after round 4 in 81 min
late_gate_trial,607492b,grt,6.81,0,14.93,0,,,,leaf buffers before a single late clock gate removed (1): spread at global route 73.4 against 73.8 ps; 2114 hold buffers against 1912; not taken
eco_release_trial,0ffa3e6,eco,20.6,,8.4,,,,,ECO rounds that also route the held nets named in a fault (from their global routes) on signoff_rc11's routed database: round 2 router 0 violations but 6 check faults; round 3 11 check faults; not converged; not taken
signoff_rc12,177a6d7,cts,20.92,,4.61,,,,,new machine; same figures as signoff_rc11
signoff_rc12,177a6d7,grt,6.60,,14.45,0,,,,same figures as signoff_rc11
signoff_rc12,177a6d7,route,,,,,0,,,38091 after the first iteration; 2 h 1 min 54 s; 32918 MB peak; about half the speed of signoff_rc11's machine
signoff_rc12,e901077,eco,20.6,,8.4,,,,,sizing cleared the 11 slew misses with 2 resizes but clobbered the cells' record so every cell looked changed; stopped by hand after 40 min
signoff_rc12,f42702a,eco,20.6,,8.4,,,,,2 drivers resized and no buffer; 7 nets; round 1 7 check faults; round 2 M3 short of _007072_ with held net7767 near the same sinks as signoff_rc11; stopped by hand; full route started by hand
signoff_rc13,77f6431,eco,20.4,,8.3,,0,,,on the routed database of signoff_rc12; 2 resizes in place and 8 released nets (15 touched); incremental detailed route 144 -> 0 violations in 52 min 13 s; 31592 MB peak; stage 72 min 27 s
signoff_rc13,77f6431,signoff,20.4,,10.2,,0,85592,12581.4,SIGNOFF PASS gae 28 passed; own checks passed; clock skew 64.6 ps (own check 72.6 ps); port skew 30.9 ps; 75.63 mW
