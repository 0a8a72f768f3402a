set mode $::env(ECO_MODE)
set corners [list $::env(ECO_CORNER)]
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
set layout_dir $::env(ECO_LAYOUT_DIR)
read_db $layout_dir/6_final.odb
read_sdc $root_dir/constraints/$mode.sdc
read_spef $layout_dir/6_final.spef

# WORST SLACK AND PATHS
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set report [open $::env(ECO_REPORT) w]
puts $report [format "%s %s setup %.1f ps hold %.1f ps" $mode $corners $setup $hold]
close $report
utl::info FLW 90 [format "%s mode at %s: setup %.1f ps, hold %.1f ps" $mode [string toupper $corners] $setup $hold]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(ECO_REPORT).setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(ECO_REPORT).hold.rpt
