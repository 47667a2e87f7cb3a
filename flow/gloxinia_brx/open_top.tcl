# ============================================================================
# open_top.tcl        Top session with partition and SRAM views
# ============================================================================

source flow/common/open.tcl

set macro_lefs [list \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  $::env(LANE_LEF)]
foreach file $macro_lefs {
  read_lef $file
}

# The SRAMs have a typical view only, which stands in at every corner.
foreach corner $corners {
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $::env(LANE_LIB_$corner)
}
