# SPARE-CELL ISLANDS
# Sourced by the floorplan stage after the taps, the grid and the scan swap, ahead of global placement. The pattern,
# the mix and the rules are those of the specification's floorplan section (Spare cells). Every instance is named
# spare_<island>_<kind>_<index>, its tie cells spare_<island>_tie_<index> and their nets spare_<island>_tie_net_<index>,
# so that scripts find them by the pattern spare_*.
#
# An island's cells stand in four adjacent rows, fixed (FIRM), with dont_touch on every cell and tie net, so that no later
# stage moves, resizes, buffers, removes or repairs them. Each input is tied low through a tie cell of its own island,
# sixteen loads at most to a tie cell; each output stays open. The flops' clock, scan enable, scan input and data are
# tied low too: they are on no chain and no clock tree until an ECO brings one into use.

# The mix of one island: kind, master, count.
set spare_mix {
  inv   INVx1_ASAP7_75t_L   4
  buf   BUFx2_ASAP7_75t_L   4
  nand2 NAND2x1_ASAP7_75t_L 4
  nor2  NOR2x1_ASAP7_75t_L  4
  and2  AND2x2_ASAP7_75t_L  2
  or2   OR2x2_ASAP7_75t_L   2
  ao21  AO21x1_ASAP7_75t_L  3
  oa21  OA21x2_ASAP7_75t_L  3
  xor2  XOR2x2_ASAP7_75t_L  2
  sdff  SDFHx1_ASAP7_75t_L  3
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_loads 16
# The lattice: columns 28 um apart, rows 24 um apart, every other row shifted by half a column, which leaves no point
# of the core farther than about 17 um from a lattice point. A point that the lattice leaves farther than
# spare_design_radius from every island (the edges of the macro row, the pin channels) gets an island of its own at
# the legal place nearest to it. The design radius leaves room for the 2 um between an island's middle and its cells
# within the specification's 30 um.
set spare_pitch_x 28.0
set spare_pitch_y 24.0
set spare_design_radius 24.0
set spare_island_rows 4

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# KEEP-OUT AREAS
# Macros with their halo, and the soft blockages of the pin channels and of the loader gap's pin mouths. The cell rows
# already stop at the halo, and an island must lie inside a row segment too.
set keep_out {}
set macro_halo [expr {round(2.16 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
                         [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
}
set macro_boxes $keep_out
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}
proc overlaps_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

# ROW SEGMENTS AND OCCUPIED SPANS
# Segments by row index from the core's bottom, and the spans that taps and end caps take in each row.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
  dict lappend segments $index [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_count [expr {[$core dy] / $row_height}]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
}

# The island's cells, row by row: each next cell goes to the row with the least width so far.
set island_cells {}
foreach {kind master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 110 "spare master $master_name is missing" }
  for {set index 0} {$index < $count} {incr index} { lappend island_cells [list $kind $index $master] }
}
set input_count 0
foreach cell $island_cells {
  foreach mterm [[lindex $cell 2] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr input_count }
  }
}
set tie_count [expr {($input_count + $spare_tie_loads - 1) / $spare_tie_loads}]
set tie_master [$db findMaster $spare_tie_master]
for {set index 0} {$index < $tie_count} {incr index} { lappend island_cells [list tie $index $tie_master] }
set row_cells [lrepeat $spare_island_rows {}]
set row_widths [lrepeat $spare_island_rows 0]
foreach cell [lsort -decreasing -command {apply {{a b} { expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]} }}} $island_cells] {
  set narrowest 0
  for {set row 1} {$row < $spare_island_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $narrowest]} { set narrowest $row }
  }
  lset row_cells $narrowest [concat [lindex $row_cells $narrowest] [list $cell]]
  lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [[lindex $cell 2] getWidth]}]
}
set island_width [tcl::mathfunc::max {*}$row_widths]

# An island fits at (x0, first row) when each of its rows has a segment holding [x0, x0 + width] with nothing else
# in it, and the island's box is clear of the keep-out areas.
proc island_fits {x0 first} {
  global segments taken island_width spare_island_rows core row_height keep_out
  set x1 [expr {$x0 + $island_width}]
  set y0 [expr {[$core yMin] + $first * $row_height}]
  set y1 [expr {$y0 + $spare_island_rows * $row_height}]
  if {[overlaps_any $x0 $y0 $x1 $y1 $keep_out]} { return 0 }
  for {set row $first} {$row < $first + $spare_island_rows} {incr row} {
    if {![dict exists $segments $row]} { return 0 }
    set inside 0
    foreach segment [dict get $segments $row] {
      if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $taken $row]} {
      foreach span [dict get $taken $row] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
      }
    }
  }
  return 1
}

# The legal island place nearest to a point, within 40 um: candidates every two sites and every other row, tried
# in order of distance. The island starts on an even row, so that its row pattern is the same everywhere.
proc nearest_fit {x y} {
  global site_width row_height core island_width spare_island_rows row_count dbu
  set search [expr {40 * $dbu}]
  set candidates {}
  set first_low [expr {max(0, int(($y - $search - [$core yMin]) / $row_height))}]
  set first_high [expr {min($row_count - $spare_island_rows, int(($y + $search - [$core yMin]) / $row_height))}]
  set site_low [expr {max(0, int(($x - $search - [$core xMin]) / $site_width))}]
  set site_high [expr {int(([$core xMax] - $island_width - [$core xMin]) / $site_width)}]
  set site_high [expr {min($site_high, int(($x + $search - [$core xMin]) / $site_width))}]
  for {set first [expr {$first_low + $first_low % 2}]} {$first <= $first_high} {incr first 2} {
    set cy [expr {[$core yMin] + ($first + $spare_island_rows / 2.0) * $row_height}]
    for {set site $site_low} {$site <= $site_high} {incr site 2} {
      set x0 [expr {[$core xMin] + $site * $site_width}]
      set cost [expr {hypot($x0 + $island_width / 2.0 - $x, $cy - $y)}]
      if {$cost <= $search} { lappend candidates [list $cost $x0 $first] }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate cost x0 first
    if {[island_fits $x0 $first]} { return [list $x0 $first] }
  }
  return ""
}

proc island_centre {place} {
  global core row_height island_width spare_island_rows
  lassign $place x0 first
  return [list [expr {$x0 + $island_width / 2.0}] [expr {[$core yMin] + ($first + $spare_island_rows / 2.0) * $row_height}]]
}
proc take_island {place} {
  global taken island_width spare_island_rows
  lassign $place x0 first
  for {set row $first} {$row < $first + $spare_island_rows} {incr row} {
    dict lappend taken $row [list $x0 [expr {$x0 + $island_width}]]
  }
}

# LATTICE
set islands {}
set pitch_x [expr {round($spare_pitch_x * $dbu)}]
set pitch_y [expr {round($spare_pitch_y * $dbu)}]
set lattice_row 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  set offset [expr {($lattice_row % 2) ? $pitch_x / 2 : 0}]
  for {set x [expr {[$core xMin] + $pitch_x / 4 + $offset}]} {$x < [$core xMax]} {incr x $pitch_x} {
    if {[inside_any $x $y $macro_boxes]} continue
    set place [nearest_fit $x $y]
    if {$place eq ""} continue
    take_island $place
    lappend islands $place
  }
  incr lattice_row
}
set lattice_islands [llength $islands]

# COVER
# Sample points every micron over the core outside the macros and their halos, where any cell may stand. The point
# farthest from every island gets an island at the nearest legal place, until none is farther than the design radius.
set step $dbu
set samples {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {![inside_any $x $y $macro_boxes]} { lappend samples $x $y }
  }
}
set limit [expr {$spare_design_radius * $dbu}]
set centres [lmap place $islands { island_centre $place }]
set nearest {}
foreach {x y} $samples {
  set best 1e18
  foreach centre $centres { set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}] }
  lappend nearest $best
}
while 1 {
  set worst -1
  set worst_index -1
  set index 0
  foreach distance $nearest {
    if {$distance > $worst} { set worst $distance; set worst_index $index }
    incr index
  }
  if {$worst <= $limit} break
  set x [lindex $samples [expr {2 * $worst_index}]]
  set y [lindex $samples [expr {2 * $worst_index + 1}]]
  set place [nearest_fit $x $y]
  if {$place eq ""} { utl::error FLW 111 [format "no island fits near (%.1f, %.1f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] }
  take_island $place
  lappend islands $place
  lassign [island_centre $place] cx cy
  set updated {}
  foreach {x y} $samples distance $nearest { lappend updated [expr {min($distance, hypot($cx - $x, $cy - $y))}] }
  if {[lindex $updated $worst_index] >= $worst} {
    utl::error FLW 112 [format "the island added for (%.1f, %.1f) um brings it no nearer" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set nearest $updated
}
utl::info FLW 113 [format "%d islands: %d on the lattice, %d added for the edges; farthest sample point %.1f um from an island" \
  [llength $islands] $lattice_islands [expr {[llength $islands] - $lattice_islands}] [expr {$worst / double($dbu)}]]

# CELLS AND TIES
# Islands are numbered from south-west to north-east.
set islands [lsort -command {apply {{a b} {
  set order [expr {[lindex $a 1] - [lindex $b 1]}]
  if {$order == 0} { set order [expr {[lindex $a 0] - [lindex $b 0]}] }
  return $order
}}} $islands]
set island 0
set spare_area 0.0
set spare_count 0
foreach place $islands {
  lassign $place x0 first
  set label [format %02d $island]
  set tie_nets {}
  set inputs {}
  for {set row 0} {$row < $spare_island_rows} {incr row} {
    set y [expr {[$core yMin] + ($first + $row) * $row_height}]
    set orient [lindex [lindex [dict get $segments [expr {$first + $row}]] 0] 2]
    set x $x0
    foreach cell [lindex $row_cells $row] {
      lassign $cell kind index master
      set name spare_${label}_${kind}_$index
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      if {$kind eq "tie"} {
        set net [odb::dbNet_create $block spare_${label}_tie_net_$index]
        [$inst findITerm L] connect $net
        lappend tie_nets $net
      } else {
        incr spare_count
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { lappend inputs $iterm }
        }
      }
    }
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $tie_nets [expr {$index / $spare_tie_loads}]]
    incr index
  }
  incr island
}

# dont_touch bars connecting a pin too, so it is set once every pin, supply pins included, is connected.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
set tie_area [expr {[llength $islands] * $tie_count * [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
utl::info FLW 114 [format "%d spare cells and %d tie cells in %d islands, %.1f um2 with the ties" \
  $spare_count [expr {[llength $islands] * $tie_count}] [llength $islands] $spare_area]

set report [open $build_dir/reports/spares.txt w]
puts $report "# Generated by flow/spares.tcl: the spare-cell islands of the floorplan, each with its middle in um."
puts $report [format "islands %d lattice %d added %d cells %d ties %d area_um2 %.3f farthest_sample_um %.2f" \
  [llength $islands] $lattice_islands [expr {[llength $islands] - $lattice_islands}] $spare_count \
  [expr {[llength $islands] * $tie_count}] $spare_area [expr {$worst / double($dbu)}]]
set island 0
foreach place $islands {
  lassign [island_centre $place] cx cy
  puts $report [format "island %02d %.3f %.3f" $island [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  incr island
}
close $report
