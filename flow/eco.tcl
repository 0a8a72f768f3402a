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

# ECO ON THE ROUTED LAYOUT: REPAIR
# The first session of the ECO stage. The routed layout is extracted as the final stage extracts it, and what misses
# there is repaired: slew and load, setup at SS and hold at FF, each to a small margin. With nothing to repair, the
# stage copies the routed database unchanged. Otherwise this session writes the repair as a list of changes, which
# the next sessions make on the routed database in place: flow/eco_apply.tcl adds, resizes and reconnects the cells
# and reroutes the touched nets globally, flow/eco_route.tcl routes them in detail among the wires of the other nets,
# and flow/eco_check.tcl checks the result.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_before.spef
read_spef -corner ss $build_dir/5_3_eco_before.spef
read_spef -corner ff $build_dir/5_3_eco_before.spef

# On the layout of run signoff_clean_eco this session's extraction gave sign-off's setup figure to 0.1 ps, and its
# hold at FF read 3.6 ps where sign-off read 1.1 ps. The port paths' input delay counts from the clock pin nearest
# the mean arrival, and that pin differs between sessions: one pin choice read -4.4 ps at the worst port path, the
# other +1.1 ps (runs/rc_correlation.rst). Hold is therefore repaired to 8 ps here, and setup to 5 ps.
# A trial may raise both margins (GAE_ECO_SETUP_MARGIN, GAE_ECO_HOLD_MARGIN, in ps) to make the stage repair
# something on a layout that meets them.
set setup_margin [expr {[info exists ::env(GAE_ECO_SETUP_MARGIN)] ? $::env(GAE_ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(GAE_ECO_HOLD_MARGIN)] ? $::env(GAE_ECO_HOLD_MARGIN) : 8}]
utl::info FLW 74 "repair margins: setup $setup_margin ps, hold $hold_margin ps"
file mkdir $build_dir/eco
file delete -force $build_dir/eco/eco_changes.tcl $build_dir/5_3_eco.odb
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
set connections {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set connections "[$inst getName]/[[$iterm getMTerm] getName]" [[$iterm getNet] getName] }
  }
}
set nets_before {}
foreach net [$block getNets] { dict set nets_before [$net getName] 1 }
set port_nets {}
foreach bterm [$block getBTerms] {
  dict set port_nets [$bterm getName] [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
}

global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]

# SLEW MISSES BY DRIVER SIZE
# A resized driver keeps its net's wire and extracted parasitics, while a buffer on a long wire makes new nets to
# the same sinks, and in run signoff_rc11 such nets to crowded sinks did not route around the wires there. So each
# net with a slew miss first tries the larger drivers of its cell's family in order of area, and keeps the first
# that takes every pin of the net under its limit less 10% without adding a miss elsewhere. repair_design then
# buffers only what sizing leaves. A pin under its limit on the extracted layout already meets sign-off's check, and
# repair_design is not run for the margin alone, since its buffers would be new nets to route among the old wires.
if {$slew} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set slew_nets {}
  set violators 0
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> name limit]} continue
    incr violators
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    dict lappend slew_nets [get_full_name [get_nets -of_objects $pin]] [list $pin $limit]
  }
  if {$violators != [sta::max_slew_violation_count]} {
    utl::error FLW 132 "read $violators of [sta::max_slew_violation_count] slew violations"
  }
  set sized 0
  dict for {net_name pins} $slew_nets {
    set drivers [sta::net_driver_pins [get_nets [string map {[ \\[ ] \\]} $net_name]]]
    if {[llength $drivers] != 1 || [$drivers is_top_level_port]} continue
    set inst [get_cells -of_objects $drivers]
    set master [get_property $inst ref_name]
    if {![regexp {^(.+)x(\d+)f?_ASAP7_75t_(L|SL)$} $master -> family drive vt]} continue
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set candidates {}
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
      set cell_name [get_name $cell]
      if {![regexp "^[string map {. \\.} $family]x\\d+f?_ASAP7_75t_$vt\$" $cell_name]} continue
      set usable 1
      foreach pattern $::env(GAE_DONT_USE) {
        if {[string match $pattern $cell_name]} { set usable 0 }
      }
      if {$usable && [get_property $cell area] > $area} { lappend candidates [list [get_property $cell area] $cell_name] }
    }
    set misses [sta::max_slew_violation_count]
    set chosen ""
    foreach candidate [lsort -real -index 0 [lsort -index 1 $candidates]] {
      replace_cell $inst [lindex [get_lib_cells */[lindex $candidate 1]] 0]
      set clear [expr {[sta::max_slew_violation_count] <= $misses - [llength $pins]}]
      foreach entry $pins {
        if {[get_property [lindex $entry 0] slew_max] > 0.9 * [lindex $entry 1]} { set clear 0 }
      }
      if {$clear} { set chosen [lindex $candidate 1]; break }
    }
    if {$chosen eq ""} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      continue
    }
    utl::info FLW 133 "[get_full_name $inst]: $master to $chosen for the slew on $net_name"
    incr sized
  }
  utl::info FLW 134 "$sized drivers resized for slew, [sta::max_slew_violation_count] slew violations left"
}
if {[sta::max_slew_violation_count] || $cap} { repair_design -slew_margin 10 -cap_margin 10 }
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

# M2 CLEARANCE
# Under another net's M2 wire the router may find no pin access that keeps clear of that wire: the functional ECO of
# release 1.2 ended with end-of-line faults at an AO21, and a trial of this stage on the 1.1 layout with a short
# between a hold buffer's output and an M2 wire that it kept. Each added cell is therefore moved to the nearest free place,
# four sites clear of other cells, that no M2 wire or M2 via of an untouched net crosses. A resized cell stays where
# legalization put it, and each untouched net whose M2 wire or via crosses it, or lies within four sites of its
# sides, is released: it loses its wire and is routed again with the touched nets. On the layout of run
# signoff_rc12, moving a resized flop clear of M2 took its clock, scan and data nets to a new place, and two routing
# rounds then left faults against the kept wires near the sinks of its output net.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set new_insts {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  lappend new_insts $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $connections $key] || [dict get $connections $key] ne [[$iterm getNet] getName]} {
      dict set touched [[$iterm getNet] getName] 1
      if {[dict exists $connections $key]} { dict set touched [dict get $connections $key] 1 }
    }
  }
}
# The cells and M2 shapes are collected over every place that the search below can reach, with room for the cell.
set search_reach 20000
set margin [expr {$search_reach + 5000}]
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
        dict lappend m2_shapes $row [list [$shape xMin] [$shape xMax] [$net getName]]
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
set core [$block getCoreArea]

# Row segments stop at the macros' halos, so the spans between and beyond them are blocked too.
set row_gaps {}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [row_of [$box yMin] $row_height] [list [$box xMin] [$box xMax]]
}
dict for {row spans} $row_spans {
  set reach -1000000000
  foreach span [lsort -integer -index 0 $spans] {
    dict lappend row_gaps $row [list $reach [lindex $span 0]]
    set reach [lindex $span 1]
  }
  dict lappend row_gaps $row [list $reach 1000000000]
}

# A resized cell stays where legalization put it, and the untouched nets of the M2 shapes over it are released.
set moved_new 0
set released {}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {[dict exists $before [$inst getName]]} {
    set row [row_of $y $row_height]
    if {[dict exists $m2_shapes $row]} {
      set low [expr {$x - 4 * $site_width}]
      set high [expr {$x + $width + 4 * $site_width}]
      foreach interval [dict get $m2_shapes $row] {
        if {[lindex $interval 0] < $high && [lindex $interval 1] > $low} { dict set released [lindex $interval 2] 1 }
      }
    }
    continue
  }
  set pad [expr {4 * $site_width}]
  set best ""
  set best_cost ""
  for {set drow -4} {$drow <= 16} {incr drow} {
    set candidate_y [expr {$y + $drow * $row_height}]
    if {$candidate_y < [$core yMin] || $candidate_y + $row_height > [$core yMax]} continue
    set row [row_of $candidate_y $row_height]
    if {![dict exists $row_gaps $row]} continue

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
    lappend blocked {*}[dict get $row_gaps $row]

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
  if {$best eq "" || $best_cost > $search_reach} {
    utl::warn FLW 96 "no place clear of M2 wires within 20 um of [$inst getName], kept where legalization put it"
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
utl::info FLW 97 "$moved_new of [llength $new_insts] changed cells moved clear of M2 wires, [dict size $released] nets released"
check_placement -verbose

# CHANGE LIST
# This session's database has lost the router's patches to the extraction, so it is not written. The repair is
# written as a list of changes instead, and flow/eco_apply.tcl makes them on the routed database in a session of its
# own: the nets created, each instance added with its master and place, each instance resized, moved or removed, and
# each signal pin whose net changed. A port whose net changed stops the stage, since the list does not carry ports.
set changes [open $build_dir/eco/eco_changes.tcl w]
puts $changes "# Generated by flow/eco.tcl: the repair of the routed layout, as changes for flow/eco_apply.tcl."
puts $changes [list set eco_setup_before $setup]
puts $changes [list set eco_hold_before $hold]
set nets_now {}
foreach net [$block getNets] { dict set nets_now [$net getName] 1 }
set created_nets [lmap name [dict keys $nets_now] { if {[dict exists $nets_before $name]} continue; set name }]
puts $changes [list set eco_new_nets [lsort $created_nets]]
set added {}
set resized {}
set moved {}
set pins {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    lappend added [list $name {*}$place]
  } elseif {[dict get $before $name] ne $place} {
    if {[lindex [dict get $before $name] 0] ne [lindex $place 0]} { lappend resized [list $name [lindex $place 0]] }
    if {[lrange [dict get $before $name] 1 end] ne [lrange $place 1 end]} { lappend moved [list $name {*}[lrange $place 1 end]] }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set key "$name/[[$iterm getMTerm] getName]"
    set old [expr {[dict exists $connections $key] ? [dict get $connections $key] : ""}]
    if {$net ne $old} { lappend pins [list $name [[$iterm getMTerm] getName] $old $net] }
  }
}
set removed [lmap name [dict keys $before] { if {[dict exists $present $name]} continue; set name }]
set removed_nets [lmap name [dict keys $nets_before] { if {[dict exists $nets_now $name]} continue; set name }]
foreach bterm [$block getBTerms] {
  set net [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
  if {$net ne [dict get $port_nets [$bterm getName]]} {
    utl::error FLW 73 "the repair moved port [$bterm getName] from net [dict get $port_nets [$bterm getName]] to $net"
  }
}
puts $changes [list set eco_added $added]
puts $changes [list set eco_resized $resized]
puts $changes [list set eco_moved $moved]
puts $changes [list set eco_removed $removed]
puts $changes [list set eco_pins $pins]
puts $changes [list set eco_removed_nets $removed_nets]
puts $changes [list set eco_released_nets [lsort [dict keys $released]]]
close $changes
utl::info FLW 72 [format "%d cells added, %d resized, %d moved, %d removed, %d pins reconnected" \
  [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $pins]]
