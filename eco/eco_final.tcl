set corners {ss ff}
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
set eco_dir $::env(GAE_ECO_DIR)
set round $::env(ECO_ROUND)
read_db $eco_dir/eco_routed.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $eco_dir/reports

# DRC AROUND THE CHANGE
# The router's own check over the touched nets and a margin, as sign-off checks the whole layout. A fault after one
# of the first three rounds asks for a repair round (exit status 3).
set touched {}
set handle [open $reports/eco_changes.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^net (\S+)$} $line -> name]} { dict set touched $name 1 }
}
close $handle
set xs {}
set ys {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin 3000
set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
# A fault between untouched nets alone comes from the edge of the box (93 of 101 in the first trial), so only the
# faults that name a touched net count.
drt::check_drc -box $region -output_file $reports/eco_check_$round.rpt -marker_name eco_check
set handle [open $reports/eco_check_$round.rpt]
set text [read $handle]
close $handle
set all 0
set faults 0
foreach {-> names} [regexp -all -inline {srcs: ([^\n]*)} $text] {
  incr all
  foreach source $names {
    if {[regexp {^net:(.+)$} $source -> name] && [dict exists $touched $name]} { incr faults; break }
  }
}
if {$all != [[$block findMarkerCategory eco_check] getMarkerCount]} {
  utl::error FLW 103 "read $all of [[$block findMarkerCategory eco_check] getMarkerCount] faults from $reports/eco_check_$round.rpt"
}
utl::info FLW 101 "round $round: $faults of $all faults around the change name a touched net"
if {$faults} {
  if {$round < 4} { exit 3 }
  utl::error FLW 102 "$faults faults remain after the repair round, see $reports/eco_check_$round.rpt"
}

check_antennas -report_file $reports/eco_antennas.rpt

# FILL
# The rows are filled again as the final stage fills them, so the fill differs from the start layout only in the
# gaps that the new cells changed.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# FINAL DATABASE, DEF AND NETLIST
# These are written ahead of extraction, which drops the router's patches from the database.
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
read_spef -corner ss $eco_dir/6_final.spef
read_spef -corner ff $eco_dir/6_final.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::info FLW 86 [format "after the ECO, func mode: setup %.1f ps, hold %.1f ps" $setup $hold]
report_checks -path_delay max -through [get_pins eco_cell_*/*] -group_path_count 10 -format full_clock_expanded \
  > $reports/eco_new_paths_setup.rpt
report_checks -path_delay min -through [get_pins eco_cell_*/*] -group_path_count 10 -format full_clock_expanded \
  > $reports/eco_new_paths_hold.rpt
if {$setup < 0 || $hold < 0} {
  utl::error FLW 87 "the ECO layout misses timing in func mode, see $reports/eco_new_paths_*.rpt"
}
