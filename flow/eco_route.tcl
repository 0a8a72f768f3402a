set corners {ss ff}
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
source $::env(GAE_ROOT)/flow/eco_faults.tcl
set eco_dir $::env(GAE_ECO_DIR)
read_db $eco_dir/eco_placed.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $eco_dir/reports
set signal_layers $::env(GAE_MIN_SIGNAL_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(GAE_MIN_CLOCK_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)

# The touched nets are the ones that the placement session listed. It left them with guides and without wires, and
# every other net with its wire and guides.
set touched 0
set handle [open $reports/eco_changes.txt]
foreach line [split [read $handle] \n] {
  if {![regexp {^net (\S+)$} $line -> name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 104 "touched net $name is not in the placed layout" }
  if {[$net getWire] ne "NULL" || ![llength [$net getGuides]]} {
    utl::error FLW 98 "touched net $name should have guides and no wire in the placed layout"
  }
  incr touched
}
close $handle
if {!$touched} { utl::error FLW 99 "the change record lists no touched net" }

# INCREMENTAL DETAILED ROUTE
# The router reads the wires of the untouched nets as routing that is already there. Its first three iterations
# route the touched nets among those wires, and its later ones rip up and route again each net, touched or not, that
# a violation names, so that it checks every rule between new and old wires as in a full route. In runs signoff_rc11
# and signoff_rc12 the earlier form of this stage held every untouched wire as a special wire, which the router does
# not check for corner spacing or end-of-line keep-out, and its rounds in place ended each time with new faults of
# those kinds against held wires. The first iterations visit the whole die: on the repaired layout of signoff_rc12
# the first took 22 minutes on 8 threads and held 31 GB.
utl::info FLW 100 "$touched touched nets to route among the wires of the others"
set violations [eco_detailed_route $eco_dir/logs/eco_route.log -no_pin_access -output_drc $reports/eco_drc.rpt \
  -output_maze $eco_dir/logs/eco_maze.log -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
write_db $eco_dir/eco_routed.odb

# A violation left by the router asks for the full route of the repaired layout (flow/eco_reroute.tcl, exit status 3).
if {$violations} {
  set handle [open $reports/eco_drc.rpt]
  set read_count [llength [eco_faults [read $handle]]]
  close $handle
  if {$read_count != $violations} {
    utl::error FLW 106 "read $read_count of $violations violations from $reports/eco_drc.rpt"
  }
  utl::warn FLW 108 "the router left $violations violations, see $reports/eco_drc.rpt; the full route follows"
  exit 3
}
utl::info FLW 101 "incremental route: 0 violations"
