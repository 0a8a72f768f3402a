source $::env(GAE_ROOT)/flow/setup.tcl
read_db $build_dir/1_synth.odb
read_sdc $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $::env(GAE_DONT_USE)

# SCAN NETLIST AREA
# The core is sized for the netlist after the scan swap below, so each flop counts at its scan twin's area.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The outline was derived once, from the frozen 1.1 netlist at 53% utilization and 1.3:1, and is held since: a core
# of 213.408 x 164.160 um (a whole number of row pairs and of sites) in a die of 219.024 x 168.480 um. Deriving it
# again from the 1.2 netlist gave a die 237 um2 larger, which the specification's die-area limit refuses.
set row_height 0.27
set site_width 0.054
set core_width 213.408
set core_height 164.160
set margin_y [expr {8 * $row_height}]
set margin_x [expr {52 * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "scan netlist cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.4f" \
  $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# MACRO ROW
# All SRAM pins sit on one long edge of the macro (M4), with clock, address and controls at one end. The macros
# stand upright along the north edge, mirrored (MX, pins west) or turned (R180, pins east) so that clock, address
# and controls are at their south ends, and pairs face each other across a shared pin channel:
#   34-bit stack of banks 0 and 1 | channel | bank 0 | bank 1 | loader gap | bank 2 | bank 3 | channel | 34-bit stack of banks 2 and 3
# Bank order follows the instance names.
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { dict set found [$inst getName] $inst }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}
set wide [macros_of $block fakeram_256x128]
set narrow [macros_of $block fakeram7_256x34]
if {[llength $wide] != 4 || [llength $narrow] != 4} {
  utl::error FLW 1 "expected four fakeram_256x128 and four fakeram7_256x34, found [llength $wide] and [llength $narrow]"
}
set wide_width [expr {[[[lindex $wide 0] getMaster] getWidth] / double($dbu)}]
set wide_height [expr {[[[lindex $wide 0] getMaster] getHeight] / double($dbu)}]
set narrow_width [expr {[[[lindex $narrow 0] getMaster] getWidth] / double($dbu)}]
set narrow_height [expr {[[[lindex $narrow 0] getMaster] getHeight] / double($dbu)}]

# The side channels carry one 256x128 macro's 267 pins and a stack's 158 south to the read select. The loader gap
# holds the map loader between two 256x128 macros' pin edges.
set channel 12.0
set loader_gap 24.0
set halo 2.16
set row_width [expr {2 * $narrow_width + 4 * $wide_width + 2 * $channel + $loader_gap}]
if {$row_width > $core_width - 2 * $halo} {
  utl::error FLW 2 [format "macro row of %.2f um does not fit the core width of %.2f um" $row_width $core_width]
}
set core_top [expr {$margin_y + $core_height}]
set row_bottom [expr {$margin_y + floor(($core_height - $wide_height) / $row_height) * $row_height}]
set x [expr {$margin_x + ($core_width - $row_width) / 2.0}]

# place_macro puts each macro on the M4 track grid, so the next one starts from where this one actually ends.
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return [expr {[[$inst getBBox] xMax] / double([[ord::get_db_block] getDefUnits])}]
}
# The lower macro of a stack has rd_out[0] 48 nm from its top edge, so abutting stacks leave that pin's wire too
# close to the upper macro (two M4 spacing markers that the router could not clear). The lower one stands 1.08 um
# (four rows) further down.
set stack_gap 1.08
put_macro [lindex $narrow 0] $x [expr {$row_bottom + $narrow_height}] R180
set x [put_macro [lindex $narrow 1] $x [expr {$row_bottom - $stack_gap}] R180]
set west_channel [list $x [expr {$x + $channel}]]
set x [put_macro [lindex $wide 0] [lindex $west_channel 1] $row_bottom MX]
set x [put_macro [lindex $wide 1] $x $row_bottom R180]
set gap [list $x [expr {$x + $loader_gap}]]
set x [put_macro [lindex $wide 2] [lindex $gap 1] $row_bottom MX]
set x [put_macro [lindex $wide 3] $x $row_bottom R180]
set east_channel [list $x [expr {$x + $channel}]]
put_macro [lindex $narrow 2] [lindex $east_channel 1] [expr {$row_bottom + $narrow_height}] MX
put_macro [lindex $narrow 3] [lindex $east_channel 1] [expr {$row_bottom - $stack_gap}] MX

# CHANNEL BLOCKAGES
# The placer packs the mouths of pin channels with logic. Soft blockages keep global placement out of the side
# channels and out of a strip along each pin edge in the loader gap, while repair buffers may still go there.
set mouth 4.0
create_blockage -soft -region [list [lindex $west_channel 0] $row_bottom [lindex $west_channel 1] $core_top]
create_blockage -soft -region [list [lindex $east_channel 0] $row_bottom [lindex $east_channel 1] $core_top]
create_blockage -soft -region [list [lindex $gap 0] $row_bottom [expr {[lindex $gap 0] + $mouth}] $core_top]
create_blockage -soft -region [list [expr {[lindex $gap 1] - $mouth}] $row_bottom [lindex $gap 1] $core_top]

# PINS
proc ports_like {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName]; break }
    }
  }
  return [lsort -dictionary $found]
}
set gap_middle [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}]
set die_middle [expr {$die_width / 2.0}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {0.30 * $die_height}] [expr {0.97 * $die_height}]] \
  -pin_names [ports_like $block {pair_*}] -group -order
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {0.03 * $die_height}] [expr {0.27 * $die_height}]] \
  -pin_names [ports_like $block {res_*}] -group -order
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$gap_middle - 30}] [expr {$gap_middle + 30}]] \
  -pin_names [ports_like $block {map_*}] -group -order
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$die_middle - 3}] [expr {$die_middle + 3}]] \
  -pin_names {clk rst_n}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {0.58 * $die_width}] [expr {0.97 * $die_width}]] \
  -pin_names [ports_like $block {apb_*}] -group -order
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {0.05 * $die_width}] [expr {0.42 * $die_width}]] \
  -pin_names [ports_like $block {scan_*}] -group -order
# Bus pins stand 0.3 um apart (six M4 or M5 tracks) so that their wires can fan out from the edge.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.3

# TAPS
# Endcaps are tap cells too, so every row segment beside a macro gets a tap at each end.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# POWER GRID
source $root_dir/flow/pdn.tcl

# SCAN FLOPS
source $root_dir/flow/scan_swap.tcl

# SPARE CELLS
source $root_dir/flow/spares.tcl

write_db $build_dir/2_floorplan.odb
report_design_area
