# ============================================================================
# place.tcl           Top placement and timing repair
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/pdn.odb
read_sdc $::env(SDC)

source $set_rc_script
# The platform's clock wire estimate is 51 ohm/um. The tree will run on M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Placed and fixed before global placement, which works around them. The
# band lies above the partitions' tops, the corner east of the west
# partitions and above the east ones.
set core        [[ord::get_db_block] getCoreArea]
set lane_boxes  {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
set band_y0     [tcl::mathfunc::max {*}[lmap box $lane_boxes {lindex $box 3}]]
set corner_x0   [tcl::mathfunc::max {*}[lmap box $lane_boxes {lindex $box 0}]]
set corner_y0   [tcl::mathfunc::max {*}[lmap box $lane_boxes {
  expr {[lindex $box 0] == $corner_x0 ? [lindex $box 3] : 0}}]]
set spare_lattice [list \
  [lmap value [list [$core xMin] $band_y0 [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] \
  [lmap value [list $corner_x0 $corner_y0 [$core xMax] $band_y0] {expr {$value / double($dbu)}}]]
source flow/scripts/spares.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The rows hold the corner and band only, so the density is that of the
# target over the placement area plus the repair allowance.
# Timing-driven placement keeps the buffers of its own repair, which would
# leave scan_en with a handful of loads for the tree below. The net is held
# until that tree is built.
set_dont_touch [get_nets scan_en]

# Global placement ignores regions that have no cells yet and would fill
# the fence rows with other logic, so these rows are taken out while it
# runs.
set held_rows {}
foreach row [[ord::get_db_block] getRows] {
  if {[regexp {^(lane_buffers|core_clk_lane)\w*_row_\d+$} [$row getName]]} {
    lappend held_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}

global_placement -density [expr {$target_utilization + 0.08}] -timing_driven \
  -routability_driven -pad_left 1 -pad_right 1

foreach row $held_rows {
  lassign $row name site x y orient count spacing
  odb::dbRow_create [ord::get_db_block] $name $site $x $y $orient HORIZONTAL $count $spacing
}
unset_dont_touch [get_nets scan_en]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scripts/stitch.tcl

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

source flow/gloxinia_brx/scan_enable.tcl

# ----------------------------------------------------------------------------
# Lane port buffers
# ----------------------------------------------------------------------------

# Every lane port gets the same buffer cell in its fence, on the free site
# nearest to its partition pin, so that lane_data and lane_rclk keep the
# PHY's window at the partition pin. The buffers are placed here and made
# FIRM, so that legalization keeps them there. Both nets and the buffer are
# held, so that repair neither resizes the buffer nor adds another at the
# port.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lane_buffer_master ${lane_buffer_cell}_ASAP7_75t_$primary_vt
set lane_buffer_width  [[[ord::get_db] findMaster $lane_buffer_master] getWidth]

# Rows of each lane fence and the sites already taken in them
proc inside {box region} {
  foreach fence [$region getBoundaries] {
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
        && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
      return 1
    }
  }
  return 0
}

set fence_rows [dict create]
set taken [dict create]
foreach name {lane_buffers_01 lane_buffers_23} {
  set region [$block findRegion $name]
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $region]} {
      set box [$row getBBox]
      dict lappend fence_rows $name [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach name [dict keys $fence_rows] {
    if {[inside $box [$block findRegion $name]]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

proc nearest_site {row x width} {
  global taken site_width_dbu
  lassign $row y x0 x1
  set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set best ""
  for {set start $x0} {$start + $width <= $x1} {incr start $site_width_dbu} {
    set free 1
    foreach span $used {
      if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($start - $x) < abs($best - $x))} {
      set best $start
    }
  }
  return $best
}

set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set lane_buffers {}
foreach term [$block getBTerms] {
  set port [$term getName]
  if {![regexp {^lane_(data|rclk|rst_n)(\d)} $port -> kind lane]} {
    continue
  }
  set name [expr {$lane < 2 ? "lane_buffers_01" : "lane_buffers_23"}]
  set net [$term getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq "u_lane$lane"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "place: $port does not reach u_lane$lane"
  }
  lassign [$target getAvgXY] found pin_x pin_y

  set best ""
  foreach row [dict get $fence_rows $name] {
    set distance [expr {abs([lindex $row 0] - $pin_y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} {
      continue
    }
    set x [nearest_site $row [expr {$pin_x - $lane_buffer_width / 2}] $lane_buffer_width]
    if {$x ne ""} {
      set distance [expr {$distance + abs($x + $lane_buffer_width / 2 - $pin_x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $row]
      }
    }
  }
  if {$best eq ""} {
    error "place: no free site for the buffer of $port in $name"
  }
  lassign $best distance x row
  lassign $row y
  dict lappend taken $y [list $x [expr {$x + $lane_buffer_width}]]

  set buffer_name [string map {[ _ ] {}} ${port}]_buffer
  insert_buffer -buffer_cell $lane_buffer_master -net [$net getName] -buffer_name $buffer_name \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  # insert_buffer adds a suffix to the name, so the buffer is taken from
  # the port's net, which keeps the port and the buffer input.
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] getName] ne $lane_buffer_master} {
    error "place: no buffer on $port"
  }
  $inst setOrient [lindex $row 3]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  [$block findRegion $name] addInst $inst
  lappend lane_buffers $inst
}
foreach inst $lane_buffers {
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}
puts "place: [llength $lane_buffers] lane port buffers inserted"

# Fence blockages
#
# The exclusive regions keep no other cell out in legalization. In run 015
# repair buffers filled u_lane2's clock fence, the only rows in the
# channel, and a correlator register was legalized into the gap's lane
# fence. Once the lane buffers stand in their fences, every fence row is
# blocked for placement where no fixed cell stands, since a blockage over
# a fixed cell fails the row check (DPL-0004). The clock tree stage lifts
# the clock fences' blockages for its drivers.
set fence_blockages 0
foreach region [$block getRegions] {
  if {![regexp {^(lane_buffers|core_clk_lane)} [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    set cells {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]
          && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
        lappend cells $cell
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} {
        continue
      }
      set x0 [expr {max([$row_box xMin], [$box xMin])}]
      set x1 [expr {min([$row_box xMax], [$box xMax])}]
      if {$x0 >= $x1} {
        continue
      }
      set used {}
      foreach cell $cells {
        if {[$cell yMin] < [$row_box yMax] && [$cell yMax] > [$row_box yMin]
            && [$cell xMin] < $x1 && [$cell xMax] > $x0} {
          lappend used [list [$cell xMin] [$cell xMax]]
        }
      }
      set x $x0
      foreach span [lsort -integer -index 0 $used] {
        lassign $span used_x0 used_x1
        if {$used_x0 > $x} {
          odb::dbBlockage_create $block $x [$row_box yMin] $used_x0 [$row_box yMax]
          incr fence_blockages
        }
        set x [expr {max($x, $used_x1)}]
      }
      if {$x < $x1} {
        odb::dbBlockage_create $block $x [$row_box yMin] $x1 [$row_box yMax]
        incr fence_blockages
      }
    }
  }
}
puts "place: $fence_blockages free fence spans blocked for placement"

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports leaves out test_mode, which case analysis holds. It runs from
# the north edge to the root mux and all four partitions, so it gets a
# buffer of its own ahead of repair.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_vt -net test_mode -buffer_name test_mode_buffer
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2 $tie_lo_cell/L
repair_tie_fanout -separation 2 $tie_hi_cell/H

# Global placement leaves some of u_lane2's interface logic in the channel
# under u_lane3. With the clock fence blocked, the default search window
# (500 sites, 100 rows) did not reach the corner from there (DPL-0036), so
# legalization may move cells further.
set legal_reach {2000 500}
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $legal_reach
optimize_mirroring
check_placement -verbose

# global_connect skips cells marked dont_touch, which would leave the lane
# buffers without supply. They are released for the connection only.
foreach inst $lane_buffers {
  $inst setDoNotTouch false
}
global_connect
foreach inst $lane_buffers {
  $inst setDoNotTouch true
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/scripts/report.tcl

# Top utilization is taken over the corner and band less the macro halos,
# as measured at the floorplan, not over the rectangular core.
set placement_area ""
set handle [open $build_dir/floorplan.rpt]
foreach line [split [read $handle] \n] {
  regexp {^top placement area \(um2\)\s+([0-9.]+)} $line -> placement_area
}
close $handle

set top_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set top_cell_area [expr {$top_cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
# Lane buffers against their pins, in um
proc pin_distance {inst iterm_or_bterm} {
  global dbu
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match *dbBTerm* $iterm_or_bterm]} {
    set pin [$iterm_or_bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  } else {
    lassign [$iterm_or_bterm getAvgXY] found px py
  }
  return [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
}
set port_reach 0.0
set partition_reach 0.0
set outside_fence 0
foreach inst $lane_buffers {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set port_reach [expr {max($port_reach, [pin_distance $inst [lindex [$input getBTerms] 0]])}]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      set partition_reach [expr {max($partition_reach, [pin_distance $inst $iterm])}]
    }
  }
  if {![inside [$inst getBBox] [$inst getRegion]]} {
    incr outside_fence
  }
}

# Lane interface at the partition pins, setup at SS and hold at FF
set lane_slacks {}
foreach lane {0 1 2 3} {
  set pins [get_pins u_lane$lane/lane_data*]
  set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner SS] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -to $pins -path_delay min -corner FF] 0] slack]
  lappend lane_slacks $lane $setup $hold
}

set report [open $build_dir/place.rpt a]
puts $report ""
puts $report [format "%-24s %10d" "lane port buffers" [llength $lane_buffers]]
puts $report [format "%-24s %10d" "outside their fence" $outside_fence]
puts $report [format "%-24s %10.2f" "farthest port (um)" $port_reach]
puts $report [format "%-24s %10.2f" "farthest lane pin (um)" $partition_reach]
puts $report ""
puts $report "lane data at pin    setup SS (ps)   hold FF (ps)"
foreach {lane setup hold} $lane_slacks {
  puts $report [format "u_lane%d             %13.1f %14.1f" $lane $setup $hold]
}
puts $report ""
puts $report [format "%-24s %10.1f" "top cell area (um2)" $top_cell_area]
puts $report [format "%-24s %10.1f" "placement area (um2)" $placement_area]
puts $report [format "%-24s %10.1f" "top utilization (%)" [expr {100 * $top_cell_area / $placement_area}]]
close $report

write_db $build_dir/place.odb
write_verilog $build_dir/place.v
