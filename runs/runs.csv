run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
trial_n16,3624429,synthesis,,,,,,84260,18283,first synthesis of the full RTL at N = 16 (area includes the macros)
trial_n16,3624429,placement,-422.1,-6414,18.7,,,83620,,no timing repair in placement; worst paths from pair_tvalid through the frame and map control
