set max_insertion 350.0                                ;# ps, at every flop and SRAM clock pin
set max_skew 80.0                                     ;# ps, between any two of them on one clock

foreach variable {GAE_ROOT GAE_BUILD_DIR GAE_VIEWS_DIR FLOW_HOME CLOCK_MODE CLOCK_CORNER} {
  if {![info exists ::env($variable)]} {
    puts "FAIL: $variable is not set; run this check through make"
    exit 1
  }
}
set mode $::env(CLOCK_MODE)
set corners [list $::env(CLOCK_CORNER)]
source $::env(GAE_ROOT)/flow/setup.tcl
set database $build_dir/6_final.odb
set spef $::env(GAE_VIEWS_DIR)/gae_$corners.spef
set sdc $root_dir/constraints/$mode.sdc
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

read_db $database
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, as it is in shift mode. The enable does not
# change the clock path, so scan_en is freed to time the registers behind the gates.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }

# SINKS
set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set flops [concat $flops [get_cells -hierarchical -filter "ref_name =~ DFF*"]]
# Spare flops have their clock tied low until an ECO brings one into use, so they are no sinks.
set flops [lmap flop $flops { if {[string match spare_* [get_full_name $flop]]} continue; set flop }]
set sinks [get_pins -of_objects $flops -filter "name == CLK"]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sinks [concat $sinks [get_pins -of_objects $srams -filter "name == clk"]]
if {[llength $srams] != 8 || [llength $sinks] < 1000} {
  puts "FAIL: found [llength $sinks] clock pins and [llength $srams] SRAMs"
  exit 1
}

# LATENCY
# Latency is the late arrival of the rising edge at the pin, with the SDC's derates and the extracted wires.
set failures {}
set latencies {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || $arrival eq "" || ![string is double $arrival] || $arrival > 1e20} {
    lappend failures "[get_full_name $pin] has no single propagated clock"
    continue
  }
  dict lappend latencies [get_name [lindex $clocks 0]] [list $arrival [get_full_name $pin]]
}

set report_file $build_dir/reports/clock_tree_${mode}_$corners.rpt
set report [open $report_file w]
puts $report "clock sinks min_ps max_ps skew_ps earliest latest"
dict for {clock entries} $latencies {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts $report [format "%s %d %.1f %.1f %.1f %s %s" $clock [llength $sorted] $earliest $latest $skew $earliest_pin $latest_pin]
  if {$latest > $max_insertion} {
    lappend failures [format "%s: insertion %.1f ps at %s, over %.0f ps" $clock $latest $latest_pin $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s: skew %.1f ps between %s and %s, over %.0f ps" $clock $skew $earliest_pin $latest_pin $max_skew]
  }
}
foreach clock {clk apb_pclk} {
  if {![dict exists $latencies $clock]} { lappend failures "no sink of $clock has a propagated clock" }
}
close $report
puts [read [open $report_file]]

foreach failure [lrange $failures 0 19] { puts "FAIL: $failure" }
if {[llength $failures]} {
  puts "clock tree check ($mode, $corners): [llength $failures] failures"
  exit 1
}
puts "clock tree check ($mode, $corners): insertion and skew within $max_insertion and $max_skew ps"
