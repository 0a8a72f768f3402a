source [file dirname [info script]]/views_readback_common.tcl
set views $::env(VIEWS_DIR)
set work $::env(READBACK_WORK)
set failed 0

proc bus_ranges {names} {
  set buses {}
  set ranges {}
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      lappend ranges $name
    }
  }
  dict for {base bits} $buses {
    set bits [lsort -integer $bits]
    set first [lindex $bits 0]
    set last $first
    foreach bit [lrange $bits 1 end] {
      if {$bit == $last + 1} { set last $bit; continue }
      lappend ranges [expr {$first == $last ? "$base\[$first\]" : "$base\[$last:$first\]"}]
      set first $bit
      set last $bit
    }
    lappend ranges [expr {$first == $last ? "$base\[$first\]" : "$base\[$last:$first\]"}]
  }
  return $ranges
}

# ABSTRACT AND TIMING MODELS
read_lef $::env(TECH_LEF)
read_lef $views/gae.lef
# Both models carry the cell gae, so each is read into a corner of its own. Read plainly, the second one
# would silently time every arc.
define_corners ss ff
read_liberty -corner ss $views/gae_ss.lib
read_liberty -corner ff $views/gae_ff.lib

set db [ord::get_db]
set master [$db findMaster gae]
if {$master eq "NULL"} {
  puts "Error: gae.lef defines no macro gae"
  exit 1
}
set unit [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set width [$master getWidth]
set height [$master getHeight]
puts [format "macro gae: class %s, %.3f x %.3f um" [$master getType] [expr {$width / $unit}] [expr {$height / $unit}]]

# SIGNAL PINS BY EDGE
proc box_edge {box width height} {
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == $width} { return east }
  if {[$box yMin] == 0} { return south }
  if {[$box yMax] == $height} { return north }
  return inside
}

set edge_pins [dict create west {} south {} east {} north {} inside {}]
set edge_layers {}
set supply_pins {}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins $name {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set count [expr {[dict exists $supply_pins $name $layer] ? [dict get $supply_pins $name $layer] + 1 : 1}]
        dict set supply_pins $name $layer $count
      }
    }
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set edge [box_edge $box $width $height]
      if {$name ni [dict get $edge_pins $edge]} { dict lappend edge_pins $edge $name }
      set layer [[$box getTechLayer] getName]
      if {![dict exists $edge_layers $edge] || $layer ni [dict get $edge_layers $edge]} {
        dict lappend edge_layers $edge $layer
      }
    }
  }
}
puts "signal pins: [expr {[dict size $lef_pins] - [dict size $supply_pins]}]"
dict for {edge names} $edge_pins {
  set layers [expr {[dict exists $edge_layers $edge] ? [lsort [dict get $edge_layers $edge]] : "-"}]
  puts [format "  %-6s %4d  on %s" $edge [llength $names] [join $layers ", "]]
}
if {[llength [dict get $edge_pins inside]]} {
  puts "Finding: pins that touch no edge: [join [bus_ranges [dict get $edge_pins inside]] " "]"
}

# SUPPLY PINS
puts "supply pins:"
dict for {name layers} $supply_pins {
  set shapes {}
  dict for {layer count} $layers { lappend shapes "$layer x $count" }
  puts [format "  %-4s %-6s %s" $name [[$master findMTerm $name] getSigType] [join $shapes ", "]]
  foreach layer $::env(SOC_POWER_LAYERS) {
    if {![dict exists $layers $layer]} { puts "Finding: $name has no pin shape on $layer, where the SoC grid connects" }
  }
}
if {![dict size $supply_pins]} {
  puts "Error: gae.lef has no POWER or GROUND pin"
  set failed 1
}

# OBSTRUCTIONS
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set routing_layers {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
set top_index [lsearch $routing_layers $::env(BLOCK_TOP_LAYER)]
if {$top_index < 0} {
  puts "Error: the technology LEF has no routing layer $::env(BLOCK_TOP_LAYER)"
  exit 1
}
set covered {}
foreach layer [lrange $routing_layers 0 $top_index] {
  if {![dict exists $obstructions $layer]} {
    puts "Finding: no obstruction on $layer"
    continue
  }
  set rects [dict get $obstructions $layer]
  set whole 0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} { set whole 1 }
  }
  if {$whole} {
    lappend covered $layer
    continue
  }
  set x0 [tcl::mathfunc::min {*}[lmap rect $rects { lindex $rect 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap rect $rects { lindex $rect 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap rect $rects { lindex $rect 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap rect $rects { lindex $rect 3 }]]
  set open {}
  foreach {side gap} [list west $x0 south $y0 east [expr {$width - $x1}] north [expr {$height - $y1}]] {
    if {$gap > 0} { lappend open [format "%s %.3f um" $side [expr {$gap / $unit}]] }
  }
  if {[llength $rects] > 1} { lappend open "[llength $rects] rectangles, coverage not proven" }
  puts "Finding: obstruction on $layer leaves the outline open ([join $open ", "])"
}
puts "obstructions covering the whole outline: [expr {[llength $covered] ? [join $covered " "] : "none"}]"
puts "obstruction layers: [join [dict keys $obstructions] " "]"

# LEF PINS AGAINST LIBERTY PORTS
foreach library {gae_ss gae_ff} {
  set cell [[sta::find_liberty $library] find_liberty_cell gae]
  set ports {}
  set supplies_as_signals {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set bits [list $port]
    if {[$port has_members]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} { lappend bits [$members next] }
      $members finish
    }
    foreach bit $bits {
      dict set ports [$bit name] [get_property $bit direction]
      if {[dict exists $supply_pins [$bit name]] && ![$bit is_pwr_gnd]} { lappend supplies_as_signals [$bit name] }
    }
  }
  $iterator finish

  set no_port {}
  foreach name [dict keys $lef_pins] {
    if {![dict exists $ports $name]} { lappend no_port $name }
  }
  set no_pin {}
  foreach name [dict keys $ports] {
    if {![dict exists $lef_pins $name]} { lappend no_pin $name }
  }
  set turned {}
  dict for {name direction} $ports {
    if {[dict exists $lef_pins $name] && ![dict exists $supply_pins $name] && [dict get $lef_pins $name] ne $direction} {
      lappend turned "$name (LEF [dict get $lef_pins $name], Liberty $direction)"
    }
  }
  puts "$library.lib: [dict size $ports] ports, LEF [dict size $lef_pins] pins"
  if {[llength $no_port]} {
    puts "Error: LEF pins without a port in $library.lib: [join [bus_ranges $no_port] " "]"
    set failed 1
  }
  if {[llength $no_pin]} {
    puts "Error: ports of $library.lib without a LEF pin: [join [bus_ranges $no_pin] " "]"
    set failed 1
  }
  if {[llength $turned]} {
    puts "Error: pins whose direction differs in $library.lib: [join $turned ", "]"
    set failed 1
  }
  if {[llength $supplies_as_signals]} {
    puts "Finding: $library.lib declares [join $supplies_as_signals " and "] as signal pins, not pg_pin"
  }

  # Arcs by port
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict lappend roles [[$arc_set to] name] [$arc_set role]
  }
  set role_counts {}
  dict for {port arcs} $roles {
    foreach role [lsort -unique $arcs] { dict incr role_counts $role }
  }
  set no_arc {}
  dict for {name direction} $ports {
    if {![dict exists $supply_pins $name] && ![dict exists $roles $name]} { lappend no_arc $name }
  }
  puts "  ports by arc: [join [lmap {role count} $role_counts { string cat "$count $role" }] ", "]"
  puts "  ports without any arc: [expr {[llength $no_arc] ? [join [bus_ranges $no_arc] " "] : "none"}]"
  set arcless_file [open $work/arcless_$library.txt w]
  puts $arcless_file [join $no_arc \n]
  close $arcless_file
}

# The top and the model figures need the pins and ports to agree.
if {$failed} { exit 1 }

# ONE-INSTANCE TOP
set buses {}
set scalars {}
set directions {}
dict for {name direction} $lef_pins {
  if {[dict exists $supply_pins $name]} continue
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    lappend scalars $name
    dict set directions $name $direction
  }
}
set top_file $work/gae_top.v
set top [open $top_file w]
puts $top "module gae_top ([join [concat $scalars [dict keys $buses]] ", "]);"
foreach name $scalars { puts $top "  [dict get $directions $name] $name;" }
dict for {base bits} $buses {
  puts $top "  [dict get $directions $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
}
set connections [lmap name [concat $scalars [dict keys $buses]] { string cat ".$name\($name\)" }]
puts $top "  gae u_gae ([join $connections ", "]);"
puts $top "endmodule"
close $top

read_verilog $top_file
link_design gae_top
puts "one-instance top gae_top linked with u_gae"

# MODEL FIGURES AT THE BOUNDARY
# The clocks are propagated because with ideal clocks OpenSTA takes the model's clock tree path out of every arc.
# With no input driver and no wire, the figures are then the model's own table values. SS gives setup and the late
# clock-to-output, FF hold and the early one.
create_clock -name clk -period 889 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_propagated_clock [all_clocks]
foreach {port clock} $::env(READBACK_ARCS) {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load $::env(OUTPUT_LOAD) [get_ports $port]
  }
}
foreach {corner side} {ss max ff min} {
  set figures [open $work/model_arcs_$corner.txt w]
  foreach {port clock} $::env(READBACK_ARCS) {
    foreach edge {rise fall} {
      set result [port_figure $port $clock $edge $corner $side]
      if {![llength $result]} {
        puts "Finding: gae_$corner.lib has no $edge arc between $port and $clock"
        continue
      }
      puts $figures [list $port $clock $edge [lindex $result 0]]
    }
  }
  close $figures
}
puts "abstract readback done"
