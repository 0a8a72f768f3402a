set corners {ss ff}
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
set eco_dir $::env(GAE_ECO_DIR)
read_db $eco_dir/eco_placed.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $eco_dir/reports
set signal_layers $::env(GAE_MIN_SIGNAL_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(GAE_MIN_CLOCK_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)

# The touched nets are the ones that the placement session left with guides.
set touched {}
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} { dict set touched [$net getName] 1 }
}
if {[dict size $touched] == 0} { utl::error FLW 98 "eco_placed.odb holds no guides" }

# HELD WIRES
# An untouched net is a special net while the router runs, with its wires as special wires, so that the router
# routes the touched nets around them and never rips one up. In a plain run the router did not see those wires: it
# left 31 shorts and spacing faults against them, stopped on a pin of an untouched scan-enable net (DRT-1231), and
# once past that wrote 83,581 untouched nets back without their wires. Each original wire is detached meanwhile and
# attached again unchanged afterwards.
set held {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
utl::info FLW 92 "[expr {[llength $held] / 2}] untouched nets held as special wires"

set route_log $eco_dir/logs/eco_route.log
utl::redirectFileBegin $route_log
set failed [catch {
  detailed_route -no_pin_access -output_drc $reports/eco_drc.rpt -output_maze $eco_dir/logs/eco_maze.log -droute_end_iter 64 \
    -drc_report_iter_step 5 -verbose 1
} message]
utl::redirectFileEnd
set handle [open $route_log]
set route_text [read $handle]
close $handle
puts -nonewline $route_text
if {$failed} { utl::error FLW 93 "detailed routing failed: $message" }

foreach {net wire} $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  $wire attach $net
  if {[$net getWire] ne $wire} { utl::error FLW 95 "the wire of [$net getName] was not attached again" }
}
set counts [regexp -all -inline {Number of violations = (\d+)} $route_text]
if {![llength $counts]} { utl::error FLW 94 "the router printed no violation count, see $route_log" }
set violations [lindex $counts end]
if {$violations} { utl::error FLW 89 "the routed ECO has $violations violations, see $reports/eco_drc.rpt" }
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
