# ============================================================================
# eco.tcl             Timing and router-violation ECO on the routed top
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl
source flow/gloxinia_brx/backend_settings.tcl

# The ECO runs as three sessions (ECO_STEP func, shift, route), one mode
# each. With both modes in one session this OpenSTA mistimes them (shift
# hold between scan flops read 339 ps worse than alone), and the shift
# SDC finds no scan_clk for its port budgets.
#
# It runs in two rounds (ECO_ROUND first, last). The first round's router
# routes every net again from its guides, which moved setup by up to
# 28 ps in run 018, so a last round repairs on its extracted wires and
# reroutes only the nets that it changes.
set build_dir $::env(BUILD_DIR)
set step      $::env(ECO_STEP)
set round     [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "first"}]
if {$round eq "first"} {
  set prefix     eco
  set parasitics route.spef
  set inputs     {func eco_clock.odb readback eco_func.odb shift eco_func.odb route eco_shift.odb}
  set outputs    {func eco_func.odb shift eco_shift.odb route eco.odb}
  set cell_files {eco_clock_cells.txt eco_func_cells.txt eco_shift_cells.txt}
  set router_drc route_drc.rpt
} elseif {$round eq "last"} {
  set prefix     eco_last
  set parasitics eco.spef
  set inputs     {func eco.odb readback eco_last_func.odb shift eco_last_func.odb route eco_last_shift.odb}
  set outputs    {func eco_last_func.odb shift eco_last_shift.odb route eco_last.odb}
  set cell_files {eco_last_func_cells.txt eco_last_shift_cells.txt}
  set router_drc eco_drc.rpt
} else {
  error "eco: unknown round $round"
}

read_db $build_dir/[dict get $inputs $step]

# The SPEF is read again after the SDC, as in sign-off, since the SDC's
# loads are not taken up by nets that it has already timed.
foreach corner $corners {
  read_spef -corner $corner $build_dir/$parasitics
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/$parasitics
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Margins and limits. Hold is repaired to 10 ps, since flat timing read a
# path from a partition output into the top 5 ps worse than the top's
# view of it (run 018: u_lane3's rd_data[29] into rd_data[173], -0.5 ps
# flat at FF after a repair to 5 ps).
set eco_hold_margin_ps      10
# Setup is repaired to 5 ps, since the reroute after the repair moves the
# wires that it timed: run 018's last round repaired to 0 and signed off
# at -1.7 ps on one correlator path.
set eco_setup_margin_ps     5
set eco_guard_ps            100
set eco_setup_tolerance_ps  0.1
set eco_route_end_iteration 8

# Worst slack, total negative slack and failing ends for each corner
proc slack_rows {label} {
  global corners step
  set rows {}
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set worst ""
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -corner $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      if {$worst eq ""} {
        error "eco: no $check path in $step mode at $corner"
      }
      lappend rows [list $label $corner $check $worst $total $failing]
    }
  }
  return $rows
}

proc write_slack_table {file rows} {
  set report [open $file w]
  puts $report [format "%-8s %-6s %-6s %10s %12s %8s" state corner check "WNS (ps)" "TNS (ps)" failing]
  foreach row $rows {
    puts $report [format "%-8s %-6s %-6s %10.1f %12.1f %8d" {*}$row]
  }
  close $report
}

# ----------------------------------------------------------------------------
# Slew on the routed wires
# ----------------------------------------------------------------------------

# Drive strength from an ASAP7 cell name (x1p5 is 1.5, xp33 is 0.33)
proc drive_of {name} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_([A-Z]+)$} $name -> base drive fast vt]} {
    return ""
  }
  set value [string map {p .} $drive]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  return [list $base $value $vt]
}

proc upsize_slew_drivers {report_file max_rounds skip_held} {
  global dont_use_cells block
  set resized_total 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    report_check_types -max_slew -max_capacitance -violators > $report_file
    set drivers {}
    set handle [open $report_file]
    foreach line [split [read $handle] \n] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      if {$skip_held && [[sta::sta_to_db_net $net] isDoNotTouch]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    close $handle
    set resized 0
    foreach name [dict keys $drivers] {
      set cell   [get_cells $name]
      set master [get_property $cell ref_name]
      if {[string match {*ICG*} $master] || [string match {clkbuf*} $name] || [string match {clkinv*} $name]} {
        continue
      }
      set parsed [drive_of $master]
      if {$parsed eq ""} {
        continue
      }
      lassign $parsed base drive vt
      set best ""
      set best_drive 1e9
      foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
        set candidate_name [get_name $candidate]
        set other [drive_of $candidate_name]
        if {$other eq "" || [lindex $other 0] ne $base} {
          continue
        }
        set skip 0
        foreach pattern $dont_use_cells {
          if {[string match $pattern $candidate_name]} {
            set skip 1
          }
        }
        set other_drive [lindex $other 1]
        if {!$skip && $other_drive > $drive && $other_drive < $best_drive} {
          set best $candidate_name
          set best_drive $other_drive
        }
      }
      if {$best ne "" && ![catch {replace_cell $name $best}]} {
        incr resized
      }
    }
    puts "eco: slew round $round, [dict size $drivers] drivers of pins over the limit, $resized sized up"
    incr resized_total $resized
    if {!$resized} {
      break
    }
  }
  return $resized_total
}

# A net whose slew stays over the limit once its driver is sized up is
# cut: a buffer halfway between the driver and the loads over the limit
# takes those loads over, or every load if only the driver is over. The
# scan_en leaf nets are held only to keep repair from rebuilding them as
# chains, and in run 018 two clock gates far from their leaf saw 528 ps
# on SE, so they are cut too.
proc split_slew_nets {report_file master_name} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  report_check_types -max_slew -violators > $report_file
  set nets {}
  set over {}
  set handle [open $report_file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set db_net [sta::sta_to_db_net $net]
      dict set nets [$db_net getName] $db_net
      dict set over [[sta::sta_to_db_pin $pin] getName] 1
    }
  }
  close $handle
  set split 0
  foreach net [dict values $nets] {
    set held [expr {[$net isDoNotTouch] && ![string match scan_en_leaf_* [$net getName]]}]
    if {$held || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[dict exists $over [$iterm getName]]} {
          lappend far $iterm
        }
      }
    }
    if {[llength $far]} {
      set loads $far
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[string match {*ICG*} $driver_master] || [string match {clk*} [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
    set index 0
    while {[$block findInst slew_split_$index] ne "NULL"} {
      incr index
    }
    set new_net  [odb::dbNet_create $block slew_split_net_$index]
    set repeater [odb::dbInst_create $block $master slew_split_$index]
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $new_net
    $net setDoNotTouch $touch
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    incr split
  }
  puts "eco: [dict size $nets] nets over the slew limit, $split split by a buffer"
  return $split
}

# The route step judges the shift step against the func step's database
# read back as it reads its own, with the routed SPEF. The func step's own
# figure rests on estimates for the nets that it changed, and run 024's
# read 5.7 ps there and 3.7 ps read back, before and after the shift step
# alike.
if {$step eq "readback"} {
  write_slack_table $build_dir/${prefix}_readback.rpt [slack_rows readback]
  puts "eco: func step read back"
  exit
}

# Starting slack
set block [ord::get_db_block]
set rows [slack_rows [expr {$step eq "route" ? "repaired" : "before"}]]
if {$step eq "func"} {
  set stage ${prefix}_before
  source flow/gloxinia_brx/report.tcl
}

# Repair and routing settings
set_dont_use $dont_use_cells
source $set_rc_script
set_wire_rc -clock -layer M5

set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment M7 $route_adjustment_m7
set_global_routing_layer_adjustment $global_route_top_layer 1.0

# ----------------------------------------------------------------------------
# Starting state
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The global router holds no routes in a session that starts from the
# routed database, but its callbacks on each resized cell crash (signal 11
# in addDirtyNet) unless its incremental mode is started.
if {$step ne "route"} {
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Functional mode repair
# ----------------------------------------------------------------------------

if {$step eq "func"} {
  # Nets driven by an adder's CON pin are held, as in the global route
  # stage (ODB-1200).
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

  # Run 013's routed wires put 57 pins over the 320 ps slew limit at SS,
  # most of them small placement buffers driving 140 to 180 um to two
  # partitions, which repair had sized on estimated wires. Slew and
  # capacitance are repaired here on the extracted wires.
  repair_design -slew_margin 10 -cap_margin 10

  # repair_design judges a net on its Steiner estimate, so routed nets that
  # detour keep their slew: 13 pins of run 018's first round stayed up to
  # 405 ps at SS after it. The last round sizes their drivers up and cuts
  # a net that is still over in the middle.
  if {$round eq "last"} {
    upsize_slew_drivers $build_dir/${prefix}_upsize.rpt 3 0
    split_slew_nets $build_dir/${prefix}_split.rpt BUFx4f_ASAP7_75t_$primary_vt
  }
  report_check_types -max_slew -max_capacitance -violators > $build_dir/${prefix}_drv.rpt

  # Rebuffering needs each net's global route, which a session that starts
  # from the routed database does not hold (RSZ-0074), so setup is repaired
  # by sizing and threshold swaps only. Sizing runs first because it can
  # speed up a path past its hold, and hold repair then keeps to setup.
  repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_passes 10 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
  repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 10

  foreach net $adder_nets {
    $net setDoNotTouch 0
  }
}

# ----------------------------------------------------------------------------
# Shift mode repair
# ----------------------------------------------------------------------------

# Hold buffers for shift must not slow a functional path, which this
# session cannot see. The nets whose functional setup slack was under the
# guard after the func step are held. The guard is ten times the worst
# shift hold miss that the func step left on run 013 (10 ps at SS).
if {$step eq "shift"} {
  set guard_file [open $build_dir/${prefix}_func_guard.txt]
  set guarded {}
  foreach name [split [string trim [read $guard_file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: guarded net $name is not in the database"
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend guarded $net
    }
  }
  close $guard_file
  puts "eco: [llength $guarded] nets held under the functional setup guard"

  # Nets that are constant in func are left alone by the func step's
  # repair. In run 018 the net from the scan_en port to its branch
  # buffers reached 1.4 ns of slew, and the test_mode nets 365 ps. The last
  # round repairs them here, on the wires that are signed off, with
  # test_mode's case analysis lifted for the repair only.
  if {$round eq "last"} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 10 -cap_margin 10
    upsize_slew_drivers $build_dir/${prefix}_shift_upsize.rpt 3 1
    set_case_analysis 1 [get_ports test_mode]
    report_check_types -max_slew -max_capacitance -violators > $build_dir/${prefix}_shift_drv.rpt
  }

  repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 10

  foreach net $guarded {
    $net setDoNotTouch 0
  }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells move in legalization.
if {$step ne "route"} {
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
  if {[llength $changed]} {
    detailed_placement -max_displacement {5000 1100}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend moved $name
    }
  }
  set handle [open $build_dir/${prefix}_${step}_cells.txt w]
  puts -nonewline $handle [join $moved \n]
  close $handle
  puts "eco: $step step, [llength $changed] cells new or resized"

  lappend rows {*}[slack_rows after]
}
write_slack_table $build_dir/${prefix}_$step.rpt $rows

# ----------------------------------------------------------------------------
# Functional setup guard
# ----------------------------------------------------------------------------

if {$step eq "func"} {
  set guard [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[get_property $pin slack_max] < $eco_guard_ps} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set guard [[sta::sta_to_db_net $net] getName] 1
      }
    }
  }
  foreach port [all_inputs] {
    set path [find_timing_paths -from $port -path_delay max]
    if {[llength $path] && [get_property $path slack] < $eco_guard_ps} {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      dict set guard [$net getName] 1
    }
  }
  set handle [open $build_dir/${prefix}_func_guard.txt w]
  puts -nonewline $handle [join [dict keys $guard] \n]
  close $handle
  puts "eco: [dict size $guard] nets under the $eco_guard_ps ps functional setup guard"
}

# The shift step must leave functional setup as the func step left it. The
# func step's figures come back from the readback report, rounded to
# 0.1 ps.
if {$step eq "route"} {
  set handle [open $build_dir/${prefix}_readback.rpt]
  set func_rows {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^readback\s+(\S+)\s+setup\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\d+)$} $line -> corner worst total failing]} {
      dict set func_rows $corner [list $worst $total $failing]
    }
  }
  close $handle
  foreach row $rows {
    lassign $row label corner check worst total failing
    if {$check ne "setup"} {
      continue
    }
    if {![dict exists $func_rows $corner]} {
      error "eco: no setup figure at $corner in ${prefix}_readback.rpt"
    }
    lassign [dict get $func_rows $corner] func_worst func_total func_failing
    if {$worst < $func_worst - $eco_setup_tolerance_ps || $failing > $func_failing} {
      error [format "eco: functional setup at %s went from %.1f ps (%d ends) to %.1f ps (%d ends) after the shift step" \
        $corner $func_worst $func_failing $worst $failing]
    }
  }
}

if {$step ne "route"} {
  write_db $build_dir/[dict get $outputs $step]
  exit
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# Nets that the router left with violations
set violating {}
set report [open $build_dir/$router_drc]
foreach line [split [read $report] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS} && $name ni $violating} {
      lappend violating $name
    }
  }
}
close $report

set reroute {}
foreach file $cell_files {
  set handle [open $build_dir/$file]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: cell $name of $file is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }
  close $handle
}
foreach name $violating {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of the router's report is not in the database"
  }
  dict set reroute $name $net
}

# A session that starts from the routed database holds no global routes
# (grt::have_routes is 0), so an incremental global route would route
# nothing. The changed nets lose their wires and guides and are routed on
# their own.
proc reroute_nets {nets build_dir} {
  global prefix
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    grt::add_net_to_route $net
  }
  global_route -congestion_report_file $build_dir/congestion_${prefix}.rpt
  set unguided 0
  foreach net $nets {
    if {![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$unguided} {
    error "eco: $unguided rerouted nets have no global route"
  }
}

reroute_nets [dict values $reroute] $build_dir
puts "eco: [dict size $reroute] nets rerouted ([llength $violating] from the router's violations)"

# Every other net loses its wires too and keeps the global route stage's
# guides, so the detailed router routes the whole top again from guides,
# as the route stage did. In run 017 the router, run on the routed wires
# with only the changed nets open, stopped twice with DRT-1231 on pins of
# nets that the ECO had not touched: first in its first iteration, and,
# with that net routed again, in its third (45 minutes in each time). A
# net with two or more pins and no guide would be left open, so it stops
# the session before any wire is removed.
set eco_route_from_guides [expr {$round eq "first"}]
if {$eco_route_from_guides} {
  set unguided {}
  set opened 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "eco: [llength $unguided] nets have no guide, for example [lrange $unguided 0 4]"
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr opened
    }
  }
  puts "eco: $opened nets lose their wires and are routed again from their guides"
}

# The detailed router can stop with DRT-1231 on a pin that has no access
# point, on a net that the ECO did not touch (run 017: the SE pin of a
# scan flop in u_correlator, 15 minutes into the first iteration). The
# nets of the pins that it names lose their wires and guides, are routed
# again, and the router runs again, at most eco_route_attempts times.
set eco_route_attempts 4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/${prefix}_drc.rpt \
    -droute_end_iter $eco_route_end_iteration -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins {}
  foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  set nets {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: cell of pin $pin, named by DRT-1231, is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  if {$attempt >= $eco_route_attempts || ![llength $nets]} {
    error "eco: detailed routing failed on attempt $attempt: $message"
  }
  puts "eco: detailed routing attempt $attempt stopped on [llength $pins] pins without access, and their nets [join [lmap net $nets {$net getName}] {, }] are routed again"
  reroute_nets $nets $build_dir
}

set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build_dir/${prefix}_antennas.rpt]
puts "eco: $violations router violations, $antenna_nets antenna nets"
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

write_db $build_dir/[dict get $outputs route]
