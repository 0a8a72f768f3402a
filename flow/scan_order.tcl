# SCAN CHAINS BY CLOCK-TREE LEAF
# A hop between flops on two different leaves of the tree needs about 10 ps more hold at FF, for the derates on the
# clock path that the two do not share. The chains from placement run by location and cross leaves at most hops, so
# they are stitched again once the tree is built, one leaf group after another. Each chain keeps its strip of the
# die, its ports and its end rule, and the strips are cut at equal counts.
source $root_dir/flow/scan_common.tcl
set block [ord::get_db_block]
lassign [scan_domains $block] domain_of members

proc centre {flops} {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [location $flop] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Leaf groups, west to east, each as a list of flops
proc leaf_groups {flops} {
  set by_net {}
  foreach flop $flops { dict lappend by_net [[[$flop findITerm CLK] getNet] getName] $flop }
  set groups [lmap flops [dict values $by_net] { list {*}[centre $flops] $flops }]
  return [lmap group [lsort -integer -index 0 $groups] { lindex $group 2 }]
}

# Groups of one strip, north through its west half and south through its east half, and the flops of each group
# from the nearest one onwards.
proc strip_order {groups start} {
  set placed [lsort -integer -index 0 [lmap group $groups { list {*}[centre $group] $group }]]
  set total [tcl::mathop::+ {*}[lmap group $groups { llength $group }]]
  set west {}
  set east {}
  set count 0
  foreach entry $placed {
    if {$count < $total / 2} { lappend west $entry } else { lappend east $entry }
    incr count [llength [lindex $entry 2]]
  }
  set sequence [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]
  set order {}
  lassign $start x y
  foreach entry $sequence {
    set left [lindex $entry 2]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach flop $left {
        lassign [location $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      lassign [location $flop] x y
    }
  }
  return $order
}

proc pin_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN GROUPS
# The strips are cut at equal counts, so a leaf group at a strip edge can fall into two chains.
set core_flops [concat {*}[leaf_groups [dict get $members clk]]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set strip [lrange $core_flops [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
  lappend chains [list clk [strip_order [leaf_groups $strip] [pin_location $block "scan_in\[$chain\]"]]]
}
lappend chains [list apb_pclk [strip_order [leaf_groups [dict get $members apb_pclk]] [pin_location $block "scan_in\[8\]"]]]

# OLD SCAN WIRING
# Every SI pin and every scan_out buffer input is disconnected. Buffers that placement put on the old hops and that
# drive nothing afterwards are removed, up to the flop or port buffer that fed them.
set candidates {}
set tails {}
for {set chain 0} {$chain < 9} {incr chain} {
  set port_driver [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$port_driver eq "" || [string match "*dbBTerm*" $port_driver]} {
    utl::error FLW 24 "scan_out\[$chain\] has no port buffer"
  }
  lappend tails [[$port_driver getInst] findITerm A]
}
foreach flop [concat [dict get $members clk] [dict get $members apb_pclk]] { lappend candidates [$flop findITerm SI] }
set removed 0
foreach iterm [concat $candidates $tails] {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loaded 0
    foreach load [$net getITerms] { if {[$load isInputSignal]} { set loaded 1 } }
    if {$loaded} break
    set driver [driver_of $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]] || [string match *port_buffer [$cell getName]]} break
    set net [[$cell findITerm A] getNet]
    odb::dbNet_destroy [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    incr removed
  }
}
utl::info FLW 25 "$removed buffers removed from the old scan hops"

# STITCHING
set ordered {}
set chain 0
foreach entry $chains {
  lassign $entry clock flops
  set flops [end_off_synchronizers $flops $domain_of $chain]
  set port_buffer [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$port_buffer getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 26 "scan_in\[$chain\] does not feed one port buffer"
  }
  set previous [net_of $block [[[lindex $loads 0] getInst] findITerm Y] "scan_in_${chain}_net"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [net_of $block [$flop findITerm QN] "[$flop getName]_scan_q"]
  }
  [lindex $tails $chain] connect $previous
  lappend ordered [list $clock $flops]
  incr chain
}
write_chain_report $build_dir/reports/scan_chains.txt $ordered

# HOPS BY LEAF
set crossing 0
set hops 0
foreach entry $ordered {
  set flops [lindex $entry 1]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[[[lindex $flops $index] findITerm CLK] getNet] ne [[[lindex $flops $index-1] findITerm CLK] getNet]} { incr crossing }
    incr hops
  }
}
utl::info FLW 27 "scan chains stitched again by leaf: $crossing of $hops hops cross between leaves"
