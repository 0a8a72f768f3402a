name,figure,value
gae,bench_cycles,27750
gae,bench_frame_overhead_cycles,90
gae,bench_latency_cycles,83
gae,bench_multipliers,14
gae,bench_pair_interval_cycles,9
gae,cell_area_um2,12581.4
gae,core_area_um2,35033.1
gae,die_area_um2,36901.2
gae,excepted_endpoints,272
gae,exceptions,12
gae,hold_slack_ns,0.010169
gae,max_delays_ns,10.889
gae,multiplier_slots_per_pair,126
gae,pair_rate_mps,124.984
gae,period_ns,0.889
gae,power_mw,75.6285
gae,setup_slack_ns,0.020364
gae,synth_cells,77833
gae,timed_endpoints,55214
gae,wire_length_um,658744
gae_eco,bench_cycles,27750
gae_eco,bench_frame_overhead_cycles,90
gae_eco,bench_latency_cycles,83
gae_eco,bench_multipliers,14
gae_eco,bench_pair_interval_cycles,9
gae_eco,cell_area_um2,12306.1
gae_eco,core_area_um2,35033.1
gae_eco,die_area_um2,36901.2
gae_eco,excepted_endpoints,272
gae_eco,exceptions,12
gae_eco,hold_slack_ns,0.009038
gae_eco,max_delays_ns,10.889
gae_eco,multiplier_slots_per_pair,126
gae_eco,pair_rate_mps,124.984
gae_eco,period_ns,0.889
gae_eco,power_mw,75.3595
gae_eco,setup_slack_ns,0.031575
gae_eco,synth_cells,78046
gae_eco,timed_endpoints,55066
gae_eco,wire_length_um,659205
