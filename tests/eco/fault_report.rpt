violation type: Short
	srcs: net:u_datapath.g_multiplier\[3\].u_multiplier.select_b\[14\] net:_001642_ 
	bbox = (46.512, 64.260) - (46.530, 64.350) on Layer M3
violation type: CornerSpacing
	srcs: net:_007767_ net:_001642_ 
	bbox = (14.100, 74.010) - (14.136, 74.046) on Layer M2
violation type: Short
	srcs: net:net14905 obs:obstruction 
	bbox = (46.400, 64.100) - (46.450, 64.150) on Layer M4
