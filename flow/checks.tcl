source $::env(GAE_ROOT)/flow/setup.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set reports $build_dir/reports
set failures {}

# NAMES IN THE SDC
# OpenSTA only warns when a name matches nothing, so the messages of read_sdc are searched for it.
utl::redirectStringBegin
read_sdc $root_dir/constraints/func.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {\[WARNING STA-[0-9]+\] .*not found} $line]} { lappend failures "func.sdc: $line" }
}
source $platform_dir/setRC.tcl

# CONSTRAINED ENDPOINTS
# check_setup writes nothing when every endpoint is constrained, every register is clocked, every port has its
# delay and no loop is left.
# The spare flops' clocks are tied low until an ECO uses one, so their CLK pins are the only unclocked pins allowed.
check_setup -verbose > $reports/ci_check_setup.rpt
set setup_report [open $reports/ci_check_setup.rpt]
set warning ""
set spare_clocks 0
foreach line [split [read $setup_report] \n] {
  if {[string match Warning:* $line]} {
    set warning $line
    if {![string match "*unclocked register/latch pins*" $line]} { lappend failures "check_setup: $line" }
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && [string match "*unclocked register/latch pins*" $warning]} {
    if {[regexp {^spare_\d+_sdff_\d+/CLK$} $pin]} {
      incr spare_clocks
    } else {
      lappend failures "check_setup: $pin is an unclocked register pin"
    }
  } elseif {[regexp {^\s+\S+$} $line] && $warning ne ""} {
    continue
  } elseif {[string trim $line] ne ""} {
    lappend failures "check_setup: unexpected line: $line"
  }
}
close $setup_report
utl::info FLW 32 "$spare_clocks unclocked clock pins of spare flops"

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    if {[$other getName] <= $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
if {[llength $macros] != 8} { lappend failures "expected 8 macros, found [llength $macros]" }
if {[catch {check_placement -verbose -report_file_name $reports/ci_placement.rpt} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set kind [[$iterm getMTerm] getSigType]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 5} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
    }
  }
}
if {$unconnected > 5} { lappend failures "$unconnected supply pins unconnected in all" }
foreach net {VDD VSS} {
  file delete $reports/ci_grid_$net.rpt
  if {[catch {check_power_grid -net $net -error_file $reports/ci_grid_$net.rpt} message]} {
    lappend failures "check_power_grid on $net: $message"
  } elseif {[file exists $reports/ci_grid_$net.rpt] && [file size $reports/ci_grid_$net.rpt] > 0} {
    lappend failures "check_power_grid on $net reports unconnected shapes or instances"
  }
}

foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { utl::error FLW 30 "[llength $failures] flow checks failed" }
utl::info FLW 31 "flow checks passed: constraints, macros and supply pins"
