# SCAN STITCHING
# Chains stay inside one clock domain: eight in clk and one in apb_pclk, on scan_in[N] and scan_out[N] in that
# order. Each chain runs north through the west half of its strip of flops and back south through the east half,
# so that it starts and ends near the scan pins on the south edge.
set block [ord::get_db_block]
source $root_dir/flow/scan_common.tcl

# Orders one group of flops into a chain: north through the west half, south through the east half.
proc by_x {flops} {
  return [lmap entry [lsort -integer -index 0 [lmap flop $flops { list {*}[location $flop] $flop }]] { lindex $entry 2 }]
}
proc by_y {flops} {
  return [lmap entry [lsort -integer -index 1 [lmap flop $flops { list {*}[location $flop] $flop }]] { lindex $entry 2 }]
}
proc chain_order {flops} {
  set sorted [by_x $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [by_y [lrange $sorted 0 $half-1]] [lreverse [by_y [lrange $sorted $half end]]]]
}

# DOMAINS
lassign [scan_domains $block] domain_of members

# CHAIN GROUPS
# The core's flops are cut into eight strips of equal count from west to east.
set core_flops [by_x [dict get $members clk]]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains [list clk [chain_order [lrange $core_flops $first $last]]]
}
lappend chains [list apb_pclk [chain_order [dict get $members apb_pclk]]]

# STITCHING
set ordered {}
set chain 0
foreach entry $chains {
  lassign $entry clock flops
  if {[llength $flops] < 2} { utl::error FLW 21 "scan chain $chain in $clock has [llength $flops] flops" }
  set flops [end_off_synchronizers $flops $domain_of $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [net_of $block [$flop findITerm QN] "[$flop getName]_scan_q"]
  }

  # scan_out is tied low in the RTL. Its tie cell, and the port buffer if there is one, move to the chain's end.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set port_driver [driver_of $port_net]
  if {$port_driver ne "" && ![string match "*dbBTerm*" $port_driver] && [string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
    set tie_net [[[$port_driver getInst] findITerm A] getNet]
    [[$port_driver getInst] findITerm A] connect $previous
  } else {
    set tie_net $port_net
    $scan_out connect $previous
  }
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set cell [$iterm getInst]
      if {[string match TIE* [[$cell getMaster] getName]]} {
        $iterm disconnect
        odb::dbInst_destroy $cell
      }
    }
    if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} { odb::dbNet_destroy $tie_net }
  }

  lappend ordered [list $clock $flops]
  incr chain
}
write_chain_report $build_dir/reports/scan_chains.txt $ordered

# SCAN PORT BUFFERS
# Every port that switches gets a buffer. The scan inputs had no load before stitching, so theirs are added now,
# placed just inside the core next to the pin, and detailed placement legalizes them.
proc port_buffer {block bterm name} {
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$pin yMin] + [$pin yMax]) / 2))}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # The port keeps its net, and the cells on it move to a new inner net. A net named like the port but cut off from
  # it breaks the written netlist, where the port and the buffer then drive one wire.
  set outer [$bterm getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $outer
  }
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm [$outer getITerms] { $iterm connect $inner }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
}

for {set chain 0} {$chain < 9} {incr chain} {
  foreach kind {scan_in scan_out} {
    set bterm [$block findBTerm "${kind}\[$chain\]"]
    set iterms [[$bterm getNet] getITerms]
    set buffered [expr {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
    if {!$buffered} { port_buffer $block $bterm ${kind}_${chain}_port_buffer }
  }
}

# SCAN-ENABLE TREE
# Every run of 20 flops along a chain shares one leaf buffer at its centre, and repair_design builds the trunk
# from scan_en to the leaves.
set scan_en [$block findBTerm scan_en]
set iterms [[$scan_en getNet] getITerms]
if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
  set trunk [[[[lindex $iterms 0] getInst] findITerm Y] getNet]
} else {
  port_buffer $block $scan_en scan_en_port_buffer
  set trunk [[[$block findInst scan_en_port_buffer] findITerm Y] getNet]
}
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaves 0
foreach entry $ordered {
  set flops [lindex $entry 1]
  for {set first 0} {$first < [llength $flops]} {incr first 20} {
    set group [lrange $flops $first [expr {$first + 19}]]
    set x 0
    set y 0
    foreach flop $group {
      lassign [location $flop] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set leaf [odb::dbInst_create $block $leaf_master scan_enable_leaf_$leaves]
    $leaf setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_enable_$leaves]
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm Y] connect $net
    foreach flop $group { [$flop findITerm SE] connect $net }
    incr leaves
  }
}
utl::info FLW 23 "scan enable reaches the flops through $leaves leaf buffers"
global_connect
