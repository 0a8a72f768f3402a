# Report on the latest branches of the clk tree at SS: the spread of the registers' clock arrivals, the clock path of
# the latest and the earliest register pin, the leaf drivers of the 200 latest pins, and every leaf buffer that
# drives a single clock gate. A report, not a check: it judges nothing. Arrivals are the late rising arrivals with
# the SDC's derates and the given parasitics, as in the clock-tree check. LATE_SPEF=placement estimates them from
# the placement instead, as the clock-tree stage does, and LATE_SPEF=global_route from the global route kept in a
# global-route database, to compare the databases of those stages.
#   GAE_ROOT=. GAE_BUILD_DIR=<scratch> FLOW_HOME=... LATE_ODB=<6_final.odb> LATE_SPEF=<6_final.spef> \
#     openroad -no_init -exit -threads 2 scripts/clock_late_branches.tcl
foreach variable {GAE_ROOT GAE_BUILD_DIR FLOW_HOME LATE_ODB LATE_SPEF} {
  if {![info exists ::env($variable)]} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
set estimate [expr {$::env(LATE_SPEF) in {placement global_route}}]
foreach file [expr {$estimate ? [list $::env(LATE_ODB)] : [list $::env(LATE_ODB) $::env(LATE_SPEF)]}] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}
set corners ss
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
read_db $::env(LATE_ODB)
read_sdc $root_dir/constraints/func.sdc
if {$estimate} {
  source $platform_dir/setRC.tcl
  if {$::env(LATE_SPEF) eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
} else {
  read_spef $::env(LATE_SPEF)
}
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc arrival {inst pin} {
  set value [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    puts "FAIL: [$inst getName]/$pin has no arrival"
    exit 1
  }
  return $value
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [format "(%.1f, %.1f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# The clock path of a register, from its leaf driver up to the port.
proc clock_path {inst} {
  set lines {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      lappend lines "  port [$net getName]"
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    lappend lines [format "  %-62s %-20s %-16s fanout %3d  arrival %6.1f ps" [$cell getName] $master \
      [location $cell] [fanout $net] [arrival $cell [[$driver getMTerm] getName]]]
    set input [$cell findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $lines
}

set rows {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} continue
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} continue
  lappend rows [list $value $pin]
}
if {![llength $rows]} {
  puts "FAIL: no register clock pin of clk has an arrival"
  exit 1
}
set rows [lsort -real -index 0 $rows]
set count [llength $rows]
puts [format "clk register pins %d: earliest %.1f ps, median %.1f, p99 %.1f, p99.9 %.1f, latest %.1f" $count \
  [lindex $rows 0 0] [lindex $rows [expr {$count / 2}] 0] [lindex $rows [expr {int(0.99 * $count)}] 0] \
  [lindex $rows [expr {int(0.999 * $count)}] 0] [lindex $rows end 0]]

foreach {label row} [list latest [lindex $rows end] earliest [lindex $rows 0]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $row 1]]]
  puts ""
  puts [format "%s register: %s at %s, %.1f ps" $label [get_full_name [lindex $row 1]] [location $inst] [lindex $row 0]]
  puts [join [clock_path $inst] \n]
}

puts ""
puts "leaf drivers of the 200 latest register clock pins (pins, driver, latest arrival):"
set leaves {}
set latest_of {}
foreach row [lrange [lreverse $rows] 0 199] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $row 1]]]
  set leaf [[driver_of [[$inst findITerm CLK] getNet]] getInst]
  set key "[$leaf getName] [[$leaf getMaster] getName]"
  dict incr leaves $key
  if {![dict exists $latest_of $key]} { dict set latest_of $key [lindex $row 0] }
}
dict for {key pins} $leaves {
  puts [format "  %3d  %-80s %6.1f ps" $pins $key [dict get $latest_of $key]]
}

puts ""
puts "leaf buffers that drive a single clock gate:"
set single 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match ICG* [[[lindex $loads 0] getMaster] getName]]} continue
  set gate [lindex $loads 0]
  set registers 0
  set latest 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    incr registers
    set latest [expr {max($latest, [arrival [$iterm getInst] [[$iterm getMTerm] getName]])}]
  }
  puts [format "  %-20s -> %-62s %2d registers; buffer in %.1f, out %.1f, gate out %.1f, latest register %.1f ps" \
    [$inst getName] [$gate getName] $registers [arrival $inst A] [arrival $inst Y] [arrival $gate GCLK] $latest]
  incr single
}
puts "  $single in all"
exit
