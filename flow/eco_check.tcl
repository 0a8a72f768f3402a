set corners {ss ff}
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
set eco_dir $::env(GAE_ECO_DIR)
read_db $eco_dir/eco_routed.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $eco_dir/reports

# ROUTED LAYOUT
# The router's own count over the whole layout is the stage's check of spacing, as in the detailed route stage
# (flow/eco_route.tcl, flow/eco_reroute.tcl), and sign-off checks the layout again.
check_antennas -report_file $reports/eco_antennas.rpt

# ROUTED DATABASE
# Written ahead of extraction, which drops the router's patches from the database. The final stage fills it.
write_db $build_dir/5_3_eco.odb

# TIMING AFTER THE ECO
# The figures that the final stage reads again after fill, here to end the stage when the repair fell short.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/5_3_eco_after.spef
read_spef -corner ss $eco_dir/5_3_eco_after.spef
read_spef -corner ff $eco_dir/5_3_eco_after.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
utl::info FLW 86 [format "after the ECO, func mode: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" $setup $hold $slew $cap]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/eco_after_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner ff > $reports/eco_after_hold.rpt
if {$setup < 0 || $hold < 0 || $slew || $cap} {
  file delete $build_dir/5_3_eco.odb
  utl::error FLW 87 "the ECO layout misses timing or electrical limits in func mode, see $reports/eco_after_*.rpt"
}
