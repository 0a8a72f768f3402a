source [file dirname [info script]]/views_readback_common.tcl
set views $::env(VIEWS_DIR)
set work $::env(READBACK_WORK)
set corner $::env(READBACK_CORNER)
set side [dict get {ss max ff min} $corner]

read_corner_libraries $corner
read_block_netlist $views/gae.v

# BOUNDARY CONSTRAINTS
# A copy of the func view without drivers, as the models were written, and with a zero input delay on the compared
# inputs. The copy is edited rather than the delays reset in the session, because OpenSTA can crash some time after
# an input delay with a reference pin is replaced.
set inputs {}
foreach {port clock} $::env(READBACK_ARCS) {
  if {[get_property [get_ports $port] direction] eq "input"} { dict set inputs $port $clock }
}
set source [open $views/gae_func.sdc]
set lines [split [read $source] \n]
close $source
set kept {}
set drivers 0
set dropped {}
foreach line $lines {
  if {[string match set_driving_cell* $line]} {
    incr drivers
    continue
  }
  if {[regexp {^set_input_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && [dict exists $inputs $port]} {
    dict incr dropped $port
    continue
  }
  lappend kept $line
}
dict for {port clock} $inputs {
  if {![dict exists $dropped $port] || [dict get $dropped $port] != 2} {
    puts "Error: gae_func.sdc does not set the min and max input delay of $port on lines of their own"
    exit 1
  }
  lappend kept "set_input_delay 0 -clock $clock \[get_ports {$port}\]"
}
set copy [open $work/func_boundary.sdc w]
puts $copy [join $kept \n]
close $copy
puts "func copy: $drivers set_driving_cell lines dropped, zero input delay on [join [dict keys $inputs] " "]"

read_sdc $work/func_boundary.sdc
read_spef $views/gae_$corner.spef
set_propagated_clock [all_clocks]
foreach {port clock} $::env(READBACK_ARCS) {
  if {![dict exists $inputs $port]} { set_load $::env(OUTPUT_LOAD) [get_ports $port] }
}

# Timing is brought up to date before any path search. A find_timing_paths that came first aborted OpenSTA on the
# shift view.
worst_slack -$side

# MODEL AGAINST FLAT
set model [open $work/model_arcs_$corner.txt]
set rows [split [string trim [read $model]] \n]
close $model
set flat {}
set notes {}
set paths {}
foreach row $rows {
  lassign $row port clock edge
  set result [port_figure $port $clock $edge "" $side]
  if {![llength $result]} {
    puts "Error: no flat path between $port and $clock"
    exit 1
  }
  lassign $result figure end
  dict set flat $port $edge $figure
  set sram [lsearch -all -inline [path_masters $end] fakeram*]
  dict set notes $port $edge [expr {[llength $sram] ? "estimate, through [join $sram ", "]" : ""}]
  if {[dict exists $inputs $port]} {
    dict set paths $port "captured at [get_full_name [$end pin]]"
  } else {
    foreach pin [[$end path] pins] {
      if {![$pin is_top_level_port] && [get_property $pin is_register_clock]} break
    }
    dict set paths $port "launched from [get_full_name $pin]"
  }
}

# The same paths without the view's derates, to show what the models carry.
unset_timing_derate
worst_slack -$side

set check [dict get {max setup min hold} $side]
puts "model: gae_$corner.lib at zero input slew (its $check tables are scalar) and $::env(OUTPUT_LOAD) fF on the\
  output port"
puts "flat: the func copy at [string toupper $corner] on $side paths with propagated clocks, no driver and\
  $::env(OUTPUT_LOAD) fF on the output port"
puts ""
puts [format "%-14s %-9s %-5s %9s %9s %11s %14s  %s" port clock edge model_ps flat_ps model-flat flat_no_derate note]
set apart {}
foreach row $rows {
  lassign $row port clock edge model_figure
  set figure [dict get $flat $port $edge]
  puts [format "%-14s %-9s %-5s %9.1f %9.1f %11.1f %14.1f  %s" $port $clock $edge $model_figure $figure \
    [expr {$model_figure - $figure}] [lindex [port_figure $port $clock $edge "" $side] 0] [dict get $notes $port $edge]]
  if {abs($model_figure - $figure) > $::env(ARC_TOLERANCE)} { lappend apart "$port $edge" }
}
puts ""
dict for {port path} $paths { puts "  $port: $path" }
if {[llength $apart]} {
  puts "Error: model arcs more than $::env(ARC_TOLERANCE) ps from flat timing with derates: [join $apart ", "]"
}

# PORTS WITHOUT ARCS
set arcless [open $work/arcless_gae_$corner.txt]
set names [split [string trim [read $arcless]] \n]
close $arcless
set idle {}
set held {}
set loaded {}
foreach name $names {
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  set net [$pin net]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend held $name
  } elseif {$net eq "NULL" || ![llength [get_pins -quiet -of_objects $net]]} {
    lappend idle $name
  } else {
    lappend loaded $name
  }
}
puts ""
puts "ports of gae_$corner.lib without an arc: [llength $held] held by case analysis, [llength $idle] unconnected,\
  [llength $loaded] connected"
if {[llength $loaded]} { puts "Finding: connected ports that the model does not time: [join $loaded " "]" }
puts "arcs readback done"
