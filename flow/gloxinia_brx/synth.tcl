# ============================================================================
# synth.tcl           Top synthesis with partition and SRAM views
# ============================================================================

yosys -import
source flow/common/platform.tcl

# The partition and the SRAMs are instantiated as cells of these views,
# which read_slang takes in place of any module of the same name.
read_liberty -lib $lib_dir/fakeregfile_128x64.lib
read_liberty -lib $lib_dir/fakeram_256x64.lib
read_liberty -lib $::env(LANE_LIB_SS)

source flow/scripts/synth.tcl
