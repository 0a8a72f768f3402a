source $::env(GAE_ROOT)/flow/setup.tcl
read_db $build_dir/2_floorplan.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_dont_use $::env(GAE_DONT_USE)
set signal_layers $::env(GAE_MIN_SIGNAL_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_routing_layers -signal $signal_layers -clock M4-$::env(GAE_MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.25

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, and scan_en and scan_mode switch in shift mode, so they are
# freed for it. Placement and timing see the functional mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# GLOBAL PLACEMENT
global_placement -density 0.60 -timing_driven -routability_driven
write_db $build_dir/3_1_global_place.odb

# SCAN CHAINS
source $root_dir/flow/scan_stitch.tcl
write_db $build_dir/3_2_scan.odb

# ELECTRICAL REPAIR
# The specification allows no register-driven net over 24 sinks, so repair works to that fanout from here on.
# repair_design leaves nets under case analysis alone, so the scan controls are freed again for the scan-enable
# trunk.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
global_connect

# LEGALIZATION AND TIMING BEFORE REPAIR
detailed_placement
set reports $build_dir/reports
estimate_parasitics -placement
report_tns > $reports/3_place_before_repair.rpt
report_wns >> $reports/3_place_before_repair.rpt
puts [read [open $reports/3_place_before_repair.rpt]]

# SETUP REPAIR AT SS
# The margin covers what legalization and the clock tree take back.
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
global_connect

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/3_place.odb

# PLACED TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# CELL MIX
# The specification allows SLVT on at most 28% of the cells.
set counts {cells 0 slvt 0 taps 0 scan_flops 0 buffers 0 spares 0}
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
  if {[string match spare_* [$inst getName]]} { dict incr counts spares; continue }
  dict incr counts cells
  if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
  if {[string match SDF* $name]} { dict incr counts scan_flops }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
set core [$block getCoreArea]
set cell_report [open $reports/3_place_cells.rpt w]
dict for {key value} $counts { puts $cell_report "$key $value" }
puts $cell_report [format "slvt_share %.4f" [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]
puts $cell_report [format "utilization %.4f" [expr {$area * $dbu * $dbu / (double([$core dx]) * [$core dy])}]]
close $cell_report
puts [read [open $reports/3_place_cells.rpt]]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
