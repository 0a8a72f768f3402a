set corners {ss ff}
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
read_db $build_dir/5_1_grt.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
set signal_layers $::env(GAE_MIN_SIGNAL_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(GAE_MIN_CLOCK_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)

# DETAILED ROUTE
# The global route is kept in the database of the stage before. The layers are those of set_routing_layers, and
# the thread count is the session's (-threads).
if {![grt::have_routes]} { utl::error FLW 60 "5_1_grt.odb holds no global route" }
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $build_dir/logs/5_2_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $reports/5_2_antennas.rpt
write_db $build_dir/5_route.odb
report_design_area
