set corners {ss ff}
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
source $::env(GAE_ROOT)/flow/eco_faults.tcl
set eco_dir $::env(GAE_ECO_DIR)
set round $::env(ECO_ROUND)
read_db $eco_dir/eco_routed.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $eco_dir/reports

# DRC AROUND THE CHANGE
# The router's own check over the touched nets and a margin, as sign-off checks the whole layout. A fault after one
# of the rounds in place asks for another round or, after the last, for the full route (exit status 3). After the
# full route the router's own count over the whole layout stands, so the boxes are not checked.
set touched {}
set touched_plain {}
set handle [open $reports/eco_changes.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^net (\S+)$} $line -> name]} {
    dict set touched $name 1
    dict set touched_plain [eco_plain_name $name] 1
  }
}
close $handle
# Each touched net's pins and wire shapes mark tiles of 20 um, and each run of up to three marked tiles along a
# row of tiles is checked as one box, with a 2 um margin. One box around the whole change took 42.7 GB for a repair
# spread over the die, and one box around each touched net still took 35 GB where the repair had moved flops and so
# touched their clock nets, so the box size is bounded.
set tile 20000
set margin 2000
set marked {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc mark {x0 y0 x1 y1} {
  global marked tile
  for {set column [expr {$x0 / $tile}]} {$column <= $x1 / $tile} {incr column} {
    for {set row [expr {$y0 / $tile}]} {$row <= $y1 / $tile} {incr row} { dict set marked $row $column 1 }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 104 "touched net $name is not in the routed layout" }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { utl::error FLW 105 "touched net $name has no wire after routing" }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      mark [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
set boxes {}
dict for {row columns} $marked {
  set run {}
  foreach column [lsort -integer [dict keys $columns]] {
    if {[llength $run] && ($column != [lindex $run end] + 1 || [llength $run] == 3)} {
      lappend boxes [list [expr {[lindex $run 0] * $tile - $margin}] [expr {$row * $tile - $margin}] \
                          [expr {([lindex $run end] + 1) * $tile + $margin}] [expr {($row + 1) * $tile + $margin}]]
      set run {}
    }
    lappend run $column
  }
  lappend boxes [list [expr {[lindex $run 0] * $tile - $margin}] [expr {$row * $tile - $margin}] \
                      [expr {([lindex $run end] + 1) * $tile + $margin}] [expr {($row + 1) * $tile + $margin}]]
}

# A fault between untouched nets alone comes from the edge of a box (93 of 101 in the first trial of the 1.2 ECO),
# so only the faults that name a touched net count. The reports of all boxes make the round's report, which the
# next round reads for its obstructions.
set all 0
set faults 0
set text ""
set index 0
foreach box [expr {$round eq "full" ? {} : $boxes}] {
  set file $reports/eco_check_${round}_box_$index.rpt
  drt::check_drc -box $box -output_file $file -marker_name eco_check_$index
  set handle [open $file]
  set box_text [read $handle]
  close $handle
  append text $box_text
  set box_faults [eco_faults $box_text]
  set count [llength $box_faults]
  set markers [[$block findMarkerCategory eco_check_$index] getMarkerCount]
  if {$count != $markers || $count != [regexp -all {srcs:} $box_text]} {
    utl::error FLW 103 "read $count of $markers faults from $file"
  }
  incr faults [llength [eco_touched_faults $box_faults $touched_plain]]
  incr all $count
  incr index
}
if {$round ne "full"} {
  set handle [open $reports/eco_check_$round.rpt w]
  puts -nonewline $handle $text
  close $handle
  utl::info FLW 101 "round $round: $faults of $all faults in [llength $boxes] boxes around the change name a touched net"
  if {$faults} { exit 3 }
}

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
