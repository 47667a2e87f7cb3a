# ============================================================================
# shift_hold.tcl      Shift hold on the crossings from the core tree
# ============================================================================

# In shift mode both of the partition's trees run on scan_clk, and the
# lane root mux puts the lane tree behind the core tree. The paths from
# core_clk flops to lane_rclk flops are crossings in func, bounded by
# set_max_delay with no hold check, but in shift they are hold paths
# between two trees whose offset depends on how the top drives the
# core_clk pin. In run 018 the partition alone read +4.3 ps at FF on the
# worst of them and flat timing at the top -12.7 ps. Each such end gets
# delay cells at its D pin, on the global routes and before detailed
# routing, until its shift hold at FF reaches the target. A trial that
# put them in after detailed routing and routed only their nets left 179
# spacing violations between clock wires and the rails that the router
# could not clear in 64 iterations.
#
# Each mode has a session of its own (HOLD_STEP func, shift, and check
# after detailed routing), since OpenSTA mistimes a session that holds
# both.

source flow/common/open.tcl
source $::env(SETTINGS)
source $::env(BACKEND_SETTINGS)

# Flat timing at the top read the worst crossing end 17 ps below the
# partition alone in run 018, so the target leaves that and 23 ps more on
# the global routes, and the check on the extracted wires after detailed
# routing fails below the floor. The threshold swaps of the backend settings go in here, before
# anything is timed.
set shift_hold_target_ps      40
set shift_hold_floor_ps       30
set shift_hold_max_cells      8
set shift_hold_buffer         BUFx2_ASAP7_75t_R

set build_dir $::env(BUILD_DIR)
set step      $::env(HOLD_STEP)
set inputs    {func grt.odb shift grt.odb check route.odb}

read_db $build_dir/[dict get $inputs $step]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# The swaps slow launching flops for hold, so they go in before anything
# is timed.
if {$step in {func shift}} {
  set db [ord::get_db]
  foreach {name master_name} $threshold_swaps {
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "shift_hold: no $name or no $master_name"
    }
    $inst swapMaster $master
  }
}

# Worst slack and failing ends of one check at one corner
proc worst_slack {delay corner} {
  set worst   ""
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {$worst eq ""} {
    error "shift_hold: no $delay paths at $corner"
  }
  return [list $worst $failing]
}

# Shift hold slack at FF of each crossing end
proc crossing_slacks {ends} {
  set rows {}
  foreach name $ends {
    set path [find_timing_paths -to [get_pins $name] -path_delay min -corner FF]
    if {![llength $path]} {
      error "shift_hold: no hold path to $name in shift"
    }
    lappend rows $name [get_property $path slack]
  }
  return $rows
}

proc read_list {file} {
  set handle [open $file]
  set items [split [string trim [read $handle]] \n]
  close $handle
  return $items
}

# ----------------------------------------------------------------------------
# Func: the crossing ends
# ----------------------------------------------------------------------------

if {$step eq "func"} {
  source $set_rc_script
  estimate_parasitics -global_routing
  set ends {}
  foreach path [find_timing_paths -from [get_clocks core_clk] -to [get_clocks lane_rclk] \
                  -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 1e9] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  if {![llength $ends]} {
    error "shift_hold: no paths from core_clk to lane_rclk"
  }
  set handle [open $build_dir/hold_crossings.txt w]
  puts -nonewline $handle [join $ends \n]
  close $handle
  puts "shift_hold: [llength $ends] crossing ends from core_clk to lane_rclk"
  exit
}

# ----------------------------------------------------------------------------
# Shift: delay cells at the crossing ends
# ----------------------------------------------------------------------------

if {$step eq "shift"} {
  set_dont_use $dont_use_cells
  source $set_rc_script
  estimate_parasitics -global_routing
  set ends [read_list $build_dir/hold_crossings.txt]
  set before [crossing_slacks $ends]

  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] 1
  }

  # The new nets are routed by the global router's incremental mode. The
  # legalizer is set up first on the legal placement, which moves nothing,
  # since the legalization of each new cell crashed without it (signal 8
  # in Opendp::pointOffMacro).
  detailed_placement
  global_route -start_incremental
  set dbu   [$block getDbUnitsPerMicron]
  set added 0
  foreach name $ends {
    set pin [get_pins $name]
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    set location [lmap value $location {expr {double($value) / $dbu}}]
    set count 0
    while {[get_property [find_timing_paths -to $pin -path_delay min -corner FF] slack] \
             < $shift_hold_target_ps} {
      if {$count >= $shift_hold_max_cells} {
        error "shift_hold: $name below $shift_hold_target_ps ps after $count delay cells"
      }
      incr count
      incr added
      # Without names the command crashes (signal 11 in makeNewName).
      insert_buffer -buffer_cell $shift_hold_buffer -load_pins [get_full_name $pin] \
        -location $location -buffer_name shift_hold_$added -net_name shift_hold_net_$added
    }
  }

  # Legalization of the new cells only
  set changed {}
  set locked  {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_cells [$inst getName]]} {
      lappend changed [$inst getName]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $changed]} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $build_dir/hold_congestion.rpt
  check_placement -verbose
  estimate_parasitics -global_routing

  set after [crossing_slacks $ends]
  set report [open $build_dir/hold_shift.rpt w]
  puts $report "Shift hold at FF of the crossing ends on the global routes, ps"
  puts $report [format "%-60s %8s %8s" end before after]
  foreach name $ends {
    puts $report [format "%-60s %8.1f %8.1f" $name [dict get $before $name] [dict get $after $name]]
  }
  close $report
  puts "shift_hold: $added delay cells at [llength $ends] crossing ends"
  write_db $build_dir/hold.odb
  exit
}

# ----------------------------------------------------------------------------
# Check: shift hold of the crossing ends on the extracted wires
# ----------------------------------------------------------------------------

foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
set ends [read_list $build_dir/hold_crossings.txt]
set rows [crossing_slacks $ends]
lassign [worst_slack min FF] worst failing
set report [open $build_dir/hold_check.rpt w]
puts $report "Shift hold at FF of the crossing ends on the extracted wires (route.spef), ps"
set low 0
foreach {name slack} $rows {
  puts $report [format "%-60s %8.1f" $name $slack]
  if {$slack < $shift_hold_floor_ps} {
    incr low
  }
}
puts $report [format "shift hold at FF over all ends: %.1f ps, %d failing" $worst $failing]
close $report
puts [format "shift_hold: shift hold at FF %.1f ps (%d failing), %d crossing ends below %s ps" \
  $worst $failing $low $shift_hold_floor_ps]
if {$low || $failing} {
  error "shift_hold: shift hold below the floor on the extracted wires"
}
