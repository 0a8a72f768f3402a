foreach variable {SPARE_ODB SPARE_REACH_OUT} {
  if {![info exists ::env($variable)]} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
if {![file readable $::env(SPARE_ODB)]} {
  puts "FAIL: cannot read $::env(SPARE_ODB)"
  exit 1
}
if {[catch {read_db $::env(SPARE_ODB)} message]} {
  puts "FAIL: cannot read $::env(SPARE_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: $::env(SPARE_ODB) holds no block"
  exit 1
}
set dbu [$block getDefUnits]

# CELLS
# Spare centres by kind, taken from the names spare_<island>_<kind>_<index>, and the placed standard cells that
# the spares must reach.
set kinds {inv buf nand2 nor2 and2 or2 ao21 oa21 xor2 sdff}
set reach_limit 30
set spots {}
set counts {}
set islands {}
set spare_area 0.0
set tie_area 0.0
set cell_area 0.0
set bucket [expr {10 * $dbu}]
set buckets {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[regexp {^spare_(\d\d)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind]} {
    dict set islands $island 1
    if {$kind eq "tie"} {
      set tie_area [expr {$tie_area + $area}]
    } else {
      set spare_area [expr {$spare_area + $area}]
    }
    dict incr counts $kind
    dict lappend spots $kind $x $y
    continue
  }
  if {[$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  dict lappend buckets [expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}] $inst $x $y
  incr cell_count
}
if {![dict size $spots]} {
  puts "FAIL: $::env(SPARE_ODB) holds no spare cells"
  exit 1
}
if {!$cell_count} {
  puts "FAIL: $::env(SPARE_ODB) holds no placed standard cells"
  exit 1
}

# REACH
source [file dirname [info script]]/spare_common.tcl

set rows {}
set missing {}
foreach kind $kinds {
  if {![dict exists $spots $kind]} {
    lappend missing $kind
    lappend rows [list $kind 0 - - - -]
    continue
  }
  lassign [farthest_cell $buckets [dict get $spots $kind] $bucket [expr {$reach_limit * $dbu}]] worst inst far
  set box [$inst getBBox]
  lappend rows [list $kind [dict get $counts $kind] [format %.2f [expr {$worst / $dbu}]] $far [$inst getName] \
    [format "(%.2f, %.2f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

# TABLE
set spare_count 0
foreach kind $kinds { if {[dict exists $counts $kind]} { incr spare_count [dict get $counts $kind] } }
set tie_count [expr {[dict exists $counts tie] ? [dict get $counts tie] : 0}]
set lines [list "Spare reach of $::env(SPARE_ODB): [dict size $islands] islands, $cell_count placed standard cells" ""]
lappend lines [format "%-6s %7s %9s %8s  %-28s %s" kind spares reach_um beyond "farthest cell" "cell centre (um)"]
foreach row $rows {
  lassign $row kind count reach far name centre
  lappend lines [format "%-6s %7s %9s %8s  %-28s %s" $kind $count $reach $far $name $centre]
}
lappend lines "" [format "%-6s %7s %10s %8s" cells count area_um2 share]
lappend lines [format "%-6s %7d %10.2f %7.3f%%" spares $spare_count $spare_area [expr {100 * $spare_area / $cell_area}]]
lappend lines [format "%-6s %7d %10.2f %7.3f%%" ties $tie_count $tie_area [expr {100 * $tie_area / $cell_area}]]
lappend lines [format "%-6s %7d %10.2f %7.3f%%" logic $cell_count $cell_area 100.0]
lappend lines "" "Beyond counts the cells farther than $reach_limit um from the nearest spare of the kind. The share is of the"
lappend lines "placed standard-cell area, with spares, ties, taps, fill and decap left out."
set report [open $::env(SPARE_REACH_OUT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {[llength $missing]} {
  puts "FAIL: no spare of the kinds $missing"
  exit 1
}
