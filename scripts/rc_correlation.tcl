# Endpoint slacks of one layout under one kind of parasitics, for the correlation between the global-route
# estimate and extraction (scripts/rc_correlation.py joins the tables).
# One corner is loaded per session, as sign-off times one corner at a time.
#   RC_CORNER   ss or ff
#   RC_ODB      database to read
#   RC_SOURCE   grt: the global-route estimate from the routes stored in the database, as global_route.tcl uses it
#               spef: the SPEF RC_SPEF
#               extract: extract_parasitics on the database, with RC_VIA_OHMS (1: the platform's via resistances set
#               in the technology first, 0: as the technology has them); the SPEF is written beside RC_OUT
#   RC_OUT      table written: endpoint, setup slack, hold slack (ps) at RC_CORNER
set corners $::env(RC_CORNER)
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
read_db $::env(RC_ODB)
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set signal_layers $::env(GAE_MIN_SIGNAL_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(GAE_MIN_CLOCK_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)

switch $::env(RC_SOURCE) {
  grt {
    if {![grt::have_routes]} { utl::error FLW 90 "$::env(RC_ODB) holds no global route" }
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(RC_SPEF)
  }
  extract {
    if {$::env(RC_VIA_OHMS)} {
      # setRC.tcl gives the cut resistances in kilohm; the technology takes ohm.
      foreach {via kohm} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03} {
        [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
      }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $::env(RC_OUT)].spef
    write_spef $spef
    read_spef $spef
  }
  default { utl::error FLW 91 "RC_SOURCE must be grt, spef or extract" }
}

# Setup and hold slack of every endpoint of the func mode's timing checks, in ps.
set out [open $::env(RC_OUT) w]
puts $out "endpoint\tsetup_ps\thold_ps"
set count 0
foreach pin [sta::endpoints] {
  puts $out [format "%s\t%s\t%s" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
  incr count
}
close $out
utl::info FLW 92 "$count endpoints at $::env(RC_CORNER) written to $::env(RC_OUT)"
report_worst_slack -max
report_worst_slack -min
