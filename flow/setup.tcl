set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(GAE_BUILD_DIR)
set root_dir $::env(GAE_ROOT)
set lib_dir $platform_dir/lib/NLDM

source $platform_dir/liberty_suppressions.tcl

# LIBRARIES
# Placement reads SS alone. From the clock tree on, a stage sets corners to {ss ff} before this file, so that setup
# is repaired at SS and hold at FF in one session. The SRAMs have a single view, which serves both corners with the
# SDC's derate.
if {![info exists corners]} { set corners ss }
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set tag [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_$group
    }
  }
  read_liberty {*}$corner_option $lib_dir/fakeram_256x128.lib
  read_liberty {*}$corner_option $lib_dir/fakeram7_256x34.lib
}
