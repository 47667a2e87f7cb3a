# ============================================================================
# finish.tcl          Top fill, final views and extracted timing
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl
source flow/gloxinia_brx/backend_settings.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/eco_vt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches from the
# database.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The SPEF is read back for each corner, since one read annotates the
# first corner only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}

set stage final
source flow/gloxinia_brx/report.tcl

# Length of each recovered clock by layer
report_wire_length -net [list lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3] -detailed_route \
  -file $build_dir/lane_clock_wires.csv
