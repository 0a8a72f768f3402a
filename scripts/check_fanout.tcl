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
set cloned {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [string match -nocase *clone* [$inst getName]]} {
    lappend cloned [$inst getName]
  }
}
file mkdir $::env(GAE_VIEWS_DIR)
set list_file $::env(GAE_VIEWS_DIR)/gae_cloned_registers.txt
set list [open $list_file w]
puts $list "# Cloned registers of the final layout ([llength $cloned]), written by scripts/check_fanout.tcl"
foreach name [lsort -dictionary $cloned] { puts $list $name }
close $list
puts "[llength $cloned] cloned registers listed in $list_file"
if {![llength $cloned]} { lappend failures "no cloned register found, although the RTL copies the slot rings and the pose" }

foreach failure [lrange $failures 0 19] { puts "FAIL: $failure" }
if {[llength $failures]} {
  puts "fanout check: [llength $failures] failures"
  exit 1
}
puts "fanout check: no register-driven net over $max_sinks sinks"
