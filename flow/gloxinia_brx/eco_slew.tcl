# ============================================================================
# eco_slew.tcl        Slew ECO on the routed wires after the ECO rounds
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl
source flow/gloxinia_brx/backend_settings.tcl

# The last ECO round repairs slew on the first round's extracted wires,
# but the nets that it changes are routed only afterwards, and their routes
# can differ from the estimate that the repair judged. In run 021 two pins
# came out over the 320 ps limit at SS after that round, in both modes:
#
# - wire16353/A on pin_ffe_grad[144], from u_lane2's output to a buffer
#   that the round's repair_design had put 96 um away on a Steiner
#   estimate, while the route runs 233 um round u_lane3: 510 ps;
# - the SE pin of the correlator's clock gate u_gate, 130 um from its
#   scan_en leaf: 331 ps before the round, 363 ps after its reroute.
#
# The round's shift step also read the scan_en port's own net at 531 to
# 547 ps on the first round's wires, once its loads had been sized up:
# an input port has no driver cell to size, and the round's cut skips
# nets with a port. Its reroute brought that net under the limit.
#
# This stage reads those pins on the routed wires in func (the last
# round's, or the reroute stage's when that round left router violations), with
# test_mode's case analysis lifted so that the nets that are constant in
# func are judged too (on run 021's last round, the shift SDC listed the
# same two pins), and mends each net at its cause:
#
# - a net driven by an input port gets a buffer beside the port that
#   takes every load, so the port's own net is a few microns long;
# - any other net is cut by a buffer halfway along its routed wire from
#   its driver to the farthest load over the limit, which takes those
#   loads (every load if only the driver is over), so that each driver
#   sees about half the wire.
#
# Clock nets and clock gates' outputs are left to the clock stages. Only
# the nets of the new buffers are routed again. The stage runs as two
# sessions (ECO_STEP edit, route), since the edit session's timer holds
# the extracted wires of nets that it has changed.

set build_dir $::env(BUILD_DIR)
set step      $::env(ECO_STEP)
set cell_file $build_dir/eco_slew_cells.txt

if {$step eq "edit"} {
  read_db $build_dir/eco_reroute.odb
  set block [ord::get_db_block]
  foreach corner $corners {
    read_spef -corner $corner $build_dir/eco_reroute.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $build_dir/eco_reroute.spef
  }
  sta::set_analysis_type_cmd on_chip_variation
  unset_case_analysis [get_ports test_mode]

  report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_slew_before.rpt

  # Nets of the pins over the limit, with the loads over it
  set nets [dict create]
  set over [dict create]
  set pins_over 0
  set handle [open $build_dir/eco_slew_before.rpt]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr pins_over
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set net [[$block findBTerm [get_full_name $port]] getNet]
    } else {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "eco_slew: pin $name of the slew report is not in the netlist"
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set over [[sta::sta_to_db_pin $pin] getName] 1
    }
    dict set nets [$net getName] $net
  }
  close $handle

  global_route -start_incremental
  set core   [$block getCoreArea]
  set added  {}
  set lines  {}
  set port_master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_vt]
  set split_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$primary_vt]

  proc place_inside {master x y} {
    global core
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    return [list $x $y]
  }

  proc insert_buffer_for {net master name x y loads} {
    global block
    set new_net [odb::dbNet_create $block ${name}_net]
    set buffer  [odb::dbInst_create $block $master $name]
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $net setDoNotTouch $touch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
  }

  # The halfway point along a net's routed wire from (fx, fy) to (tx, ty),
  # in database units. The router writes each segment as a path of its own,
  # and segments meet at their ends or at a point inside another segment,
  # so the segments are split at every end that lies on them and the
  # shortest way through them is taken. Run 021's pin_ffe_grad[144] runs
  # 230 um round u_lane3 to a load 96 um from its driver, and the straight
  # halfway point lay inside u_lane3.
  proc route_midpoint {net fx fy tx ty} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set last {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $last] && $point ne $last} {
          lappend segments [concat $last $point]
        }
        set last $point
      }
    }
    if {![llength $segments]} {
      return {}
    }
    set ends [dict create]
    foreach segment $segments {
      lassign $segment x1 y1 x2 y2
      dict set ends "$x1 $y1" 1
      dict set ends "$x2 $y2" 1
    }
    # Edges between consecutive points along each segment
    set edges [dict create]
    foreach segment $segments {
      lassign $segment x1 y1 x2 y2
      set on {}
      foreach point [dict keys $ends] {
        lassign $point x y
        if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
          lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $point]
        }
      }
      set on [lsort -integer -index 0 $on]
      for {set i 1} {$i < [llength $on]} {incr i} {
        set a [lindex $on [expr {$i - 1}] 1]
        set b [lindex $on $i 1]
        set length [expr {[lindex $on $i 0] - [lindex $on [expr {$i - 1}] 0]}]
        dict lappend edges $a [list $b $length]
        dict lappend edges $b [list $a $length]
      }
    }
    # Nodes nearest the two ends
    set source ""
    set target ""
    foreach point [dict keys $ends] {
      lassign $point x y
      set ds [expr {abs($x - $fx) + abs($y - $fy)}]
      set dt [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$source eq "" || $ds < $best_source} {
        set source $point
        set best_source $ds
      }
      if {$target eq "" || $dt < $best_target} {
        set target $point
        set best_target $dt
      }
    }
    # Shortest way (a few hundred nodes a net)
    set distance [dict create $source 0]
    set previous [dict create]
    set open [list $source]
    set done [dict create]
    while {[llength $open]} {
      set best ""
      foreach node $open {
        if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} {
          set best $node
        }
      }
      set open [lsearch -all -inline -not -exact $open $best]
      dict set done $best 1
      if {$best eq $target} {
        break
      }
      if {![dict exists $edges $best]} {
        continue
      }
      foreach edge [dict get $edges $best] {
        lassign $edge next length
        if {[dict exists $done $next]} {
          continue
        }
        set candidate [expr {[dict get $distance $best] + $length}]
        if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
          if {![dict exists $distance $next]} {
            lappend open $next
          }
          dict set distance $next $candidate
          dict set previous $next $best
        }
      }
    }
    if {![dict exists $distance $target]} {
      return {}
    }
    set way [list $target]
    while {[lindex $way 0] ne $source} {
      set way [linsert $way 0 [dict get $previous [lindex $way 0]]]
    }
    set half [expr {[dict get $distance $target] / 2.0}]
    set walked 0
    for {set i 1} {$i < [llength $way]} {incr i} {
      lassign [lindex $way [expr {$i - 1}]] ax ay
      lassign [lindex $way $i] bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$walked + $length >= $half && $length > 0} {
        set f [expr {($half - $walked) / double($length)}]
        return [list [expr {round($ax + $f * ($bx - $ax))}] [expr {round($ay + $f * ($by - $ay))}] \
                  [dict get $distance $target]]
      }
      set walked [expr {$walked + $length}]
    }
    return [concat $target [dict get $distance $target]]
  }

  foreach {name net} $nets {
    if {[$net getSigType] eq "CLOCK"} {
      lappend lines "$name: clock net, left to the clock stages"
      continue
    }
    set inputs {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs $bterm
      }
    }
    set driver ""
    set loads  {}
    set far    {}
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
    if {![llength $loads]} {
      lappend lines "$name: no load to move"
      continue
    }
    if {[llength $inputs]} {
      set box [[lindex [[lindex $inputs 0] getBPins] 0] getBBox]
      lassign [place_inside $port_master [expr {([$box xMin] + [$box xMax]) / 2}] \
                 [expr {([$box yMin] + [$box yMax]) / 2}]] x y
      set index 0
      while {[$block findInst port_buffer_$index] ne "NULL"} {
        incr index
      }
      lappend added [insert_buffer_for $net $port_master port_buffer_$index $x $y $loads]
      lappend lines "$name: port buffer port_buffer_$index for [llength $loads] loads"
      continue
    }
    if {$driver eq ""} {
      lappend lines "$name: no driver"
      continue
    }
    set driver_inst [$driver getInst]
    if {[string match {*ICG*} [[$driver_inst getMaster] getName]] || [string match {clk*} [$driver_inst getName]]} {
      lappend lines "$name: driven by a clock cell, left to the clock stages"
      continue
    }
    if {[llength $far]} {
      set loads $far
    }
    # Halfway along the route from the driver to the farthest of the loads
    lassign [$driver getAvgXY] found driver_x driver_y
    set far_load ""
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$far_load eq "" || $distance > $far_distance} {
        set far_load [list $x $y]
        set far_distance $distance
      }
    }
    set middle [route_midpoint $net $driver_x $driver_y {*}$far_load]
    if {![llength $middle]} {
      error "eco_slew: no routed way from the driver of $name to its load"
    }
    lassign $middle x y routed
    lassign [place_inside $split_master $x $y] x y
    set index 0
    while {[$block findInst slew_cut_$index] ne "NULL"} {
      incr index
    }
    lappend added [insert_buffer_for $net $split_master slew_cut_$index $x $y $loads]
    lappend lines [format "%s: cut by slew_cut_%d for %d of its loads, %.1f um along a %.1f um route" \
      $name $index [llength $loads] [expr {$routed / 2000.0}] [expr {$routed / 1000.0}]]
  }

  # Only the new buffers move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $added]} {
    detailed_placement -max_displacement {5000 1100}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set handle [open $build_dir/eco_slew.rpt w]
  puts $handle "pins over the slew or capacitance limit, extracted wires of eco_reroute.odb, test_mode free: $pins_over"
  puts $handle "nets: [dict size $nets], buffers added: [llength $added]"
  foreach line $lines {
    puts $handle $line
  }
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts $handle [format "%-20s %-22s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  close $handle
  set handle [open $cell_file w]
  puts -nonewline $handle [join [lmap inst $added {$inst getName}] \n]
  close $handle
  puts "eco_slew: $pins_over pins over the limit in [dict size $nets] nets, [llength $added] buffers added"
  write_db $build_dir/eco_slew_edit.odb
  exit
}

if {$step ne "route"} {
  error "eco_slew: unknown step $step"
}

# ----------------------------------------------------------------------------
# Reroute of the new buffers' nets
# ----------------------------------------------------------------------------

read_db $build_dir/eco_slew_edit.odb
set block [ord::get_db_block]

set handle [open $cell_file]
set names [split [string trim [read $handle]] \n]
close $handle
set reroute [dict create]
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_slew: cell $name of [file tail $cell_file] is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}

if {![dict size $reroute]} {
  puts "eco_slew: no net changed, the database is the reroute stage's"
  write_db $build_dir/eco_slew.odb
  exit
}

set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment M7 $route_adjustment_m7
set_global_routing_layer_adjustment $global_route_top_layer 1.0

# A session that starts from a routed database holds no global routes, so
# the changed nets lose their wires and guides and are routed on their own.
proc reroute_nets {nets} {
  global build_dir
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
  global_route -congestion_report_file $build_dir/congestion_eco_slew.rpt
  foreach net $nets {
    if {![llength [$net getGuides]]} {
      error "eco_slew: net [$net getName] has no global route"
    }
  }
}

# A net driven by a partition output keeps the partition's own output
# buffer, which the top cannot size, and its cut buffer can stand no
# nearer than the first free site past the fenced channel and gap rows.
# In run 021 the driver's half of pin_ffe_grad[144] was routed 65 um on M4
# along the u_lane2/u_lane3 channel and 93 um on M3 up the gap west of
# u_lane3 (about 4.8 kilohm), and reached the cut buffer at 331 ps against
# 320 ps at SS, from 224 ps at the pin. Such a net is routed on M5 (the
# partitions' pin layer) and above, where M6 has a third and M7 about
# a third of M3's resistance per micron and M7 crosses the partitions.
#
# Every changed net is first routed on the usual layers, and the nets from
# a partition output again on the upper layers. In run 022's first attempt
# that second call routed the other changed nets, which had no wires yet,
# on the upper layers too, and the router left 9 violations on a scan_en
# net against u_lane1's M6 obstruction. So the other nets' guides are
# saved before the second call and put back after it.
set upper_layers M5-$global_route_top_layer
set upper {}
set other {}
foreach net [dict values $reroute] {
  set from_partition 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set from_partition 1
    }
  }
  if {$from_partition} {
    lappend upper $net
  } else {
    lappend other $net
  }
}
reroute_nets [dict values $reroute]
if {[llength $upper]} {
  set saved [dict create]
  foreach net $other {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set saved [$net getName] $guides
  }
  set_routing_layers -signal $upper_layers -clock $clock_layers
  reroute_nets $upper
  set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $clock_layers
  foreach net $other {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach saved_guide [dict get $saved [$net getName]] {
      lassign $saved_guide layer via_layer box congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
    if {[llength [$net getGuides]] != [llength [dict get $saved [$net getName]]]} {
      error "eco_slew: the guides of net [$net getName] were not put back"
    }
  }
}
puts "eco_slew: [dict size $reroute] nets rerouted, [llength $upper] of them from a partition output on $upper_layers"

# DRT-1231 (a pin without access point) on an untouched net: that net is
# routed again and the router runs again, as in the ECO rounds.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/eco_slew_drc.rpt \
    -droute_end_iter 8 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set nets {}
  foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output] {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_slew: cell of pin $pin, named by DRT-1231, is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  if {$attempt >= 4 || ![llength $nets]} {
    error "eco_slew: detailed routing failed on attempt $attempt: $message"
  }
  puts "eco_slew: detailed routing attempt $attempt stopped on pins without access, [llength $nets] nets routed again"
  reroute_nets $nets
}

# Routed length per layer of the nets from a partition output
set handle [open $build_dir/eco_slew.rpt a]
foreach net $upper {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco_slew: net [$net getName] has no detailed route"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last {}
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last]} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  puts $handle "[$net getName]: routed on $upper_layers, [join [lmap {layer length} [lsort -stride 2 $lengths] {format {%s %.1f um} $layer [expr {$length / 1000.0}]}] {, }]"
}
close $handle

set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build_dir/eco_slew_antennas.rpt]
puts "eco_slew: $violations router violations, $antenna_nets antenna nets"
if {![design_is_routed]} {
  error "eco_slew: some nets are not routed"
}
write_db $build_dir/eco_slew.odb
