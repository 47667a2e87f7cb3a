# ============================================================================
# route.tcl           Detailed routing
# ============================================================================

source flow/common/open.tcl
source $::env(SETTINGS)
source $::env(BACKEND_SETTINGS)

set build_dir $::env(BUILD_DIR)
read_db $build_dir/hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $set_rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# The database is written before extraction, which drops the router's
# patches.
write_db $build_dir/route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# OpenRCX does not annotate the timer, so its SPEF is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
set report_stage route
source flow/scripts/report.tcl

set handle  [open $build_dir/route_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle

set report [open $build_dir/route.rpt a]
puts $report ""
puts $report [format "%-24s %10d" "router violations" $markers]
close $report
if {$markers} {
  error "route: $markers violations left after detailed routing"
}
