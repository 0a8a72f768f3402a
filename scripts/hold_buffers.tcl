foreach variable {GAE_ROOT GAE_BUILD_DIR FLOW_HOME HOLD_ODB HOLD_SPEF HOLD_OUT} {
  if {![info exists ::env($variable)]} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
foreach file [list $::env(HOLD_ODB) $::env(HOLD_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}
set hold_pattern {^hold[0-9]+$}
if {[info exists ::env(HOLD_PATTERN)]} { set hold_pattern $::env(HOLD_PATTERN) }

set start_time [clock seconds]
set corners ff
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc is_hold {inst} {
  return [regexp $::hold_pattern [$inst getName]]
}

proc is_plain_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# The output pin or input port that drives the net; empty if there is none.
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc is_port {object} {
  return [string match "*dbBTerm*" $object]
}

# The name as STA prints it. The database escapes the brackets of instance names, STA does not.
proc pin_name {object} {
  if {[is_port $object]} { return [$object getName] }
  set pin [sta::find_pin "[[$object getInst] getName]/[[$object getMTerm] getName]"]
  if {$pin eq ""} { fail "no timing pin for [[$object getInst] getName]/[[$object getMTerm] getName]" }
  return [get_full_name $pin]
}

proc sta_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "[get_full_name $pin] has no $property"
  }
  return $value
}

proc percentile {values fraction} {
  if {![llength $values]} { return "-" }
  set sorted [lsort -real $values]
  set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
  return [format %.1f [lindex $sorted [expr {max(0, $index)}]]]
}

proc median {values} {
  if {![llength $values]} { return "-" }
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  set value [lindex $sorted $middle]
  if {[llength $sorted] % 2 == 0} { set value [expr {([lindex $sorted $middle-1] + $value) / 2.0}] }
  return [format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]]
}

# HOLD BUFFERS
set holds {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    fail "[$inst getName] ([[$inst getMaster] getName]) is no buffer with both A and Y connected"
  }
  lappend holds $inst
}
if {![llength $holds]} { fail "$::env(HOLD_ODB) holds no instance matching $hold_pattern" }
puts "[llength $holds] hold buffers"

# TIMING AT FF
# Hold repair runs with scan_en free, so it is freed here as well, to time the paths as repair saw them.
read_sdc $root_dir/constraints/func.sdc
read_spef $::env(HOLD_SPEF)
unset_case_analysis [get_ports scan_en]
suppress_message STA 1010

# Early arrival through each buffer, derated as timed, rise and fall averaged. OpenSTA gives no pin arrival on
# some port paths whose input delay counts from a reference pin, although it times them, and there the buffer's
# early cell arc stands in, with the SDC's early cell derate and without the wire.
proc finite {pin property} {
  set value [get_property $pin $property]
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
set delay_of {}
set from_arcs 0
foreach inst $holds {
  set input [sta::find_pin [$inst getName]/A]
  set output [sta::find_pin [$inst getName]/Y]
  if {![finite $input arrival_min_rise] && ![finite $output arrival_min_rise]} {
    set arc [get_timing_edges -from $input -to $output]
    if {[llength $arc] != 1} { fail "[$inst getName] has no single timing arc from A to Y" }
    set rise [expr {0.95 * [get_property $arc delay_min_rise]}]
    set fall [expr {0.95 * [get_property $arc delay_min_fall]}]
    incr from_arcs
  } else {
    set rise [expr {[sta_value $output arrival_min_rise] - [sta_value $input arrival_min_rise]}]
    set fall [expr {[sta_value $output arrival_min_fall] - [sta_value $input arrival_min_fall]}]
  }
  dict set delay_of [$inst getName] [expr {($rise + $fall) / 2.0}]
}
if {$from_arcs} { puts "$from_arcs hold buffers without pin arrivals, timed by their cell arcs" }

# CHAINS
# A chain starts at a hold buffer whose input is not driven by another one. Two buffers can hang on one net, so a
# chain is walked as a tree, and each sink takes the delay of the buffers between the start and its own net.
set endpoint_names {}
foreach pin [sta::endpoints] { dict set endpoint_names [get_full_name $pin] 1 }

set chains {}
set visited {}
foreach inst $holds {
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver eq ""} { fail "the input net of [$inst getName] has no driver" }
  if {![is_port $driver] && [is_hold [$driver getInst]]} continue

  set sinks {}
  set members {}
  set pending [list [list $inst 0.0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry buffer delay
    if {[dict exists $visited [$buffer getName]]} { fail "[$buffer getName] is reached twice from [$inst getName]" }
    dict set visited [$buffer getName] 1
    lappend members $buffer
    set delay [expr {$delay + [dict get $delay_of [$buffer getName]]}]
    set net [[$buffer findITerm Y] getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[is_hold [$load getInst]]} {
        lappend pending [list [$load getInst] $delay]
      } else {
        lappend sinks [list $load $delay]
      }
    }
    foreach bterm [$net getBTerms] { lappend sinks [list $bterm $delay] }
  }
  if {![llength $sinks]} { fail "the chain from [$inst getName] drives no pin" }
  lappend chains [dict create start $inst driver $driver members $members sinks $sinks]
}
if {[dict size $visited] != [llength $holds]} {
  fail "[expr {[llength $holds] - [dict size $visited]}] hold buffers lie on no chain from a driver"
}
puts "[llength $chains] chains after [expr {[clock seconds] - $start_time}] s"

# LAUNCH AND CAPTURE
# The launch is the first pin behind the chain that is not a buffer or an inverter. Each sink is followed through
# buffers and inverters to its loads. A load that is no timing endpoint (a gate input) stands for the endpoint of
# the worst hold path through it.
proc launch_of {driver} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$driver eq "" || [is_port $driver] || ![is_plain_buffer [$driver getInst]]} { return $driver }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return $driver }
    set driver [driver_of [$input getNet]]
  }
  return $driver
}

proc loads_of {sink} {
  set loads {}
  set pending [list $sink]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    if {[dict exists $seen [pin_name $pin]]} continue
    dict set seen [pin_name $pin] 1
    if {[is_port $pin] || [is_hold [$pin getInst]] || ![is_plain_buffer [$pin getInst]] || [dict size $seen] > 256} {
      lappend loads $pin
      continue
    }
    set net [[[$pin getInst] findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend pending $load }
    }
    foreach bterm [$net getBTerms] { lappend pending $bterm }
  }
  return $loads
}

proc pin_slack {name} {
  set value [get_property [sta::find_pin $name] slack_min]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

# find_timing_paths -through ran for over ten minutes on the gate inputs of this layout, so the worst hold path is
# followed pin by pin instead. Every pin on it has a slack at or below the slack through the gate input, and each
# step takes the highest such one.
set through_endpoint {}
proc endpoints_of {load} {
  global endpoint_names through_endpoint
  set name [pin_name $load]
  if {[dict exists $endpoint_names $name]} { return [list $name] }
  if {[dict exists $through_endpoint $name]} { return [dict get $through_endpoint $name] }
  set target [pin_slack $name]
  set found {}
  set pin $load
  for {set depth 0} {$target ne "" && $depth < 64} {incr depth} {
    set best ""
    foreach output [[$pin getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach next [concat [[$output getNet] getITerms] [[$output getNet] getBTerms]] {
        if {![is_port $next] && ![$next isInputSignal]} continue
        set slack [pin_slack [pin_name $next]]
        if {$slack eq "" || $slack > $target + 0.01} continue
        if {$best eq "" || $slack > [lindex $best 0]} { set best [list $slack $next] }
      }
    }
    if {$best eq ""} break
    set pin [lindex $best 1]
    if {[dict exists $endpoint_names [pin_name $pin]]} {
      set found [list [pin_name $pin]]
      break
    }
    if {[is_port $pin]} break
  }
  dict set through_endpoint $name $found
  return $found
}

proc is_flop_output {pin} {
  return [expr {![is_port $pin] && [regexp {^(SDF|DFF)} [[[$pin getInst] getMaster] getName]] &&
                [[$pin getMTerm] getName] in {Q QN}}]
}

proc is_scan_input {pin} {
  return [expr {![is_port $pin] && [string match SDFH* [[[$pin getInst] getMaster] getName]] &&
                [[$pin getMTerm] getName] eq "SI"}]
}

proc endpoint_kind {name} {
  if {[string first / $name] < 0} { return port }
  set master [[[sta::sta_to_db_pin [sta::find_pin $name]] getInst] getMaster]
  if {[string match fakeram* [$master getName]]} { return sram }
  return register
}

# CLOCK PATHS
# A register's leaf is the driver of its clock net (a leaf buffer, a gate copy, a skew-trim buffer or an SRAM clock
# buffer). Skew is the difference of the arrivals taken midway between early and late, so that the derates cancel.
# The clock penalty is what the hold check sees: the late capture edge, less the early launch edge, less the
# reconvergence credit at the last pin that both clock paths share.
proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

set clock_paths {}
proc clock_path {inst} {
  global clock_paths
  set net [[clock_pin $inst] getNet]
  if {![dict exists $clock_paths [$net getName]]} {
    set path {}
    set next $net
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_of $next]
      if {$driver eq ""} break
      lappend path [pin_name $driver]
      if {[is_port $driver]} break
      set cell [$driver getInst]
      set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL"} break
      set next [$input getNet]
    }
    if {![llength $path]} { fail "the clock pin of [$inst getName] has no driver" }
    dict set clock_paths [$net getName] $path
  }
  return [dict get $clock_paths [$net getName]]
}

proc rise_arrival {name side} {
  return [sta_value [sta::find_pin $name] arrival_${side}_rise]
}

# {same_leaf skew penalty port_only}, or empty where the two clock paths share no pin.
proc clock_pair {launch capture} {
  set launch_path [clock_path $launch]
  set capture_path [clock_path $capture]
  set common ""
  foreach pin $launch_path {
    if {$pin in $capture_path} {
      set common $pin
      break
    }
  }
  if {$common eq ""} { return "" }
  set launch_pin [pin_name [clock_pin $launch]]
  set capture_pin [pin_name [clock_pin $capture]]
  set launch_early [rise_arrival $launch_pin min]
  set capture_late [rise_arrival $capture_pin max]
  set skew [expr {([rise_arrival $capture_pin min] + $capture_late - $launch_early - [rise_arrival $launch_pin max]) / 2.0}]
  set credit [expr {[rise_arrival $common max] - [rise_arrival $common min]}]
  set same [expr {[lindex $launch_path 0] eq [lindex $capture_path 0]}]
  set port_only [expr {[string first / $common] < 0}]
  return [list $same $skew [expr {$capture_late - $launch_early - $credit}] $port_only]
}

# CLASSES
set classes {"scan QN to SI" "SRAM write data and address" "ports" "other"}
foreach class $classes {
  dict set totals $class [dict create buffers 0 chains 0 endpoints {}]
  dict set pairs_of $class {}
}
set overlaps {}
set untimed_loads 0
set chained_loads 0
set port_chains {input 0 output 0}
set details [open [file rootname $::env(HOLD_OUT)]_chains.tsv w]
puts $details "start\tclass\tbuffers\tdelay_ps\tlaunch\tendpoints"

foreach chain $chains {
  set launch [launch_of [dict get $chain driver]]
  set scan_only 1
  set served {}
  foreach entry [dict get $chain sinks] {
    lassign $entry sink delay
    foreach load [loads_of $sink] {
      if {![is_scan_input $load]} { set scan_only 0 }
      if {![is_port $load] && [is_hold [$load getInst]]} { incr chained_loads }
      set names [endpoints_of $load]
      if {![llength $names]} { incr untimed_loads }
      foreach name $names {
        if {![dict exists $served $name] || [dict get $served $name] < $delay} { dict set served $name $delay }
      }
    }
  }
  set kinds [lmap name [dict keys $served] { endpoint_kind $name }]
  set from_port [expr {$launch ne "" && [is_port $launch]}]
  set from_flop [expr {$launch ne "" && [is_flop_output $launch]}]

  set matches {}
  if {$from_flop && $scan_only} { lappend matches "scan QN to SI" }
  if {"sram" in $kinds} { lappend matches "SRAM write data and address" }
  if {$from_port || "port" in $kinds} { lappend matches "ports" }
  lappend matches "other"
  set class [lindex $matches 0]
  if {[llength $matches] > 2} { dict incr overlaps [join [lrange $matches 0 end-1] " and "] }
  if {$class eq "ports"} {
    if {$from_port} { dict incr port_chains input }
    if {"port" in $kinds} { dict incr port_chains output }
  }

  set buffers [llength [dict get $chain members]]
  dict set totals $class buffers [expr {[dict get $totals $class buffers] + $buffers}]
  dict set totals $class chains [expr {[dict get $totals $class chains] + 1}]
  dict for {name delay} $served {
    if {![dict exists $totals $class endpoints $name] || [dict get $totals $class endpoints $name] < $delay} {
      dict set totals $class endpoints $name $delay
    }
    if {!$from_flop || [endpoint_kind $name] eq "port"} continue
    set capture [[sta::sta_to_db_pin [sta::find_pin $name]] getInst]
    if {[clock_pin $capture] eq ""} continue
    set pair [clock_pair [$launch getInst] $capture]
    if {$pair ne ""} { dict lappend pairs_of $class [list {*}$pair $delay] }
  }
  set chain_delay [tcl::mathfunc::max {*}[dict values $served] 0.0]
  puts $details [format "%s\t%s\t%d\t%.1f\t%s\t%s" [[dict get $chain start] getName] $class $buffers $chain_delay \
    [expr {$launch eq "" ? "-" : [pin_name $launch]}] [join [dict keys $served] " "]]
}
close $details

# TABLES
set lines {}
lappend lines [format "%-28s %8s %7s %10s %20s %17s %16s" class buffers chains endpoints \
  shortfall_median_ps shortfall_p90_ps slack_median_ps]
set buffer_sum 0
set chain_sum 0
foreach class $classes {
  set row [dict get $totals $class]
  set shortfalls [dict values [dict get $row endpoints]]
  set slacks {}
  foreach name [dict keys [dict get $row endpoints]] {
    set slack [pin_slack $name]
    if {$slack ne ""} { lappend slacks $slack }
  }
  lappend lines [format "%-28s %8d %7d %10d %20s %17s %16s" $class [dict get $row buffers] [dict get $row chains] \
    [llength $shortfalls] [median $shortfalls] [percentile $shortfalls 0.9] [median $slacks]]
  incr buffer_sum [dict get $row buffers]
  incr chain_sum [dict get $row chains]
}
lappend lines [format "%-28s %8d %7d" total [llength $holds] [llength $chains]]
if {$buffer_sum != [llength $holds] || $chain_sum != [llength $chains]} {
  fail "the classes hold $buffer_sum buffers in $chain_sum chains, but there are [llength $holds] in [llength $chains]"
}

lappend lines ""
if {[dict size $overlaps]} {
  dict for {pair count} $overlaps { lappend lines "$count chains fit $pair and are counted in the first" }
} else {
  lappend lines "no chain fits two classes"
}
lappend lines "port chains: [dict get $port_chains input] from an input port, [dict get $port_chains output] to an output port"
lappend lines "$chained_loads chains feed another chain through a plain buffer or inverter"
lappend lines "$untimed_loads loads behind a chain have no timed hold path"

# Register to register, by class.
lappend lines ""
lappend lines [format "%-28s %7s %10s %10s %15s %24s %21s" "flop launch, register end" pairs same_leaf port_only \
  skew_median_ps clock_penalty_median_ps clock_penalty_p90_ps]
foreach class $classes {
  set pairs [dict get $pairs_of $class]
  set penalties [lmap pair $pairs { lindex $pair 2 }]
  lappend lines [format "%-28s %7d %10d %10d %15s %24s %21s" $class [llength $pairs] \
    [llength [lsearch -all -index 0 $pairs 1]] [llength [lsearch -all -index 3 $pairs 1]] \
    [median [lmap pair $pairs { lindex $pair 1 }]] [median $penalties] [percentile $penalties 0.9]]
}

# Scan chains by leaf.
set scan_pairs [dict get $pairs_of "scan QN to SI"]
lappend lines ""
lappend lines [format "%-28s %7s %16s %25s %21s" "scan QN to SI chains" chains skew_median_ps \
  clock_penalty_median_ps shortfall_median_ps]
foreach {kind flag} {"same leaf" 1 "different leaves" 0} {
  set pairs [lsearch -all -inline -index 0 $scan_pairs $flag]
  lappend lines [format "%-28s %7d %16s %25s %21s" $kind [llength $pairs] [median [lmap pair $pairs { lindex $pair 1 }]] \
    [median [lmap pair $pairs { lindex $pair 2 }]] [median [lmap pair $pairs { lindex $pair 4 }]]]
}

# Every QN to SI hop, with or without hold buffers.
set hops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set driver [driver_of [[$inst findITerm SI] getNet]]
  set buffered 0
  for {set depth 0} {$depth < 32 && $driver ne "" && ![is_port $driver] && [is_plain_buffer [$driver getInst]]} {incr depth} {
    if {[is_hold [$driver getInst]]} { set buffered 1 }
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || ![is_flop_output $driver]} continue
  set pair [clock_pair [$driver getInst] $inst]
  if {$pair ne ""} { lappend hops [list {*}$pair $buffered] }
}
lappend lines ""
lappend lines [format "%-28s %7s %10s %25s %25s" "every QN to SI hop" hops buffered \
  buffered_penalty_median_ps other_penalty_median_ps]
foreach {kind flag} {"same leaf" 1 "different leaves" 0} {
  set entries [lsearch -all -inline -index 0 $hops $flag]
  set buffered [lsearch -all -inline -index 4 $entries 1]
  set unbuffered [lsearch -all -inline -index 4 $entries 0]
  lappend lines [format "%-28s %7d %10d %25s %25s" $kind [llength $entries] [llength $buffered] \
    [median [lmap entry $buffered { lindex $entry 2 }]] [median [lmap entry $unbuffered { lindex $entry 2 }]]]
}
lappend lines ""
lappend lines [format "runtime %d s" [expr {[clock seconds] - $start_time}]]

set out [open $::env(HOLD_OUT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
