# LIBRARIES
# The file list follows flow/setup.tcl. The SRAMs have a single typical view, which serves both corners.
proc read_corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  suppress_msg 1212
  foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$group
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram7_256x34.lib
}

# NETLIST
# Fill, decap and tap cells have no Liberty and are linked as black boxes. OpenSTA prints one warning for each of
# them, so the warning is held back and the boxes are counted here instead. Any other black box is an error.
proc read_block_netlist {netlist} {
  suppress_msg 198
  read_verilog $netlist
  link_design gae
  unsuppress_msg 198
  set physical {}
  set unknown {}
  foreach instance [get_cells *] {
    set cell [$instance cell]
    if {[$cell liberty_cell] ne "NULL"} continue
    set name [get_name $cell]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      dict incr physical $name
    } else {
      dict incr unknown $name
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $physical]]
  puts [format "netlist: %d instances, %d of them physical-only without Liberty (%d masters)" \
    [llength [get_cells *]] $total [dict size $physical]]
  if {[dict size $unknown]} {
    puts "Error: gae.v instantiates cells that no Liberty defines: $unknown"
    exit 1
  }
}

# PORT FIGURES
# For an input, the data arrival at the first register less its clock arrival, plus the setup time, or for hold
# the clock arrival less the data arrival, plus the hold time. For an output, the arrival at the port, which holds
# the launching clock's arrival, clock-to-Q and the path. Each is the worst over the endpoints that the named clock
# captures or launches, on the max or min paths. Times come back in ps.
proc port_figure {port clock edge {corner ""} {side max}} {
  set object [get_ports $port]
  set options [list -path_delay $side]
  if {$corner ne ""} { lappend options -corner $corner }
  if {[get_property $object direction] eq "input"} {
    set ends [find_timing_paths -${edge}_from $object -to [get_clocks $clock] {*}$options]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $object {*}$options]
  }
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  set figure [$end data_arrival_time]
  if {[get_property $object direction] eq "input"} {
    set capture [[$end target_clk_path] arrival]
    set figure [expr {($side eq "max" ? $figure - $capture : $capture - $figure) + [$end margin]}]
  }
  return [list [expr {$figure * 1e12}] $end]
}

# Masters on the path, its launching clock path and its endpoint.
proc path_masters {end} {
  set masters {}
  foreach pin [concat [[$end path] pins] [list [$end pin]]] {
    if {[$pin is_top_level_port]} continue
    set name [get_name [[$pin instance] cell]]
    if {$name ni $masters} { lappend masters $name }
  }
  return $masters
}
