# ============================================================================
# stitch.tcl          Scan chains stitched by placed location
# ============================================================================

# Sourced by the placement stage after global placement, before repair.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port at the root of a clock net, through buffers, inverters, clock gates
# and the functional leg of the lane root mux (NAND2 inputs A).
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG*    { set net [[$inst findITerm CLK] getNet] }
      NAND2*  { set net [[$inst findITerm A] getNet] }
      BUF*    -
      INV*    -
      CKINV*  { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# Location key for a serpentine walk over bands of 5.4 um.
proc serpentine_key {inst dbu} {
  lassign [$inst getLocation] x y
  set band [expr {int($y / (5.4 * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

proc serpentine {insts dbu} {
  set keyed [lmap inst $insts {list {*}[serpentine_key $inst $dbu] $inst}]
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# A chain must not end on a synchronizer's first stage, whose D comes from
# another clock root or straight from a port.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
      if {[string match SDF* [[$source getMaster] getName]]} {
        return [expr {[clock_root [[$source findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]}]
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Scan flops by clock root
# ----------------------------------------------------------------------------

set lane_falling {}
set lane_rising  {}
set core_flops   {}
# Spare flip-flops (spare_*) have their clock, SE and SI tied low and join
# no chain.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    lane_rclk {
      if {[string match SDFL* $master]} {
        lappend lane_falling $inst
      } else {
        lappend lane_rising $inst
      }
    }
    core_clk {
      lappend core_flops $inst
    }
    default {
      error "stitch: [$inst getName] has no clock root"
    }
  }
}

# Falling-edge flops lead the lane chain, so that every flop shifts once
# per scan_clk cycle.
set chains {}
if {$lane_chain_count > 0} {
  lappend chains [concat [serpentine $lane_falling $dbu] [serpentine $lane_rising $dbu]]
} elseif {[llength $lane_falling] + [llength $lane_rising] > 0} {
  error "stitch: lane flops found but no lane chain is planned"
}
set core_order [serpentine $core_flops $dbu]
set core_size  [expr {int(ceil([llength $core_order] / double($core_chain_count)))}]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  lappend chains [lrange $core_order [expr {$chain * $core_size}] [expr {($chain + 1) * $core_size - 1}]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set tie_net [$block findNet scan_si_tie]
set report [open $build_dir/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s  %-40s %s" chain root flops first last]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  # An overlong chain is still stitched so that placement can go on. The
  # floorplan check fails it.
  set limit [expr {$chain < $lane_chain_count ? $lane_chain_limit : $scan_chain_limit}]
  if {[llength $flops] > $limit} {
    puts "stitch: WARNING chain $chain holds [llength $flops] flops, more than $limit"
  }
  if {[llength $flops] > 1 && [first_stage [lindex $flops end]]} {
    set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
  }

  set previous [$block findNet "scan_in\[$chain\]"]
  if {$previous eq "NULL"} {
    error "stitch: no net scan_in\[$chain\]"
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $previous

  set root [expr {$chain < $lane_chain_count ? "lane_rclk" : "core_clk"}]
  puts $report [format "%-6d %-10s %6d  %-40s %s" $chain $root [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# ----------------------------------------------------------------------------
# Tie cleanup
# ----------------------------------------------------------------------------

if {[llength [$tie_net getITerms]] > 1} {
  error "stitch: [expr {[llength [$tie_net getITerms]] - 1}] SI pins still tied low"
}
odb::dbInst_destroy [$block findInst scan_si_tie_lo]
odb::dbNet_destroy $tie_net
