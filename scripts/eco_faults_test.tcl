# Reading of the router's fault reports by the ECO stage, on a report whose first fault names a net with brackets in
# its name beside another net, and whose last names an obstruction.
source [file join [file dirname [info script]] .. flow eco_faults.tcl]

set handle [open [file join [file dirname [info script]] .. tests eco fault_report.rpt]]
set text [read $handle]
close $handle
set faults [eco_faults $text]

set failed 0
proc expect {what got wanted} {
  global failed
  if {$got ne $wanted} {
    puts "eco faults test: $what is $got, expected $wanted"
    set failed 1
  }
}
expect "faults read" [llength $faults] [regexp -all {srcs:} $text]
expect "first fault's nets" [lindex $faults 0 0] [list "u_datapath.g_multiplier\[3\].u_multiplier.select_b\[14\]" _001642_]
expect "first fault's box" [lrange [lindex $faults 0] 1 end] {46.512 64.260 46.530 64.350 M3}
expect "last fault's nets" [lindex $faults end 0] [list net14905]
if {$failed} { exit 1 }
puts "eco faults test passed: [llength $faults] faults read"
