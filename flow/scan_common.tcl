proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] { return $bterm }
  return ""
}

# The clock port behind a flop, through clock gates and buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    if {[string match "*dbBTerm*" $driver]} { return [$driver getName] }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set next [$cell findITerm $input]
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# A synchronizer's first stage samples a reset port or a register of the other domain, possibly through buffers.
proc samples_other_domain {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    if {[string match "*dbBTerm*" $driver]} { return [expr {[$driver getName] in {rst_n apb_presetn}}] }
    set cell [$driver getInst]
    if {[dict exists $domain_of [$cell getName]]} {
      return [expr {[dict get $domain_of [$cell getName]] ne [dict get $domain_of [$inst getName]]}]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# A chain must not end on a synchronizer's first stage, so the last flop that is not one moves to the end.
proc end_off_synchronizers {flops domain_of chain} {
  set last [llength $flops]
  while {$last > 0 && [samples_other_domain [lindex $flops $last-1] $domain_of]} { incr last -1 }
  if {$last == 0} { utl::error FLW 22 "every flop of scan chain $chain is a synchronizer's first stage" }
  if {$last < [llength $flops]} {
    set flops [concat [lreplace $flops $last-1 $last-1] [list [lindex $flops $last-1]]]
  }
  return $flops
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_domains {block} {
  set domain_of {}
  set members {clk {} apb_pclk {}}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    # Spare flops stand on no chain until an ECO brings one into use (specification, Spare cells).
    if {[string match spare_* [$inst getName]]} continue
    set root [clock_root $inst]
    if {$root ni {clk apb_pclk}} {
      utl::error FLW 20 "scan flop [$inst getName] is clocked from '$root', not from clk or apb_pclk"
    }
    dict set domain_of [$inst getName] $root
    dict lappend members $root $inst
  }
  return [list $domain_of $members]
}

proc write_chain_report {file chains} {
  set report [open $file w]
  # Each stage goes QN to SI. The Liberty function of SDFH gives QN = SI in shift, so a chain does not invert;
  # the kit's Verilog model gives QN = !SI, one inversion for each flop.
  puts $report "# QN to SI: no inversion by the Liberty function, one per flop by the kit's Verilog model"
  puts $report "chain clock flops first last"
  set chain 0
  foreach entry $chains {
    lassign $entry clock flops
    puts $report "$chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    incr chain
  }
  close $report
}
