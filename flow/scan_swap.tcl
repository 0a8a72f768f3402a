# SCAN FLOP SWAP
# scan_replace crashes on ASAP7, so each DFFHQN or DFFLQN is replaced by the SDFH or SDFL of the same drive and
# flavour. The scan flop's QN follows D with SE low, exactly as the plain flop's does. SE and SI are joined after
# global placement, where the scan-enable tree and the chains are built by location, because the repair inside
# timing-driven placement stalls on a scan_en net with a pin on every flop.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> edge drive vt]} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  incr swapped
}
global_connect

# Every register must now be a scan flop. Clock gates and SRAMs are the only other sequential cells.
set unscanned {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} { lappend unscanned "[$inst getName] ($name)" }
}
if {[llength $unscanned]} {
  utl::error FLW 10 "[llength $unscanned] registers have no scan twin, for example [lrange $unscanned 0 4]"
}
utl::info FLW 11 "replaced $swapped flops by scan flops"
