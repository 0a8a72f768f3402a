foreach variable {SPARE_ODB SPARE_FAULT_ODB} {
  if {![info exists ::env($variable)]} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

# dont_touch bars every edit, so it is lifted from a cell and its nets for the edit and put back after it. Only the
# three faults below must then differ from the good database. Each is printed with the words the floorplan check
# must use for it.
set released {}
proc release {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL: $name is missing, so the fault cannot be put in"
    exit 1
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ::released $net
    }
  }
  return $inst
}

# MISSING XOR SPARES
foreach name {spare_01_xor2_0 spare_01_xor2_1} { odb::dbInst_destroy [release $name] }
puts "fault: island 01 has 0 xor2 cells"

# OPEN SPARE INPUT
set inst [release spare_02_nand2_0]
[$inst findITerm A] disconnect
$inst setDoNotTouch 1
puts "fault: spare input spare_02_nand2_0/A is open"

# TIE NET LOAD FROM ANOTHER ISLAND
set net [$block findNet spare_03_tie_net_4]
if {$net eq "NULL"} {
  puts "FAIL: spare_03_tie_net_4 is missing, so the fault cannot be put in"
  exit 1
}
set inst [release spare_04_inv_0]
$net setDoNotTouch 0
lappend released $net
[$inst findITerm A] disconnect
[$inst findITerm A] connect $net
$inst setDoNotTouch 1
puts "fault: tie net spare_03_tie_net_4 has the load spare_04_inv_0/A from outside island 03"

# NO SPARE FLOPS ALONG THE SOUTH EDGE
# Islands 02 to 07 are the lattice's first row east of island 01. Without their flops the cells along the south edge
# lie more than 30 um from every spare flop.
foreach island {02 03 04 05 06 07} {
  foreach index {0 1 2} { odb::dbInst_destroy [release spare_${island}_sdff_$index] }
}
puts "fault: farther than 30 um from every sdff spare"

foreach net $released { $net setDoNotTouch 1 }
write_db $::env(SPARE_FAULT_ODB)
