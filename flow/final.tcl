set corners {ss ff}
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
read_db $build_dir/5_3_eco.odb
set block [ord::get_db_block]
set reports $build_dir/reports

# FILL
# Every row is filled, decaps first. The fill cells carry only the M1 rails, so they go in after routing. Each gap
# takes fill of the flavour beside it, so both flavours are offered.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
# These are written ahead of extraction, which drops the router's patches from the database.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# EXTRACTION
# The platform has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# FINAL TIMING
read_sdc $root_dir/constraints/func.sdc
read_spef -corner ss $build_dir/6_final.spef
read_spef -corner ff $build_dir/6_final.spef
puts "final timing, func mode"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew > $reports/6_final_skew.rpt
report_design_area
