set corners {ss ff}
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
read_db $build_dir/5_route.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
set_dont_use $::env(GAE_DONT_USE)
set_max_fanout 24 [current_design]
set signal_layers $::env(GAE_MIN_SIGNAL_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(GAE_MIN_CLOCK_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)

# ECO ON THE ROUTED LAYOUT
# The routed layout is extracted as the final stage extracts it, and what misses there is repaired: slew and load,
# setup at SS and hold at FF, each to a small margin. With nothing to repair, the stage copies the routed database
# unchanged.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_before.spef
read_spef -corner ss $build_dir/5_3_eco_before.spef
read_spef -corner ff $build_dir/5_3_eco_before.spef

# On the layout of run signoff_clean_eco this session's extraction gave sign-off's setup figure to 0.1 ps, and its
# hold at FF read 3.6 ps where sign-off read 1.1 ps. The port paths' input delay counts from the clock pin nearest
# the mean arrival, and that pin differs between sessions: one pin choice read -4.4 ps at the worst port path, the
# other +1.1 ps (runs/rc_correlation.rst). Hold is therefore repaired to 8 ps here, and setup to 5 ps.
set setup_margin 5
set hold_margin 8
proc eco_figures {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 70 [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" $label $setup $hold $slew $cap]
  return [list $setup $hold $slew $cap]
}
lassign [eco_figures "routed and extracted"] setup hold slew cap
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $reports/5_3_eco_before_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner ff > $reports/5_3_eco_before_hold.rpt

# extract_parasitics drops the router's patches from the wires, so with nothing to repair the routed database is
# copied as a file, and given the present time so that make takes it as newer than the stage's inputs. Writing this
# session's database instead lost every patch on the layout of run signoff_rc3, and sign-off found 21,704 M2
# min-area faults and thousands of corner-spacing faults.
if {$setup >= $setup_margin && $hold >= $hold_margin && !$slew && !$cap} {
  utl::info FLW 71 "nothing to repair: the routed database is copied unchanged"
  file copy -force $build_dir/5_route.odb $build_dir/5_3_eco.odb
  file mtime $build_dir/5_3_eco.odb [clock seconds]
  exit
}

# Each instance's master and location before the repair, to find what it touched.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
if {$slew || $cap} { repair_design -slew_margin 10 -cap_margin 10 }
set_case_analysis 0 [get_ports {scan_en scan_mode}]
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -verbose
}
if {[sta::worst_slack -min] < $hold_margin} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_case_analysis 0 [get_ports scan_en]
}
global_connect

# Cells that the repair left alone stay where they are; new and resized cells are legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# DETAILED ROUTE AGAIN
# In a new session the detailed router takes the global route of every net as its guide and does not reuse the
# wires in the database: with only the touched nets' wires removed it routed every net over its old wires (2.8
# million violations in the first pass on the first routed layout). Every signal wire is therefore removed and the
# whole layout is routed again on the incremental global route.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
utl::info FLW 72 "$changed cells new, resized or moved"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

detailed_route -output_drc $reports/5_3_eco_drc.rpt -output_maze $build_dir/logs/5_3_maze.log -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/5_3_eco_antennas.rpt
write_db $build_dir/5_3_eco.odb

# The figures after the ECO come from the final stage, which extracts the layout again.
