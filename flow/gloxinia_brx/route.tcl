# ============================================================================
# route.tcl           Top detailed routing on M2 to M7
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl
source flow/gloxinia_brx/backend_settings.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/global_route_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The global route stage's guides come with its database.

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# In run 012 the router was down to 28 violations after its sixth
# iteration and to 21 after its 52nd, and its late iterations ran on one
# thread for up to 16 minutes each. It stops after eight, and the rest is
# left to an ECO on the routed database.
set route_end_iteration 8

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1

set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build_dir/route_antennas.rpt]
puts "route: $violations router violations, $antenna_nets antenna nets"
if {![design_is_routed]} {
  error "route: some nets are not routed"
}

write_db $build_dir/route.odb
