set utilization_target 0.53
set aspect_target 1.3
set top_signal_layer M7
set supply_pin_layer M9
set halo 2.0
set pin_edges {pair_* west res_* west map_* north apb_* south clk south rst_n south scan_* south}
set chain_clocks {clk clk clk clk clk clk clk clk apb_pclk}

set failures {}
proc fail {message} { lappend ::failures $message }

# FLOW SETTINGS
foreach {variable target} [list GAE_UTILIZATION $utilization_target GAE_ASPECT $aspect_target GAE_MAX_SIGNAL_LAYER $top_signal_layer] {
  if {![info exists ::env($variable)]} {
    fail "flow setting $variable is not set; run this check through make"
  } elseif {$::env($variable) ne $target} {
    fail "flow setting $variable is $::env($variable), the target is $target"
  }
}
if {![info exists ::env(GAE_BUILD_DIR)]} {
  puts "FAIL: GAE_BUILD_DIR is not set; run this check through make"
  exit 1
}
set build_dir $::env(GAE_BUILD_DIR)

# STARTING UTILIZATION
# The floorplan's database holds the scan netlist before placement adds buffers. The core is sized before the spare
# islands go in, so the spares and their ties are counted apart.
set floorplan_file $build_dir/2_floorplan.odb
if {![file exists $floorplan_file]} {
  puts "FAIL: $floorplan_file is missing"
  exit 1
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDefUnits]
set area 0
set spare_area 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $cell_area}]
  } else {
    set area [expr {$area + $cell_area}]
  }
}
set core [$floorplan getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$area / $core_area}]
if {abs($utilization - $utilization_target) > 0.005} {
  fail [format "starting utilization is %.4f, the target is %.2f" $utilization $utilization_target]
}
puts [format "starting utilization %.4f (scan netlist and macros over the core), spares and ties %.1f um2 (%.4f) besides" \
  $utilization [expr {$spare_area / ($dbu * $dbu)}] [expr {$spare_area / $core_area}]]

# OUTLINE
# CI checks the placed database. With CHECK_LAYOUT=final the same checks run on the final layout, with the routed
# wires too.
set final [expr {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT) eq "final"}]
set layout [expr {$final ? "$build_dir/6_final.odb" : "$build_dir/3_place.odb"}]
if {![file exists $layout]} {
  puts "FAIL: $layout is missing"
  exit 1
}
read_db $layout
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach {name box} [list core $core die $die] {
  set aspect [expr {double([$box dx]) / [$box dy]}]
  puts [format "%s %.3f x %.3f um, aspect %.4f" $name [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}] $aspect]
  if {abs($aspect - $aspect_target) > 0.01} { fail [format "%s aspect is %.4f, the target is %.1f" $name $aspect $aspect_target] }
}

# MACROS
# Every SRAM stands in the row along the north edge (a 256x34 macro may stack under another, at most eight rows
# below it), with clock, address and controls at its south end (MX or R180), and its pin edge faces a channel at
# least 10 um wide.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} { fail "expected 8 SRAM macros, found [llength $macros]" }
set row_height [expr {round(0.27 * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set orient [$macro getOrient]
  if {$orient ni {MX R180}} { fail "[$macro getName] is $orient, not MX or R180" }
  set stacked 0
  foreach other $macros {
    set other_box [$other getBBox]
    set stack_gap [expr {[$other_box yMin] - [$box yMax]}]
    if {$stack_gap >= 0 && $stack_gap <= 8 * $row_height && [$other_box xMin] == [$box xMin] && [$core yMax] - [$other_box yMax] < $row_height} {
      set stacked 1
    }
  }
  if {[$core yMax] - [$box yMax] >= $row_height && !$stacked} {
    fail "[$macro getName] is neither at the north edge of the core nor stacked under a macro that is"
  }
  set pin_x [expr {$orient eq "MX" ? [$box xMin] : [$box xMax]}]
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    set distance [expr {$orient eq "MX" ? $pin_x - [$other_box xMax] : [$other_box xMin] - $pin_x}]
    if {$distance >= 0 && $distance < 10 * $dbu} {
      fail "[$macro getName] faces [$other getName] across [expr {$distance / double($dbu)}] um"
    }
  }
}

# KEEP-OUTS
set halo_dbu [expr {round($halo * $dbu)}]
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_dbu && [$box xMin] < [$keepout xMax] + $halo_dbu &&
        [$box yMax] > [$keepout yMin] - $halo_dbu && [$box yMin] < [$keepout yMax] + $halo_dbu} {
      incr crowded
      if {$crowded <= 3} { fail "[$inst getName] lies within $halo um of [$macro getName]" }
    }
  }
}
if {$crowded > 3} { fail "$crowded cells lie within $halo um of a macro" }
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
if {$soft < 4} { fail "expected soft blockages over the two side channels and the loader gap's pin edges, found $soft" }

# SPARE CELLS
# The mix of every island (kind, master, count), its tie cells last. Each tie cell takes 16 loads at most, and every
# placed standard cell must have a spare of each kind within 30 um, centre to centre.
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
  tie   TIELOx1_ASAP7_75t_L 5
}
set spare_tie_loads 16
set spare_halo [expr {round(2.16 * $dbu)}]  ;# the halo the rows are cut with, wider than the keep-out above
set spare_reach 30.0

# Only the first few failures of a group are listed, then their number.
set group_failures {}
proc fail_group {group message} {
  dict incr ::group_failures $group
  if {[dict get $::group_failures $group] <= 4} { fail $message }
}

# Islands
set spare_masters {}
foreach {kind master count} $spare_mix { dict set spare_masters $kind $master }
set island_insts {}
set spare_kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d\d)_([a-z0-9]+)_\d+$} $name -> island kind] || ![dict exists $spare_masters $kind]} {
    fail_group naming "$name is named like no spare or tie cell"
    continue
  }
  dict lappend island_insts $island $inst
  dict set spare_kinds $inst $kind
}
set island_count [dict size $island_insts]
set numbers [lsort -integer [lmap island [dict keys $island_insts] { scan $island %d }]]
if {$island_count < 1} {
  fail "the layout holds no spare islands"
} elseif {[lindex $numbers 0] != 0 || [lindex $numbers end] != $island_count - 1} {
  fail "the islands are not numbered 00 to [format %02d [expr {$island_count - 1}]] without a gap"
}
set spare_report $build_dir/reports/spares.txt
if {[file exists $spare_report]} {
  set handle [open $spare_report]
  set reported ""
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    regexp {^islands (\d+) } $line -> reported
    break
  }
  close $handle
  if {$reported eq ""} {
    fail "$spare_report has no island count on its first line"
  } elseif {$reported != $island_count} {
    fail "$spare_report lists $reported islands, the layout holds $island_count"
  }
}

# Mix
dict for {island insts} $island_insts {
  set found {}
  foreach inst $insts {
    set kind [dict get $spare_kinds $inst]
    dict incr found $kind
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $spare_masters $kind]} {
      fail_group master "[$inst getName] is $master, not [dict get $spare_masters $kind]"
    }
  }
  foreach {kind master count} $spare_mix {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != $count} { fail_group mix "island $island has $have $kind cells, the mix asks for $count" }
  }
}

# Fixed and dont_touch
dict for {inst kind} $spare_kinds {
  if {[$inst getPlacementStatus] ne "FIRM"} { fail_group FIRM "[$inst getName] is [$inst getPlacementStatus], not FIRM" }
  if {![$inst isDoNotTouch]} { fail_group dont_touch "[$inst getName] is not dont_touch" }
}

# Tie-offs
dict for {inst kind} $spare_kinds {
  regexp {^spare_(\d\d)_} [$inst getName] -> island
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin "[$inst getName]/[$mterm getName]"
    set net [$iterm getNet]
    if {$kind eq "tie"} {
      set expected [regsub {_tie_} [$inst getName] {_tie_net_}]
      if {$net eq "NULL" || [$net getName] ne $expected} { fail_group "tie driver" "$pin does not drive $expected" }
    } elseif {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        fail_group "open input" "spare input $pin is open, not on a tie net"
      } elseif {![regexp "^spare_${island}_tie_net_\\d+\$" [$net getName]]} {
        fail_group "input tie" "spare input $pin is on [$net getName], not on a tie net of island $island"
      }
    } elseif {$net ne "NULL"} {
      fail_group output "spare output $pin drives [$net getName], it must stay open"
    }
  }
}
set tie_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match spare_* $name]} continue
  incr tie_nets
  if {![regexp {^spare_(\d\d)_tie_net_(\d+)$} $name -> island index]} {
    fail_group naming "net $name is named like no tie net"
    continue
  }
  if {![$net isDoNotTouch]} { fail_group dont_touch "tie net $name is not dont_touch" }
  if {[llength [$net getBTerms]]} { fail_group "tie load" "tie net $name reaches a port" }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set load [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers $pin
    } elseif {![dict exists $spare_kinds $load] || [dict get $spare_kinds $load] eq "tie" || ![string match spare_${island}_* [$load getName]]} {
      fail_group "tie load" "tie net $name has the load $pin from outside island $island"
    } else {
      incr loads
    }
  }
  if {$drivers ne [list spare_${island}_tie_$index/L]} { fail_group "tie driver" "tie net $name is driven by {$drivers}, not spare_${island}_tie_$index/L alone" }
  if {$loads > $spare_tie_loads} { fail_group "tie fanout" "tie net $name has $loads loads, more than $spare_tie_loads" }
}

# Rows and keep-outs
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set keep_out {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_out [list "[$macro getName] with its halo" [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
    [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list "the blockage at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) um" \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {inst kind} $spare_kinds {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set in_row 0
  if {$y1 - $y0 == $row_height && [dict exists $row_spans $y0]} {
    foreach span [dict get $row_spans $y0] {
      lassign $span row_x0 row_x1 row_orient
      if {$x0 >= $row_x0 && $x1 <= $row_x1 && [$inst getOrient] eq $row_orient} { set in_row 1 }
    }
  }
  if {!$in_row} { fail_group row "[$inst getName] stands in no row segment with the row's orientation" }
  foreach area $keep_out {
    lassign $area what area_x0 area_y0 area_x1 area_y1
    if {$x0 < $area_x1 && $x1 > $area_x0 && $y0 < $area_y1 && $y1 > $area_y0} { fail_group keep-out "[$inst getName] overlaps $what" }
  }
}

# Reach
source [file dirname [info script]]/spare_common.tcl
set spots {}
dict for {inst kind} $spare_kinds {
  set box [$inst getBBox]
  dict lappend spots $kind [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set bucket [expr {10 * $dbu}]
set buckets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  dict lappend buckets [expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}] $inst $x $y
}
if {![dict size $buckets]} { fail "no placed standard cell to measure the spare reach from" }
foreach {kind master count} $spare_mix {
  if {$kind eq "tie" || ![dict size $buckets]} continue
  if {![dict exists $spots $kind]} { fail "the layout holds no $kind spare"; continue }
  lassign [farthest_cell $buckets [dict get $spots $kind] $bucket [expr {$spare_reach * $dbu}]] worst inst far
  set worst [expr {$worst / $dbu}]
  puts [format "spare reach %-5s %6.2f um (%s)" $kind $worst [$inst getName]]
  if {$far} { fail [format "%d cells lie farther than %.0f um from every %s spare, %s at %.2f um" $far $spare_reach $kind [$inst getName] $worst] }
}
puts "spare cells: $island_count islands, [dict size $spare_kinds] cells with their ties, $tie_nets tie nets"
dict for {group count} $group_failures {
  if {$count > 4} { fail "[expr {$count - 4}] more failures of the spare $group check" }
}

# PINS
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} { fail "supply pin $name has a shape on [[$box getTechLayer] getName]" }
      }
    }
    if {![llength $bpins]} { fail "supply net $name has no block pin" }
    continue
  }
  set edge ""
  foreach {pattern side} $pin_edges {
    if {[string match $pattern $name]} { set edge $side; break }
  }
  if {$edge eq ""} { fail "port $name belongs to no interface"; continue }
  if {[llength $bpins] != 1} { fail "port $name has [llength $bpins] pins"; continue }
  set box [[lindex $bpins 0] getBBox]
  set on_edge [dict get [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]] $edge]
  if {!$on_edge} { fail "port $name is not on the $edge edge" }
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]} {
    fail "port $name is on [$layer getName], above $top_signal_layer"
  }
}

# SCAN CHAINS
# Each chain is traced from scan_in[N] through buffers to one SI pin, then from that flop's QN to the next SI pin,
# until it reaches scan_out[N].
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$cell findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach bterm [$net getBTerms] { set driver $bterm }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    if {[string match "*dbBTerm*" $driver]} { return [$driver getName] }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    if {[$cell findITerm $input] eq "NULL"} { return "" }
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
set stitched 0
set seen {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { fail "scan_in\[$chain\] is missing or unconnected"; continue }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  while 1 {
    set loads [loads_through_buffers $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: [llength $loads] scan loads after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match "*dbBTerm*" $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends on [$load getName]" }
      break
    }
    set flop [$load getInst]
    if {[dict exists $seen [$flop getName]]} { fail "chain $chain loops back to [$flop getName]"; break }
    dict set seen [$flop getName] $chain
    dict set clocks [clock_root $flop] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { fail "chain $chain stops at [$flop getName], whose QN is unconnected"; break }
  }
  if {[dict keys $clocks] ne [list $clock]} { fail "chain $chain should be clocked by $clock alone, found [dict keys $clocks]" }
  puts "scan chain $chain: $length flops on $clock"
  incr stitched $length
}
if {$stitched != $scan_flops} { fail "$stitched of $scan_flops scan flops are on the chains" }

# ROUTING LAYERS
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M8 M9} && [$net getSigType] ni {POWER GROUND}} {
        fail "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
}

# ROUTED WIRES
# The final DEF is read for regular wiring of signal and clock nets above the top signal layer.
if {$final} {
  set def_file $build_dir/6_final.def
  if {![file exists $def_file]} {
    fail "$def_file is missing"
  } else {
    set tech [[ord::get_db] getTech]
    set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
    set high_layers {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend high_layers [$layer getName] }
    }
    set def [open $def_file]
    set in_nets 0
    set routed 0
    set high {}
    while {[gets $def line] >= 0} {
      if {[regexp {^NETS } $line]} { set in_nets 1; continue }
      if {$in_nets && [regexp {^END NETS} $line]} break
      if {!$in_nets} continue
      if {[regexp {^- (\S+)} $line -> net]} { set current $net }
      if {[regexp {(?:ROUTED|NEW) (\S+)} $line -> layer]} {
        incr routed
        if {$layer in $high_layers} { dict set high $current $layer }
      }
    }
    close $def
    if {!$routed} { fail "$def_file holds no routed signal wire" }
    dict for {net layer} $high { fail "signal net $net is routed on $layer, above $top_signal_layer" }
    puts "routed signal segments: $routed, none above $top_signal_layer: [expr {![dict size $high]}]"
  }
}

foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: utilization, aspect, keep-outs, pin edges, macros, scan chains, spare cells and layers match the targets"
