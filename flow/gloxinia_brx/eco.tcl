# ============================================================================
# eco.tcl             Timing and router-violation ECO on the routed top
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl
source flow/gloxinia_brx/backend_settings.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
set stage eco_before
source flow/gloxinia_brx/report.tcl

set eco_hold_margin_ps      5
set eco_route_end_iteration 8

set_dont_use $dont_use_cells
source $set_rc_script
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Starting state
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Nets that the router left with violations
set violating {}
set report [open $build_dir/route_drc.rpt]
foreach line [split [read $report] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS} && $name ni $violating} {
      lappend violating $name
    }
  }
}
close $report

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Nets driven by an adder's CON pin are held, as in the global route stage
# (ODB-1200).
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

set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment M7 $route_adjustment_m7
set_global_routing_layer_adjustment $global_route_top_layer 1.0

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 10

# Rebuffering needs each net's global route, which a session that starts
# from the routed database does not hold (RSZ-0074), so setup is repaired
# by sizing and threshold swaps only.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering

foreach net $adder_nets {
  $net setDoNotTouch 0
}

# Only new and resized cells move in legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach name $violating {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of the router's report is not in the database"
  }
  dict set reroute $name $net
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells new or resized, [dict size $reroute] nets rerouted ([llength $violating] from the router's violations)"

global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $eco_route_end_iteration -verbose 1

set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build_dir/eco_antennas.rpt]
puts "eco: $violations router violations, $antenna_nets antenna nets"
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

write_db $build_dir/eco.odb
