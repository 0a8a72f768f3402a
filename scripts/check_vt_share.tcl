set max_slvt_share 0.28

if {![info exists ::env(GAE_BUILD_DIR)]} {
  puts "FAIL: GAE_BUILD_DIR is not set; run this check through make"
  exit 1
}
set database $::env(GAE_BUILD_DIR)/6_final.odb
if {![file exists $database]} {
  puts "FAIL: $database is missing"
  exit 1
}
read_db $database

# CELL COUNT
# Cells are the placed standard cells without taps, fill and decaps, as the sign-off placement figures count them.
set cells 0
set slvt 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  # Spare cells and their ties are all LVT and take no part in the logic, so they count on neither side.
  if {[string match spare_* [$inst getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {![string match *_ASAP7_75t_L $name]} {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  puts "FAIL: [llength $unknown] cells are neither LVT nor SLVT, for example [lsort -unique [lrange $unknown 0 9]]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL: $database holds no standard cells"
  exit 1
}
set share [expr {double($slvt) / $cells}]
puts [format "cells %d, SLVT %d, share %.2f%%" $cells $slvt [expr {100 * $share}]]
if {$share > $max_slvt_share} {
  puts [format "FAIL: SLVT share %.2f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $max_slvt_share}]]
  exit 1
}
puts "Vt check: SLVT share within [expr {round(100 * $max_slvt_share)}]%"
