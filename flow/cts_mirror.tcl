set corners {ss ff}
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
read_db $build_dir/4_2_repaired.odb

# MIRRORING
# optimize_mirroring visits the cells in an order that follows where they lie in memory. At the end of the
# clock-tree session, after the multithreaded repair, that order changed from run to run: two runs at 8 threads from
# the same placed database logged the same lines up to the mirroring and then differed (HPWL 559,114.1 against
# 559,115.0 um), and so did every stage after it. In a session that has only read the repaired database the order
# follows the file, and the mirroring repeats exactly (runs/determinism.rst). So it runs first here, before the
# libraries' timing data is used.
optimize_mirroring
check_placement -verbose
write_db $build_dir/4_cts.odb

read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set reports $build_dir/reports


# TIMING AFTER REPAIR
estimate_parasitics -placement
puts "timing after repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner ff > $reports/4_cts_hold.rpt
report_clock_skew >> $reports/4_cts_skew.rpt
report_design_area
