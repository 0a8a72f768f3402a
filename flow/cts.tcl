set corners {ss ff}
source $::env(GAE_ROOT)/flow/setup.tcl
read_db $build_dir/3_place.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
# The platform's clock wire estimate (51 ohm/um) is far above M5's 19 ohm/um, where the tree's trunks run.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $build_dir/reports
set_dont_use $::env(GAE_DONT_USE)
set signal_layers $::env(GAE_MIN_SIGNAL_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(GAE_MIN_CLOCK_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_max_fanout 24 [current_design]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked far from the flops. Their clock pins are
# taken off clk here and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set sram_clock_net [[[lindex $srams 0] findITerm clk] getNet]
foreach sram $srams {
  if {[[$sram findITerm clk] getNet] ne $sram_clock_net} {
    utl::error FLW 40 "[$sram getName] is not clocked from [$sram_clock_net getName]"
  }
  [$sram findITerm clk] disconnect
}

# CLOCK GATE SPLIT
# A gate's registers can spread over half the die (the frame results gate has 1,809 over 121 um), and the tree
# below one gate then adds as many levels as the tree above it. Each gate's registers are cut by recursive
# bisection into groups of at most 16 within 16 um, and every group gets its own copy of the gate at its centre, on
# the same enable and test enable. A copy drives its group directly and stands where a leaf buffer would, so gated
# and free registers sit at the same depth of the tree.
set gate_group_size 16
set gate_group_span [expr {16 * $dbu}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

proc location_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc bisect {sinks limit span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && max($width, $height) <= $span} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit $span] [bisect [lrange $sorted $half end] $limit $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[location_of $iterm]] }
  }
  $gate swapMaster $gate_master
  set groups [bisect $sinks $gate_group_size $gate_group_span]
  set first 1
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    if {$first} {
      $gate setLocation $x $y
      set first 0
      continue
    }
    incr index
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split_$index"]
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "[$gated_net getName]_split_$index"]
    [$copy findITerm GCLK] connect $net
    foreach sink $group { [lindex $sink 0] connect $net }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
utl::info FLW 42 "split [llength $gates] clock gates into [expr {[llength $gates] + $copies}]"

# The copies load each enable net more, so enables are buffered again before the tree. As in placement, the scan
# controls are freed for it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# CLOCK TREES
# SLVT buffers keep the insertion under 350 ps at SS. With only the port nets listed, the builder leaves the gate
# copies' nets alone and balances the copies against the free registers.
# The builder clusters the gate copies as macro sinks, by default in fours up to the die height across: on the
# 1.0 placement one leaf buffer at x = 118 um fed a copy at x = 180 um, which came 33 ps after the median. A
# copy's registers span at most 16 um, so neighbouring copies stand 8 to 16 um apart, and clusters of 20 um
# take two to four of them.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 15 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 20 -repair_clock_nets \
  -clk_nets {clk apb_pclk}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# TREE GEOMETRY
# The builder gives the gate copies a tree of their own (it counts them as macro sinks) and leaves its inner buffers
# near the middle column of the die: on the first layout a level-5 buffer at x = 99.8 um drove six leaf buffers at
# x = 9 to 25 um, whose inputs then saw 110 to 130 ps of slew, and the pair-input registers at the west edge came
# 55 ps after the median. Deepest level first, each inner buffer moves to 0.7 of the way from its driver to the
# centre of its loads. On that layout the placement estimate went from 235 to 329 ps to 229 to 295 ps. The register
# tree's inner buffers move the same way: on the 1.0 placement a feed buffer at x = 37 um drove leaf buffers at
# x = 105 um through 109 ps of slew, and its latest register came at 310.9 ps against a median of 268.0 ps.
set moved 0
set inner {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(\d+)_\d+_0_clk(_regs)?$} [$inst getName] -> level] && $level > 0} { lappend inner [list $level $inst] }
}
foreach entry [lsort -integer -decreasing -index 0 $inner] {
  set inst [lindex $entry 1]
  set x 0
  set y 0
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    incr loads
  }
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {!$loads || $driver eq ""} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  $inst setLocation [expr {round(0.7 * $x / $loads + 0.3 * $driver_x)}] [expr {round(0.7 * $y / $loads + 0.3 * $driver_y)}]
  $inst setPlacementStatus PLACED
  incr moved
}
if {!$moved} { utl::error FLW 44 "no inner buffer of the clock trees found to move" }
utl::info FLW 45 "moved $moved inner buffers of the clock trees towards their loads"

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin (25 fF) gets a buffer of its own beside the pin, fed from one level above the nets that feed
# the leaf buffers of the register tree, from the net whose driver stands nearest. The SRAMs are then clocked about
# 25 ps before the flops, inside the skew budget, which takes that much off the 50 ps hold of their inputs. Clocked
# at the flops' depth, as in 1.0, they came 10 to 27 ps after the median and carried 1,204 hold buffers. Each net
# takes two SRAMs at most, because the extra wire slows every buffer on it. There are only eight such nets, and with
# one each the last SRAM hung 156 um from its driver and came 23 ps after the median.
proc from_port_through_buffers {net port_net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $port_net} { return 1 }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} { incr flops }
  }
  if {$flops && [string match clkbuf_leaf_* [[$driver getInst] getName]] && [from_port_through_buffers $net $sram_clock_net]} {
    lappend leaves [$driver getInst]
  }
}
set uppers {}
foreach leaf $leaves {
  set feed_driver [net_driver [[$leaf findITerm A] getNet]]
  if {$feed_driver eq "" || ![string match BUF* [[[$feed_driver getInst] getMaster] getName]]} continue
  set upper [[[$feed_driver getInst] findITerm A] getNet]
  set upper_driver [net_driver $upper]
  if {$upper_driver eq "" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} continue
  dict set uppers $upper [$upper_driver getInst]
}
if {![dict size $uppers]} { utl::error FLW 41 "no leaf of the clock tree below [$sram_clock_net getName] drives flops" }

set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set sram_report [open $reports/4_cts_sram_clock.rpt w]
set index 0
set feeds {}
foreach sram $srams {
  set pin [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  dict for {upper driver} $uppers {
    if {[llength [lsearch -all -exact $feeds $upper]] >= 2} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $upper $driver] }
  }
  lassign $best distance feed driver
  lappend feeds $feed
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  set macro_box [$sram getBBox]
  set buffer_x [expr {[$sram getOrient] eq "MX" ? [$macro_box xMin] - 3 * $dbu : [$macro_box xMax] + $dbu}]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts $sram_report [format "%s from %s (driven by %s), %.1f um" [$sram getName] [$feed getName] [$driver getName] [expr {$distance / double($dbu)}]]
  incr index
}
close $sram_report
puts [read [open $reports/4_cts_sram_clock.rpt]]
global_connect

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
write_db $build_dir/4_1_tree.odb

# PORT BUDGETS FROM THE TREE
# With the tree built, the SDC sets propagated clocks and counts the port budgets from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
estimate_parasitics -placement

# SKEW TRIM
# The builder balances the gate copies against the free registers only coarsely, and now and then it hangs a register
# on a net above the leaves. Arrivals are judged against the median of all clock pins of clk: the latest pin would
# let one late group set the reference, as it did on the second layout, where 1,146 groups were delayed. Where a
# net reaches a register more than 30 ps before the median, its registers that are more than 20 ps early move behind
# a new buffer, once, which makes them about 20 ps later.
set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set clock_pins [concat [get_pins -of_objects $flops -filter "name == CLK"] \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]]
set arrivals {}
foreach pin $clock_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} continue
  dict lappend arrivals [get_name [get_nets -of_objects $pin]] [list [get_property $pin arrival_max_rise] $pin]
}
set sorted [lsort -real [lmap entry [concat {*}[dict values $arrivals]] { lindex $entry 0 }]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
utl::info FLW 46 [format "clock arrival at %d pins before the trim: %.1f to %.1f ps, median %.1f ps" \
  [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $median]
set trimmed 0
dict for {net entries} $arrivals {
  set earliest [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 0 }]]
  if {$earliest >= $median - 30.0} continue
  set early_pins {}
  set x 0
  set y 0
  foreach entry $entries {
    lassign $entry arrival pin
    if {$arrival >= $median - 20.0} continue
    lappend early_pins $pin
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $early_pins]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $early_pins \
    -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
    -buffer_name skew_trim_$trimmed -net_name skew_trim_net_$trimmed
  incr trimmed
}
utl::info FLW 43 [format "median clock arrival %.1f ps, %d groups of early registers delayed by a buffer" $median $trimmed]

# INPUT PORT REGISTERS
# The input ports' minimum delay counts from the mean clock arrival, so a capture register clocked after the mean
# needs as much hold delay on its port path. On the 1.0 layout most pair and map capture registers sat behind
# gate copies at the west and north edges, 5 to 30 ps after the median, and the ports carried 1,153 hold buffers.
# A leaf driver (gate copy or leaf buffer) whose registers mostly capture input ports, and which is not early
# already, moves one level up the tree, which clocks it one buffer delay sooner.
proc capture_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      }
    }
    set nets $next
  }
  return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|apb_|scan_)} [$bterm getName]]} continue
  foreach register [capture_registers $bterm] { dict set port_registers [$register getName] 1 }
}
set leaf_of {}
dict for {name unused} $port_registers {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver ne ""} { dict set leaf_of [[$driver getInst] getName] [$driver getInst] }
}
set raised 0
dict for {name leaf} $leaf_of {
  set gate [string match ICG* [[$leaf getMaster] getName]]
  set output [$leaf findITerm [expr {$gate ? "GCLK" : "Y"}]]
  set registers 0
  set captures 0
  set latest 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    incr registers
    if {[dict exists $port_registers [[$iterm getInst] getName]]} { incr captures }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  if {2 * $captures < $registers || $latest < $median - 10.0} continue
  set input [$leaf findITerm [expr {$gate ? "CLK" : "A"}]]
  set feed_driver [net_driver [$input getNet]]
  if {$feed_driver eq "" || ![string match BUF* [[[$feed_driver getInst] getMaster] getName]]} continue
  set upper [[[$feed_driver getInst] findITerm A] getNet]
  $input disconnect
  $input connect $upper
  incr raised
}
utl::info FLW 49 "[dict size $port_registers] input port registers on [dict size $leaf_of] leaf drivers, $raised moved one level up"

source $root_dir/flow/scan_order.tcl
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency > $reports/4_cts_latency.rpt
puts "timing after the tree, before repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# SETUP AT SS AND HOLD AT FF
# Hold is repaired with scan_en free, so that the scan paths from QN to SI are repaired too. The SRAMs' 50 ps hold
# is in their Liberty. The setup margin takes part of what global routing and extraction will cost (see the
# repair at global route).
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
global_connect

detailed_placement
check_placement -verbose
# Mirroring and the timing after repair follow in flow/cts_mirror.tcl, a session of its own (see there).
write_db $build_dir/4_2_repaired.odb
