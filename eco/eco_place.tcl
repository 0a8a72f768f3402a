set corners {ss ff}
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
set eco_dir $::env(GAE_ECO_DIR)
read_db $build_dir/6_final.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
source $eco_dir/eco_patch.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $eco_dir/reports
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set signal_layers $::env(GAE_MIN_SIGNAL_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(GAE_MIN_CLOCK_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)

# START LAYOUT
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# NEW CELLS
# A port is read behind its input and hold buffers, so that the port keeps a single load.
proc port_net {block port} {
  set net [[$block findBTerm $port] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

# The database escapes the brackets of names that are not bus bits of a port.
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

set touched {}
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 80 "no master $master_name for $name" }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {[string match eco_net_* $net_name]} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    } elseif {$net_name in $eco_ports} {
      set net [port_net $block $net_name]
    } else {
      set net [find_net $block $net_name]
      if {$net eq "NULL"} { utl::error FLW 81 "$name/$pin: no net $net_name in the layout" }
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# RECONNECTED PINS
# Where the flow put hold or repair buffers ahead of an endpoint, the first buffer of that chain takes the new net,
# so that the endpoint keeps its buffering.
set reconnected {}
foreach entry $eco_reconnect {
  lassign $entry inst_name pin old_name new_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} { utl::error FLW 86 "no instance $inst_name in the layout" }
  set iterm [$inst findITerm $pin]
  set old_net [find_net $block $old_name]
  while {[$iterm getNet] ne $old_net} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 82 "$inst_name/$pin is not reached from net $old_name through buffers"
    }
    set iterm [[$driver getInst] findITerm A]
  }
  set new_net [find_net $block $new_name]
  $iterm disconnect
  $iterm connect $new_net
  dict set touched [$old_net getName] 1
  dict set touched [$new_net getName] 1
  lappend reconnected "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $old_name -> $new_name"
}

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to, new cells counted from the second pass on. The fill
# goes out first, as it was in when the layout was routed, and every start cell is locked while the placer legalizes
# the new ones.
set targets {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $targets [$other_inst getName]]} {
          lassign [dict get $targets [$other_inst getName]] x y
        } elseif {[dict exists $start_status [$other_inst getName]]} {
          lassign [$other_inst getLocation] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set targets [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                             [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
  $inst setPlacementStatus PLACED
}

set fill_count 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} { incr fill_count }
}
remove_fillers
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} { utl::error FLW 88 "remove_fillers left [$inst getName]" }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Four sites of space on each side of a new cell keep its neighbours' pins as the router found them.
set_placement_padding -instances [get_cells eco_cell_*] -left 4 -right 4
detailed_placement
set_placement_padding -instances [get_cells eco_cell_*] -left 0 -right 0

# M2 CLEARANCE
# Under another net's M2 wire, the two adjacent M1 pins of an AO21 found no pair of landings clear of each other's
# end-of-line space, and the router ended with those faults. Each new cell is therefore moved to the nearest free
# place, four sites clear of other cells, that no M2 wire or M2 via of an untouched net crosses.
set margin 15000
set region_x0 [expr {[tcl::mathfunc::min {*}[lmap inst $new_insts { lindex [$inst getLocation] 0 }]] - $margin}]
set region_x1 [expr {[tcl::mathfunc::max {*}[lmap inst $new_insts { lindex [$inst getLocation] 0 }]] + $margin}]
set region_y0 [expr {[tcl::mathfunc::min {*}[lmap inst $new_insts { lindex [$inst getLocation] 1 }]] - $margin}]
set region_y1 [expr {[tcl::mathfunc::max {*}[lmap inst $new_insts { lindex [$inst getLocation] 1 }]] + $margin}]
proc row_of {y row_height} { return [expr {$y / $row_height}] }

set m2_shapes {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ![string match {VIA12*} [$via getName]] && ![string match {VIA23*} [$via getName]]} continue
      } elseif {[[$shape getTechLayer] getName] ne "M2"} {
        continue
      }
      if {[$shape xMax] < $region_x0 || [$shape xMin] > $region_x1 || [$shape yMax] < $region_y0 || [$shape yMin] > $region_y1} continue
      for {set row [row_of [$shape yMin] $row_height]} {$row <= [row_of [$shape yMax] $row_height]} {incr row} {
        dict lappend m2_shapes $row [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $region_x0 || [$box xMin] > $region_x1 || [$box yMax] < $region_y0 || [$box yMin] > $region_y1} continue
  dict lappend occupied [row_of [$box yMin] $row_height] [list [$box xMin] [$box xMax] [$inst getName]]
}
proc overlaps {intervals low high {skip ""}} {
  foreach interval $intervals {
    if {[lindex $interval 0] < $high && [lindex $interval 1] > $low && ($skip eq "" || [lindex $interval 2] ne $skip)} {
      return 1
    }
  }
  return 0
}
set core [$block getCoreArea]
set moved_new 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set pad [expr {4 * $site_width}]
  set best ""
  set best_cost ""
  for {set drow -4} {$drow <= 16} {incr drow} {
    set candidate_y [expr {$y + $drow * $row_height}]
    if {$candidate_y < [$core yMin] || $candidate_y + $row_height > [$core yMax]} continue
    set row [row_of $candidate_y $row_height]

    # Blocked spans of the row: other cells with the padding, and M2 shapes over the cell itself
    set blocked {}
    if {[dict exists $occupied $row]} {
      foreach interval [dict get $occupied $row] {
        if {[lindex $interval 2] eq [$inst getName]} continue
        lappend blocked [list [expr {[lindex $interval 0] - $pad}] [expr {[lindex $interval 1] + $pad}]]
      }
    }
    if {[dict exists $m2_shapes $row]} { lappend blocked {*}[dict get $m2_shapes $row] }
    lappend blocked [list -1000000000 [expr {[$core xMin] + $pad}]] [list [expr {[$core xMax] - $pad}] 1000000000]

    # Gaps wide enough for the cell, nearest point to the start
    set reach -1000000000
    foreach interval [lsort -integer -index 0 $blocked] {
      lassign $interval low high
      if {$low - $reach >= $width} {
        set gap_low [expr {($reach + $site_width - 1) / $site_width * $site_width}]
        set gap_high [expr {$low / $site_width * $site_width - $width}]
        if {$gap_high >= $gap_low} {
          set candidate_x [expr {min(max($x, $gap_low), $gap_high)}]
          set cost [expr {abs($candidate_x - $x) + 4 * abs($drow) * $row_height}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best [list $candidate_x $candidate_y]
            set best_cost $cost
          }
        }
      }
      set reach [expr {max($reach, $high)}]
    }
  }
  if {$best eq "" || $best_cost > 20000} {
    utl::warn FLW 96 "no place clear of M2 wires within 20 um of [$inst getName], kept where the placer put it"
    continue
  }
  lassign $best new_x new_y
  if {$new_x == $x && $new_y == $y} continue
  set old_row [row_of $y $row_height]
  dict set occupied $old_row [lsearch -all -inline -not -exact -index 2 [dict get $occupied $old_row] [$inst getName]]
  foreach candidate_row [$block getRows] {
    if {[lindex [$candidate_row getOrigin] 1] == $new_y} { $inst setOrient [$candidate_row getOrient]; break }
  }
  $inst setLocation $new_x $new_y
  dict lappend occupied [row_of $new_y $row_height] [list $new_x [expr {$new_x + $width}] [$inst getName]]
  incr moved_new
}
utl::info FLW 97 "$moved_new new cells moved clear of M2 wires"

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [$inst getPlacementStatus] eq "LOCKED" && [dict get $start_status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
utl::info FLW 83 "[llength $new_insts] cells added, $fill_count fill and decap cells taken out until after routing"

# RECORD OF THE CHANGE
set record [open $reports/eco_changes.txt w]
puts $record "# Generated by eco/eco_place.tcl: the cells added with their places, the reconnected pins and the touched nets."
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $record [format "cell %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]]
}
foreach line $reconnected { puts $record "pin $line" }
foreach name [lsort [dict keys $touched]] { puts $record "net $name" }
close $record

# ROUTING OF THE TOUCHED NETS
# Only the touched nets lose their wires. The global router reroutes the nets whose pins changed, and the detailed
# router routes what has a guide and no wires, around the wires that stay.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 84 "[dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Guides of untouched nets are dropped, so that the detailed router keeps their wires as they are.
set guided 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} {
    incr guided
  } else {
    $net clearGuides
  }
}
utl::info FLW 85 "$guided nets to route"

# PIN ACCESS
# Access points are found here and kept in the database, and the router runs in a session of its own with
# -no_pin_access. The router keeps the design of a pin_access call in memory, and within one session the held
# wires below would not reach it. Writing access points at the end of a routing run also crashed on the held nets.
pin_access
write_db $eco_dir/eco_placed.odb
