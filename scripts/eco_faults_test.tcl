# Reading of fault reports by the ECO rounds, on a report whose first fault names only one touched net, with
# brackets in its name, beside a held net. The touched names are given as the database and eco_changes.txt give them.
source [file join [file dirname [info script]] .. flow eco_faults.tcl]

set handle [open [file join [file dirname [info script]] .. tests eco fault_report.rpt]]
set text [read $handle]
close $handle

set touched {}
foreach name {u_datapath.g_multiplier\\[3\\].u_multiplier.select_b\\[14\\] net14905} {
  dict set touched [eco_plain_name $name] 1
}
set faults [eco_faults $text]
set found [eco_touched_faults $faults $touched]

set failed 0
proc expect {what got wanted} {
  global failed
  if {$got ne $wanted} {
    puts "eco faults test: $what is $got, expected $wanted"
    set failed 1
  }
}
expect "faults read" [llength $faults] [regexp -all {srcs:} $text]
expect "faults on touched nets" [llength $found] 2
expect "first fault's nets" [lindex $found 0 0] [list "u_datapath.g_multiplier\[3\].u_multiplier.select_b\[14\]" _001642_]
expect "first fault's box" [lrange [lindex $found 0] 1 end] {46.512 64.260 46.530 64.350 M3}
if {$failed} { exit 1 }
puts "eco faults test passed: [llength $found] of [llength $faults] faults name a touched net"
