run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
trial_n16,3624429,synthesis,,,,,,84260,18283,first synthesis of the full RTL at N = 16 (area includes the macros)
trial_n16,3624429,placement,-422.1,-6414,18.7,,,83620,,no timing repair in placement; worst paths from pair_tvalid through the frame and map control
place_n14,b2ee3cf,synthesis,,,,,,77461,17500,N = 14 with the control timing fix (area includes the macros)
place_n14,b2ee3cf,placement,-103.5,-11063,,,,77384,,before setup repair
place_n14,b2ee3cf,placement,-20.2,-220,19.9,,,77384,,after setup repair at SS; SLVT 4.8%; utilization 53.8%
