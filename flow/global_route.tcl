set corners {ss ff}
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
read_db $build_dir/4_cts.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
set_dont_use $::env(GAE_DONT_USE)
set_max_fanout 24 [current_design]

# ROUTING LAYERS
# Signals and clocks stay on M2 to M7, and M8 and M9 carry only the grid. The clock starts at M4, so that its
# trunks keep off the crowded lower layers.
set signal_layers $::env(GAE_MIN_SIGNAL_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(GAE_MIN_CLOCK_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.25

# GLOBAL ROUTE
# No -allow_congestion, so the router stops with an error when overflow remains.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
puts "timing at global route, before repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# INCREMENTAL REPAIR
# Only the nets that repair and legalization touch are routed again. The scan controls are freed for repair_design,
# which leaves nets under case analysis alone. With a 10% slew margin, six pins (gate copies' enables among them)
# still ended up to 7 ps over the 320 ps limit once extracted, so the margins are 25% on slew and 20% on load.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 25 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Extracted wires came out heavier than the global-route estimate: on the first routed layout the worst data paths
# were 40 ps slower and hold at FF 5 ps short. Setup is repaired to 45 ps (5% of the period) and hold to 15 ps here,
# so that the routed layout meets both. On the layout of run signoff_clean the 100 worst setup endpoints of the
# extracted layout read a median of 3.5 ps and a tenth of them 24 ps or more below this stage's final estimate, and
# the 100 worst hold endpoints a median of 1.4 ps and at most 11.8 ps below it (runs/rc_correlation.rst), so the
# margins stand. What they did not cover was the round itself: repair reached +45.1 ps and +15.0 ps on its own
# estimate, and after legalization and the incremental route the estimate read +26.2 ps and +4.4 ps. So the figures
# are read again after each round, and a second round repairs what legalization and routing took.
set setup_margin 45
set hold_margin 15
proc repair_round {round setup_margin hold_margin tns} {
  global reports
  estimate_parasitics -global_routing
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  utl::info FLW 61 [format "repair round %d: setup %.1f ps, hold %.1f ps before repair" $round $setup_slack $hold_slack]
  if {$round > 1} {
    if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} { return 0 }
    global_route -start_incremental
  }
  if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $tns -verbose
  }
  if {[sta::worst_slack -min] < $hold_margin} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -verbose
    set_case_analysis 0 [get_ports scan_en]
  }
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_$round.rpt
  return 1
}
# The second round touches few cells, so its own loss is small. Its setup repair takes the worst fifth only.
repair_round 1 $setup_margin $hold_margin 100
repair_round 2 $setup_margin $hold_margin 20

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the platform has no diode cell, so there is nothing to repair.
# check_antennas still runs, to show that it reports no net.
check_antennas -report_file $reports/5_1_antennas.rpt

write_db $build_dir/5_1_grt.odb
write_guides $build_dir/5_1_route.guide

# TIMING AFTER REPAIR
estimate_parasitics -global_routing
puts "timing at global route, after repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
report_design_area
