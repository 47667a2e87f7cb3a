# ============================================================================
# global_route_repair.tcl   Setup and hold repair on the global routes
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl
source flow/gloxinia_brx/backend_settings.tcl

# The global route stage repairs outside the router's incremental mode,
# and new nets are then timed on estimated wires until the last reroute.
# In run 017 its repair_timing ended at +0.2 ps, and the same database
# read -67.1 ps (124 ends) once every net had its route: a net between two
# repair buffers 182 um apart took 75.6 ps of wire. This stage repairs
# again inside incremental mode, where every changed net is rerouted
# before it is timed. The routes come with the database.
set build_dir $::env(BUILD_DIR)
read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $set_rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $clock_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
estimate_parasitics -global_routing

# Nets driven by an adder's CON pin are kept from repair (ODB-1200).
set block [ord::get_db_block]
set adder_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(FAx1|HAxp5)_} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CON] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend adder_nets $net
    }
  }
}

# The same limits as the global route stage: reroutes with two congestion
# iterations, the overflow counted from the router's report.
set route_overflow_limit 40
grt::set_congestion_iterations 2
# Congestion is allowed in each incremental call, with two congestion
# iterations given to the call itself (the router resets them to 50 on
# every call without the option), as in the global route stage, so that
# an overflow is counted rather than ripped up again and again.
global_route -start_incremental -allow_congestion -congestion_iterations 2
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
if {[catch {detailed_placement -max_displacement {5000 1100}} message]} {
  write_db $build_dir/global_route_repair_failed.odb
  error $message
}
global_route -end_incremental -allow_congestion -congestion_iterations 2 \
  -congestion_report_file $build_dir/congestion_global_route_repair.rpt

set overflow 0
if {[file exists $build_dir/congestion_global_route_repair.rpt]} {
  set handle [open $build_dir/congestion_global_route_repair.rpt]
  set overflow [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
}
puts "global_route_repair: $overflow overflowing gcells left"
if {$overflow > $route_overflow_limit} {
  error "global_route_repair: $overflow overflowing gcells, more than $route_overflow_limit"
}

foreach net $adder_nets {
  $net setDoNotTouch 0
}

estimate_parasitics -global_routing
set stage global_route_repair
source flow/gloxinia_brx/report.tcl

write_db $build_dir/global_route_repair.odb
