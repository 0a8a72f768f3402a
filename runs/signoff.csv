name,figure,value
gae,bench_cycles,27750
gae,bench_frame_overhead_cycles,90
gae,bench_latency_cycles,83
gae,bench_multipliers,14
gae,bench_pair_interval_cycles,9
gae,cell_area_um2,12304.3
gae,core_area_um2,35033.1
gae,die_area_um2,36901.2
gae,excepted_endpoints,272
gae,exceptions,12
gae,hold_slack_ns,0.009038
gae,max_delays_ns,10.889
gae,multiplier_slots_per_pair,126
gae,pair_rate_mps,124.984
gae,period_ns,0.889
gae,power_mw,75.3592
gae,setup_slack_ns,0.031659
gae,synth_cells,77453
gae,timed_endpoints,55066
gae,wire_length_um,658955
