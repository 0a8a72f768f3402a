source [file dirname [info script]]/views_readback_common.tcl
set views $::env(VIEWS_DIR)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)

read_corner_libraries $corner
read_block_netlist $views/gae.v

# The SDC goes in ahead of the parasitics. OpenSTA times a load that is set after read_spef wrongly until the SPEF
# is read again.
read_sdc $views/gae_$mode.sdc
read_spef $views/gae_$corner.spef
check_setup

# ANNOTATION
# Unused input ports and the tree's dummy loads drive nothing and have no SPEF entry. A driver with a load and no
# parasitics means the SPEF does not belong to this netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set idle 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [[sta::find_pin $name] net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  } else {
    incr idle
  }
}
puts "parasitics: $idle unannotated drivers without a load, [llength $loaded] with a load"
if {[llength $loaded]} {
  puts "Error: gae_$corner.spef has no parasitics for [join [lrange $loaded 0 9] " "]"
  exit 1
}

# SLACK
# The worst slack comes first, so that timing is up to date before any path search. A find_timing_paths that came
# first aborted OpenSTA on the shift view.
set check [expr {$corner eq "ss" ? "max" : "min"}]
set worst [worst_slack -$check]
set end [lindex [find_timing_paths -path_delay $check -sort_by_slack] 0]
puts [format "%s at %s: worst %s slack %.1f ps at %s, TNS %.1f ps, %d violating endpoints" $mode \
  [string toupper $corner] [expr {$check eq "max" ? "setup" : "hold"}] $worst [get_full_name [$end pin]] \
  [total_negative_slack -$check] [sta::endpoint_violation_count $check]]
puts "$mode $corner readback done"
