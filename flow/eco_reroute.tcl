set corners {ss ff}
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
source $::env(GAE_ROOT)/flow/eco_faults.tcl
set eco_dir $::env(GAE_ECO_DIR)
read_db $eco_dir/eco_placed.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $eco_dir/reports
set signal_layers $::env(GAE_MIN_SIGNAL_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(GAE_MIN_CLOCK_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.25

# FULL ROUTE OF THE REPAIRED LAYOUT
# Used when the incremental route of the touched nets leaves violations (flow/eco_route.tcl). Here every signal and
# clock wire is removed from the repaired placement, and the layout is routed globally and in detail again with the
# settings of the global and detailed route stages. An earlier form of the stage routed every net again on the incremental
# global route, and on the repaired layouts of runs signoff_rc1 and eco_clean it ended with 0 violations in about
# 54 minutes on 8 threads, with a peak of 34 GB.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr removed }
  $net clearGuides
}
utl::info FLW 130 "full route: the wires of $removed nets removed"

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/eco_full_congestion.rpt -verbose

set violations [eco_detailed_route $eco_dir/logs/eco_route_full.log -output_drc $reports/eco_drc.rpt \
  -output_maze $eco_dir/logs/eco_maze.log -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
if {$violations} { utl::error FLW 89 "the fully routed ECO has $violations violations, see $reports/eco_drc.rpt" }
utl::info FLW 131 "full route: 0 violations"
write_db $eco_dir/eco_routed.odb
