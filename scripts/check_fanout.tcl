set max_sinks 24

foreach variable {GAE_BUILD_DIR GAE_VIEWS_DIR} {
  if {![info exists ::env($variable)]} {
    puts "FAIL: $variable is not set; run this check through make"
    exit 1
  }
}
set database $::env(GAE_BUILD_DIR)/6_final.odb
if {![file exists $database]} {
  puts "FAIL: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# REGISTER-DRIVEN NETS
# A register is a flip-flop or an SRAM. Sinks are the net's input pins and output ports after routing.
set registers 0
set worst 0
set failures {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDF|DFF)} [$master getName]] && ![$master isBlock]} continue
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set sinks [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { incr sinks }
    }
    set worst [expr {max($worst, $sinks)}]
    if {$sinks > $max_sinks} { lappend failures "[$net getName] (driven by [$inst getName]) has $sinks sinks" }
  }
}
if {$registers < 1000} {
  puts "FAIL: $database holds only $registers registers"
  exit 1
}
puts "register-driven nets: $registers registers, at most $worst sinks"

# CLONED REGISTERS
# The RTL's copies of the slot rings and the pose carry clone in their names, and so do registers that repair clones.
# A slot ring rotates within itself, so each of its bits is listed as a copy of that slot position. Any other copy
# is listed with the register that drives its D input, traced back through at most four gates.
proc register_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
proc sink_count {net} {
  if {$net eq "NULL"} { return 0 }
  set sinks [llength [$net getBTerms]]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} { incr sinks }
  }
  return $sinks
}
# Buffers are passed through without counting, because hold repair can put a chain of them ahead of a copy (three
# on pose_clone[177] of the first 1.3 build).
proc source_register {inst} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} { lappend frontier [list [$iterm getNet] 0] }
  }
  set visited {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net depth
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} { return [$cell getName] }
      if {[string match TIE* $master]} continue
      set buffer [regexp {^(BUF|HB)} $master]
      set next_depth [expr {$buffer ? $depth : $depth + 1}]
      if {$next_depth >= 5} continue
      foreach input [$cell getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] isSpecial]} continue
        if {$buffer} {
          set frontier [linsert $frontier 0 [list [$input getNet] $next_depth]]
        } else {
          lappend frontier [list [$input getNet] $next_depth]
        }
      }
    }
  }
  return ""
}

set cloned {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [string match -nocase *clone* [$inst getName]]} {
    lappend cloned $inst
  }
}
set rings [dict create]
foreach inst $cloned {
  if {[regexp {^(.*u_slot_clone_[a-z_]+)\.position} [$inst getName] -> ring]} { dict set rings $ring 1 }
}
file mkdir $::env(GAE_VIEWS_DIR)
set list_file $::env(GAE_VIEWS_DIR)/gae_cloned_registers.txt
set list [open $list_file w]
puts $list "# Cloned registers of the final layout ([llength $cloned]), written by scripts/check_fanout.tcl"
puts $list "# register\tcopy of\tsinks"
set rows {}
foreach inst $cloned {
  set name [$inst getName]
  if {[regexp {u_slot_clone_[a-z_]+\.position\\?\[([0-9]+)\\?\]} $name -> bit]} {
    set source "slot position $bit (one of [dict size $rings] rings)"
  } else {
    set source [source_register $inst]
    if {$source eq ""} {
      lappend failures "$name: no register found within five gates of its D input, buffers aside"
      set source unknown
    }
  }
  lappend rows [list $name $source [sink_count [register_output_net $inst]]]
}
foreach row [lsort -dictionary -index 0 $rows] { puts $list [join $row \t] }
close $list
puts "[llength $cloned] cloned registers from [dict size $rings] slot rings and other copies, listed in $list_file"
if {![llength $cloned]} { lappend failures "no cloned register found, although the RTL copies the slot rings and the pose" }

foreach failure [lrange $failures 0 19] { puts "FAIL: $failure" }
if {[llength $failures]} {
  puts "fanout check: [llength $failures] failures"
  exit 1
}
puts "fanout check: no register-driven net over $max_sinks sinks"
