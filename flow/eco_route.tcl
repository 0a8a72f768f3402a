set corners {ss ff}
set ::clock_tree_built 1
source $::env(GAE_ROOT)/flow/setup.tcl
source $::env(GAE_ROOT)/flow/eco_faults.tcl
set eco_dir $::env(GAE_ECO_DIR)
set round $::env(ECO_ROUND)
read_db [expr {$round == 1 ? "$eco_dir/eco_placed.odb" : "$eco_dir/eco_routed.odb"}]
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $eco_dir/reports
set signal_layers $::env(GAE_MIN_SIGNAL_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(GAE_MIN_CLOCK_LAYER)-$::env(GAE_MAX_SIGNAL_LAYER)

# The touched nets are the ones that the placement session left with guides.
set touched {}
set touched_plain {}
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    dict set touched [$net getName] 1
    dict set touched_plain [eco_plain_name [$net getName]] 1
  }
}
if {[dict size $touched] == 0} { utl::error FLW 98 "the placed database holds no guides" }

# REPAIR ROUNDS
# The router does not check corner spacing against the held wires, and in the functional ECO of release 1.2
# sign-off found four such faults between new and held wires after the first round. A later round routes every
# touched net again, with an obstruction over each fault of the rounds before that names a touched net, which keeps
# the new wires off those corners. Faults between
# untouched nets alone come from the edge of the checked box, and are left to sign-off's check of the whole layout.
set routed_again $touched
set obstructions {}
set units [$block getDbUnitsPerMicron]
set margin 0.04
for {set earlier 1} {$earlier < $round} {incr earlier} {
  set handle [open $reports/eco_check_$earlier.rpt]
  set text [read $handle]
  close $handle
  foreach fault [eco_touched_faults [eco_faults $text] $touched_plain] {
    lassign $fault -> x1 y1 x2 y2 layer
    lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {round(($x1 - $margin) * $units)}] [expr {round(($y1 - $margin) * $units)}] \
      [expr {round(($x2 + $margin) * $units)}] [expr {round(($y2 + $margin) * $units)}]]
  }
}
if {$round > 1} {
  if {![llength $obstructions]} { utl::error FLW 99 "round $round has no fault of the rounds before to avoid" }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 100 "round $round: the touched nets routed again under [llength $obstructions] obstructions"
}
foreach net [$block getNets] {
  if {![dict exists $routed_again [$net getName]]} { $net clearGuides }
}

# HELD WIRES
# An untouched net is a special net while the router runs, with its wires as special wires, so that the router
# routes the touched nets around them and never rips one up. In a plain run the router did not see those wires: it
# left 31 shorts and spacing faults against them, stopped on a pin of an untouched scan-enable net (DRT-1231), and
# once past that wrote 83,581 untouched nets back without their wires. Each original wire is detached meanwhile and
# attached again unchanged afterwards.
set held {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed_again [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
utl::info FLW 92 "[expr {[llength $held] / 2}] nets held as special wires"

set violations [eco_detailed_route $eco_dir/logs/eco_route_$round.log -no_pin_access -output_drc $reports/eco_drc.rpt \
  -output_maze $eco_dir/logs/eco_maze.log -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]

foreach {net wire} $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  $wire attach $net
  if {[$net getWire] ne $wire} { utl::error FLW 95 "the wire of [$net getName] was not attached again" }
}

# A violation against one of this round's obstructions alone goes when the obstruction does, so it is left to the
# check of the layout around the change. On a trial of 1.3 an obstruction over a corner fault at a pin left the
# router with a short against it that it could not clear.
set real 0
set against 0
if {$violations} {
  set handle [open $reports/eco_drc.rpt]
  set drc_text [read $handle]
  close $handle
  foreach {-> sources} [regexp -all -inline {srcs: ([^\n]*)} $drc_text] {
    if {[string match *obstruction* $sources]} { incr against } else { incr real }
  }
  if {$real + $against != $violations} {
    utl::error FLW 106 "read [expr {$real + $against}] of $violations violations from $reports/eco_drc.rpt"
  }
}
# A violation that the router could not clear in its iterations goes to the check of the layout around the change,
# which finds it there too and asks for another round with an obstruction over it, or for the full route after the
# last round (flow/eco_reroute.tcl). A violation that names no touched net passes the check and is left to
# sign-off's check of the whole layout.
if {$real} {
  utl::warn FLW 108 "round $round: the router left $real violations, see $reports/eco_drc.rpt; the check decides"
}
if {$against} { utl::warn FLW 107 "$against violations against this round's obstructions only, left to the check" }
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

# Guides are put back from the placed database, so that a later round finds the touched nets.
write_db $eco_dir/eco_routed.odb
