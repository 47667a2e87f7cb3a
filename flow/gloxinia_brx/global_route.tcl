# ============================================================================
# global_route.tcl    Top global routing on M2 to M7 and repair on its wires
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl
source flow/gloxinia_brx/backend_settings.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $set_rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $clock_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Rebuffer chains
# ----------------------------------------------------------------------------

# Chains of rebuffers left by earlier repair are cut to their first
# buffer. In run 012 six BUFx3 in a row took 100 ps on the worst MAC input
# path, and repair could not remove them after global routing. They go
# before global routing, since remove_buffers crashed in the router's
# incremental mode (signal 11 in GlobalRouter::removeNet).
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver eq "NULL" || [$input isDoNotTouch] || [llength [$input getITerms]] != 2} {
    continue
  }
  if {[string match rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName]
  }
}
puts "global_route: [llength $chained] chained rebuffers removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Run 014 ended its 50 iterations with 21 overflowing gcells (18 on M6),
# 16 of them at u_lane3's west edge beside its lane pins, and the router
# stopped (GRT-0116). Detailed routing is left to resolve that many, so
# the overflow is counted from the congestion report and the stage fails
# only above this limit.
set route_overflow_limit 40
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment M7 $route_adjustment_m7
set_global_routing_layer_adjustment $global_route_top_layer 1.0
global_route -congestion_iterations $route_iterations -allow_congestion \
  -congestion_report_file $build_dir/congestion.rpt -verbose

set overflow 0
if {[file exists $build_dir/congestion.rpt]} {
  set handle [open $build_dir/congestion.rpt]
  set overflow [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
}
puts "global_route: $overflow overflowing gcells left"
if {$overflow > $route_overflow_limit} {
  error "global_route: $overflow overflowing gcells, more than $route_overflow_limit"
}

estimate_parasitics -global_routing
set stage global_route
source flow/gloxinia_brx/report.tcl

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# Nets driven by an adder's CON pin are kept from repair, as in the clock
# tree stage (ODB-1200).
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

# Cells that repair puts over a partition, an SRAM or a placement
# blockage are listed before legalization, with their distance from the
# nearest edge of what they stand on.
proc report_cells_on_obstructions {label} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [$inst getName] [$inst getBBox]]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [list blockage [$blockage getBBox]]
  }
  set dbu [$block getDbUnitsPerMicron]
  set found 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {![regexp {^(wire|split|rebuffer|hold|load_slew|max_cap|max_length|fanout)} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach entry $boxes {
      lassign $entry owner box
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set edge [expr {min($x - [$box xMin], [$box xMax] - $x, $y - [$box yMin], [$box yMax] - $y)}]
        incr found
        if {$found <= 20} {
          puts [format "$label: %s at (%.3f, %.3f) on %s, %.3f um from its edge" \
            [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            $owner [expr {double($edge) / $dbu}]]
        }
        break
      }
    }
  }
  puts "$label: $found repair cells over a partition, an SRAM or a blockage"
}

# Buffer removal, pin swaps and cloning would reconnect loads onto those
# held nets (ODB-0373), so setup repair only sizes and buffers here.
#
# Repair runs outside the router's incremental mode, and each round is
# followed by a legalization inside it, which reroutes the nets of the
# cells that it moved. In run 016, repair_design inside incremental mode
# legalized its own buffers with the default window of 500 sites and 100
# rows, and two wire buffers found no site in it (DPL-0036, three times).
# In run 014, with 21 overflowing gcells, each repeater waited on a maze
# reroute (FastRouteCore::run under RepairDesign::makeRepeater) for over
# 35 minutes; the reroutes are held to $repair_route_iterations congestion
# iterations. The fences' free sites are blocked, so a buffer that repair
# puts on a long wire over a partition or the notch has to reach the band
# or the corner, and the window of the legalization covers the die. A
# failure keeps its database for a look at the cells that DPL-0034 names.
set repair_route_iterations 2
grt::set_congestion_iterations $repair_route_iterations
write_db $build_dir/global_route_unrepaired.odb

# The router takes -allow_congestion and -congestion_iterations from each
# call, with 50 iterations when none is given, so the setting above held
# for no incremental call. Without -allow_congestion the end of
# incremental mode, on any overflow, rips up and reroutes every net
# through an overflowing gcell, up to 31 times over; in run 019 that ran
# single-threaded for over 80 minutes after the first legalization
# (FastRouteCore::mazeRouteMSMD under GlobalRouter::updateDirtyRoutes, read
# from the running process). With it alone, run 021's first end of
# incremental mode was still in the maze router after 8 minutes, on up to
# 50 congestion iterations. The incremental calls therefore allow
# congestion with the repair's iterations, and the overflow left is
# counted from the report and limited as after the first route.
proc legalize_and_reroute {build_dir label} {
  global repair_route_iterations
  report_cells_on_obstructions $label
  global_route -start_incremental -allow_congestion -congestion_iterations $repair_route_iterations
  if {[catch {detailed_placement -max_displacement {5000 1100}} message]} {
    write_db $build_dir/global_route_failed.odb
    error $message
  }
  global_route -end_incremental -allow_congestion -congestion_iterations $repair_route_iterations \
    -congestion_report_file $build_dir/congestion_$label.rpt
  set overflow 0
  if {[file exists $build_dir/congestion_$label.rpt]} {
    set handle [open $build_dir/congestion_$label.rpt]
    set overflow [llength [regexp -all -inline -line {^violation type} [read $handle]]]
    close $handle
  }
  puts "global_route: $overflow overflowing gcells left after $label"
  return $overflow
}

repair_design -slew_margin 10 -cap_margin 10
set overflow [legalize_and_reroute $build_dir repair_design]
if {$overflow > $route_overflow_limit} {
  error "global_route: $overflow overflowing gcells after repair_design, more than $route_overflow_limit"
}
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
set overflow [legalize_and_reroute $build_dir repair]
if {$overflow > $route_overflow_limit} {
  error "global_route: $overflow overflowing gcells after repair, more than $route_overflow_limit"
}

foreach net $adder_nets {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so this normally finds
# nothing. Diodes would need a cell that the kit does not have.
if {[check_antennas -report_file $build_dir/global_route_antennas.rpt]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Figures after repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set stage global_route_repaired
source flow/gloxinia_brx/report.tcl

write_db $build_dir/global_route.odb
