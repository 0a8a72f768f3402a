set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(GAE_BUILD_DIR)
set root_dir $::env(GAE_ROOT)
set lib_dir $platform_dir/lib/NLDM

source $platform_dir/liberty_suppressions.tcl

# LIBRARIES AT SS
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x34.lib

