# ============================================================================
# floorplan.tcl       Top die, notch, partitions, SRAMs and pins
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/scan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ABC's buffers are left to repair, which sizes them against real wires.
remove_buffers

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Next value on a grid of this pitch and phase
proc on_grid {value pitch phase} {
  return [expr {$phase + ceil(($value - $phase) / $pitch - 1e-9) * $pitch}]
}

proc on_grid_below {value pitch phase} {
  return [expr {$phase + floor(($value - $phase) / $pitch + 1e-9) * $pitch}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# ============================================================================
# Sizes
# ============================================================================

# ----------------------------------------------------------------------------
# Partition and SRAM views
# ----------------------------------------------------------------------------

set lane [$db findMaster $partition_master]
set lane_width  [um [$lane getWidth]]
set lane_height [um [$lane getHeight]]

# Partition K is the instance whose lane_rclk pin hangs on port lane_rclkK.
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane} {
    continue
  }
  set net [[$inst findITerm lane_rclk] getNet]
  foreach term [$net getBTerms] {
    if {[regexp {^lane_rclk(\d)$} [$term getName] -> index]} {
      dict set partitions $index $inst
    }
  }
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
  error "floorplan: partitions found for lanes [dict keys $partitions], expected 0 to 3"
}

# Lane pins and core_clk pin in the partition's own coordinates
set lane_pin_low  [$lane getHeight]
set lane_pin_high 0
set clock_pin_x   ""
foreach mterm [$lane getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[regexp {^lane_(data|rclk|rst_n)} $name]} {
        set lane_pin_low  [expr {min($lane_pin_low, [$box yMin])}]
        set lane_pin_high [expr {max($lane_pin_high, [$box yMax])}]
      } elseif {$name eq "core_clk"} {
        set clock_pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}
if {$clock_pin_x eq "" || $lane_pin_high == 0} {
  error "floorplan: $partition_master has no core_clk or lane pins"
}
set lane_pin_low  [um $lane_pin_low]
set lane_pin_high [um $lane_pin_high]

set replay [$db findMaster $replay_master]
set replay_width  [um [$replay getWidth]]
set replay_height [um [$replay getHeight]]

set store [$db findMaster $tap_store_master]
set store_width  [um [$store getWidth]]
set store_height [um [$store getHeight]]

# ----------------------------------------------------------------------------
# North band from the bus width of u_lane0 and u_lane1
# ----------------------------------------------------------------------------

# Every signal net on a north-edge pin of the two partitions runs east
# through the band to the corner. Nets that both partitions share (the taps,
# configuration, target and reset) count once.
set bus_nets [dict create]
foreach index {0 1} {
  set inst [dict get $partitions $index]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set on_north 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMax] == [$lane getHeight]} {
          set on_north 1
        }
      }
    }
    if {$on_north} {
      dict set bus_nets [[$iterm getNet] getName] 1
    }
  }
}
set bus_wires [dict size $bus_nets]

set tracks_per_row 0.0
foreach layer $band_layers {
  set tracks_per_row [expr {$tracks_per_row + [dict get $band_tracks_per_row $layer]}]
}
set track_rows  [expr {int(ceil($bus_wires / ($band_track_use * $tracks_per_row)))}]

# ----------------------------------------------------------------------------
# Notch and die
# ----------------------------------------------------------------------------

# Rounded down, so that the channels stay within their width
set notch_width  [snap_down [expr {2 * $lane_width + $channel_um}] $site_width]
set notch_height [snap_down [expr {2 * $lane_height + $channel_um}] $row_height]

# Partition origins sit on the M4 and M5 grids (offset 0.012 um, pitch
# 0.048 um), so that the partition pins stay on the top's tracks.
set pitch        $m5_pitch_um
set lane_low     [on_grid [expr {$notch_height + $notch_gap_um}] $pitch 0]
set lane_top     [expr {$lane_low + $lane_height}]
set east_x       [on_grid [expr {$notch_width + $east_gap_um}] $pitch 0]
set die_width    [snap [expr {$east_x + $lane_width}] $site_width]

# ----------------------------------------------------------------------------
# Partition places
# ----------------------------------------------------------------------------

# Lanes are numbered as in the port names (u_lane0 to u_lane3). u_lane0 is
# mirrored so that its lane pins face u_lane1 across the channel.
# u_lane2 and u_lane3 face the notch's east edge with theirs. Mirrored
# about y, a pin at local x lands at origin + width - x, which puts the
# mirrored origin on its own phase of the grid.
set mirror_phase [expr {fmod(2 * $m5_offset_um - $lane_width, $pitch) + $pitch}]
set partition_places [dict create \
  0 [list [on_grid 0 $pitch $mirror_phase] $lane_low MY] \
  1 [list [on_grid_below [expr {$notch_width - $lane_width}] $pitch 0] $lane_low R0] \
  2 [list $east_x 0.0 R0] \
  3 [list $east_x [on_grid_below [expr {$notch_height - $lane_height}] $pitch 0] R0]]

# ----------------------------------------------------------------------------
# Fences for port buffers and clock drivers
# ----------------------------------------------------------------------------

# Every lane port gets one buffer between its top pin and its partition
# pin. The buffers of lanes 0 and 1 sit in the channel between u_lane0 and
# u_lane1, those of lanes 2 and 3 in the notch gap west of u_lane2 and
# u_lane3, each fence reaching fence_reach_um past the partition's lane
# pins. Rows exist in these fences only. Each box is
# {x0 y0 x1 y1} in um.
proc row_floor {value} {
  global row_height
  return [snap_down $value $row_height]
}
proc row_ceil {value} {
  global row_height
  return [snap $value $row_height]
}

lassign [dict get $partition_places 0] lane0_x
lassign [dict get $partition_places 1] lane1_x
set channel_west [snap [expr {$lane0_x + $lane_width + $partition_halo_um}] $site_width]
set channel_east [snap_down [expr {$lane1_x - $partition_halo_um}] $site_width]
set fences [dict create]
# The channel's fence starts a row above the notch, whose obstruction
# would cut the first rail (PSM-0069).
dict set fences lane_buffers_01 [list [list $channel_west [expr {$notch_height + $row_height}] $channel_east \
  [row_ceil [expr {$lane_low + $lane_pin_high + $fence_reach_um}]]]]

set gap_east [snap_down [expr {$east_x - $partition_halo_um}] $site_width]
set boxes {}
foreach index {2 3} {
  lassign [dict get $partition_places $index] x y
  lappend boxes [list $notch_width [row_floor [expr {max($core_margin_um, $y + $lane_pin_low - $fence_reach_um)}]] \
    $gap_east [row_ceil [expr {min($notch_height, $y + $lane_pin_high + $fence_reach_um)}]]]
}
dict set fences lane_buffers_23 $boxes

# One clock driver box over the halo north of each partition's core_clk
# pin. u_lane2's lies in the channel under u_lane3, the others in the band
# and the corner.
dict for {index place} $partition_places {
  lassign $place x y orientation
  set pin_x [expr {$orientation eq "MY" ? $x + $lane_width - $clock_pin_x : $x + $clock_pin_x}]
  set x0 [snap_down [expr {$pin_x - $clock_fence_um / 2}] $site_width]
  set y0 [row_ceil [expr {$y + $lane_height + $partition_halo_um}]]
  dict set fences core_clk_lane$index [list [list $x0 $y0 [expr {$x0 + $clock_fence_um}] \
    [expr {$y0 + $clock_fence_rows * $row_height}]]]
}

# The lane fences are only 20 sites wide beside the notch, so the gap must
# leave room for two buffers and two endcaps in a row.
set lane_buffer [$db findMaster ${lane_buffer_cell}_ASAP7_75t_$primary_vt]
set clock_driver [$db findMaster ${clock_driver_cell}_ASAP7_75t_$primary_vt]
set tap_master [$db findMaster $tap_cell]
set gap_sites [expr {int(round(($gap_east - $notch_width) / $site_width))}]
if {$gap_sites * [$site getWidth] < 2 * ([$lane_buffer getWidth] + [$tap_master getWidth])} {
  error "floorplan: the notch gap holds $gap_sites sites, too few for the lane buffers"
}

# Lane ports, each of which gets a buffer at placement
set lane_ports 0
foreach term [$block getBTerms] {
  if {[regexp {^lane_(data|rclk|rst_n)\d} [$term getName]]} {
    incr lane_ports
  }
}

# ----------------------------------------------------------------------------
# Band height for the target utilization
# ----------------------------------------------------------------------------

# The placement area is the corner and the band less the SRAMs with their
# halos. Each row added to the band widens it by the die's width, since the
# corner grows with it. The band takes the track height or the height that
# brings the top to its target, whichever is greater.
set cell_area 0.0
set cells 0
set replay_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $replay_master} {
    incr replay_count
  }
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
set halo_area [expr {$replay_count * ($replay_width + 2 * $macro_halo_um) * ($replay_height + 2 * $macro_halo_um) \
                     + ($store_width + 2 * $macro_halo_um) * ($store_height + 2 * $macro_halo_um)}]

# Fences outside the corner and the band get rows of their own, with two
# endcaps a row. Those taps, the lane buffers and the clock drivers are
# counted at their own size, and the MAC input stage grows with the rest.
proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc needs_rows {box} {
  global notch_width notch_height lane_top
  lassign $box x0 y0 x1 y1
  return [expr {$y1 <= $lane_top + 1e-6 && ($x1 <= $notch_width + 1e-6 || $y1 <= $notch_height + 1e-6)}]
}

set fence_rows 0
dict for {name boxes} $fences {
  foreach box $boxes {
    if {[needs_rows $box]} {
      lassign $box x0 y0 x1 y1
      incr fence_rows [expr {int(round(($y1 - $y0) / $row_height))}]
    }
  }
}
set fixed_cell_area [expr {$lane_ports * [area_of $lane_buffer] + [dict size $partitions] * [area_of $clock_driver] \
                           + 2 * $fence_rows * [area_of $tap_master] + $spare_area_um2}]
set needed_area [expr {(($cell_area + $mac_stage_area_um2) * $growth_allowance + $fixed_cell_area) / $target_utilization}]
set fixed_area  [expr {($die_width - $notch_width) * ($lane_top - $notch_height + $partition_halo_um + $core_margin_um) \
                       + $notch_width * ($partition_halo_um + $core_margin_um) - $halo_area}]
set fill_rows   [expr {int(ceil(($needed_area - $fixed_area) / $die_width / $row_height))}]

# The rows above round the band up, and the die height snaps up to a row,
# so the placement area came out above the needed area and the routed
# utilization under the target (run 018: 51.1% against 52%). The band
# therefore loses rows until the expected routed utilization, on the same
# placement area as the report below, reaches the target.
proc expected_utilization {rows} {
  global lane_top partition_halo_um row_height core_margin_um die_width notch_width notch_height
  global halo_area cell_area mac_stage_area_um2 growth_allowance fixed_cell_area
  set height [snap [expr {$lane_top + $partition_halo_um + $rows * $row_height + $core_margin_um}] $row_height]
  set area [expr {($die_width - $notch_width) * ($height - $notch_height) \
                  + $notch_width * ($height - $lane_top) - $halo_area}]
  return [expr {(($cell_area + $mac_stage_area_um2) * $growth_allowance + $fixed_cell_area) / $area}]
}
while {$fill_rows > 1 && [expected_utilization $fill_rows] < $target_utilization} {
  incr fill_rows -1
}
set band_rows   [expr {max($track_rows, $fill_rows)}]
set band_height [expr {$band_rows * $row_height}]
set die_height  [snap [expr {$lane_top + $partition_halo_um + $band_height + $core_margin_um}] $row_height]
if {$die_width * $die_height > $die_area_limit_um2} {
  error [format "floorplan: die %.3f x %.3f um is %.0f um2, over %.0f" \
    $die_width $die_height [expr {$die_width * $die_height}] $die_area_limit_um2]
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um \
                   [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]]
source $make_tracks

# ============================================================================
# Notch
# ============================================================================

# The die stays a rectangle in the database. The notch belongs to the PHY,
# so it is blocked for placement and on every metal layer, and the hand-off
# LEF draws the L.
set notch [list 0 0 [expr {int(round($notch_width * $dbu))}] [expr {int(round($notch_height * $dbu))}]]
set notch_blockage [odb::dbBlockage_create $block {*}$notch]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# ============================================================================
# Partitions
# ============================================================================

dict for {index place} $partition_places {
  lassign $place x y orientation
  set inst [dict get $partitions $index]
  $inst setOrient $orientation
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus FIRM
}

# The partition's abstract leaves its outermost 1.07 um on the east and
# 0.91 um on the south without obstruction, while its own M6 straps reach
# the obstruction's edge. The top's router used those strips and ran
# 26 wires into the straps in run 012. They are blocked here on every
# layer that the partition uses, unless a pin lies in them.
#
# A strip that runs along the preferred direction of a layer above the
# partition's own, up to the top routing layer, is blocked there too. With
# M7 open over the strip east of u_lane1, run 013 routed top nets north on
# M7 tracks over the strip and dropped via stacks through the blocked M2 to
# M6 to reach cells in the corner, which left 18 shorts with the blockage.
# Strips across that direction stay open, because the M7 straps of the
# grid cross the south strips (PDN-0179 when they were blocked).
set top_level [[[$db getTech] findLayer $max_routing_layer] getRoutingLevel]
set strip_count 0
foreach inst [dict values $partitions] {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] origin_x origin_y
  set orientation [$inst getOrient]
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set placed_strips {}
  set strip_level 0
  dict for {layer_name boxes} $obstructions {
    set layer [[$db getTech] findLayer $layer_name]
    if {[$layer getRoutingLevel] > $strip_level} {
      set strip_level [$layer getRoutingLevel]
      set placed_strips {}
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set strips {}
    if {$x0 > 0}       { lappend strips [list 0 0 $x0 $height] }
    if {$x1 < $width}  { lappend strips [list $x1 0 $width $height] }
    if {$y0 > 0}       { lappend strips [list $x0 0 $x1 $y0] }
    if {$y1 < $height} { lappend strips [list $x0 $y1 $x1 $height] }
    foreach strip $strips {
      lassign $strip sx0 sy0 sx1 sy1
      set has_pin 0
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer && [$box xMax] > $sx0 && [$box xMin] < $sx1
                && [$box yMax] > $sy0 && [$box yMin] < $sy1} {
              set has_pin 1
            }
          }
        }
      }
      if {$has_pin} {
        continue
      }
      switch $orientation {
        R0 { set placed [list [expr {$origin_x + $sx0}] [expr {$origin_y + $sy0}] [expr {$origin_x + $sx1}] [expr {$origin_y + $sy1}]] }
        MY { set placed [list [expr {$origin_x + $width - $sx1}] [expr {$origin_y + $sy0}] [expr {$origin_x + $width - $sx0}] [expr {$origin_y + $sy1}]] }
        default { error "floorplan: partition [$inst getName] in orientation $orientation" }
      }
      odb::dbObstruction_create $block $layer {*}$placed
      incr strip_count
      if {[$layer getRoutingLevel] == $strip_level} {
        lappend placed_strips $placed
      }
    }
  }
  foreach layer [[$db getTech] getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] ne "ROUTING" || $level <= $strip_level || $level > $top_level} {
      continue
    }
    foreach placed $placed_strips {
      lassign $placed x0 y0 x1 y1
      set along [expr {[$layer getDirection] eq "VERTICAL" ? $y1 - $y0 > $x1 - $x0 : $x1 - $x0 > $y1 - $y0}]
      if {$along} {
        odb::dbObstruction_create $block $layer {*}$placed
        incr strip_count
      }
    }
  }
}
puts "floorplan: $strip_count strips beside the partitions' obstructions blocked"

# ============================================================================
# Replay row and tap store
# ============================================================================

# An SRAM's pins are 24 nm squares on M4 at its west edge. Placed on the
# row grid they sat 6 nm off the M4 tracks, and detailed routing found no
# path to eight of them (DRT-0255, run 010). Each macro moves down and
# left by less than a pitch so that every M4 pin's centre lies on an M4
# track and on an M5 track, where a via can land.
proc on_track {inst} {
  global dbu m4_offset_um m4_pitch_um m5_offset_um m5_pitch_um
  set pin ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set pin $box
          break
        }
      }
      if {$pin ne ""} break
    }
    if {$pin ne ""} break
  }
  if {$pin eq ""} {
    error "floorplan: [$inst getName] has no M4 pin"
  }
  lassign [$inst getLocation] x y
  set pin_x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2}]
  set shift_x [expr {($pin_x - int(round($m5_offset_um * $dbu))) % int(round($m5_pitch_um * $dbu))}]
  set shift_y [expr {($pin_y - int(round($m4_offset_um * $dbu))) % int(round($m4_pitch_um * $dbu))}]
  $inst setLocation [expr {$x - $shift_x}] [expr {$y - $shift_y}]
  # Every M4 pin of the macro must now be on a track. The macros stand in
  # R0, so a pin's offset adds to the origin.
  if {[$inst getOrient] ne "R0"} {
    error "floorplan: [$inst getName] is not in R0"
  }
  set y [expr {$y - $shift_y}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set centre [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        if {($centre - int(round($m4_offset_um * $dbu))) % int(round($m4_pitch_um * $dbu))} {
          error "floorplan: [$inst getName]/[$mterm getName] is off the M4 tracks"
        }
      }
    }
  }
}

# The six replay SRAMs stand in one row whose top is level with the
# partitions' tops, so that the band's M4 and M6 tracks run on into the
# corner above them. Each one's access channel lies west of it.
set replays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $replay_master} {
    lappend replays [list [$inst getName] $inst]
  }
}
set replays [lmap item [lsort -dictionary -index 0 $replays] {lindex $item 1}]

set corner_west  $notch_width
set corner_east  [expr {$die_width - $east_strip_um}]
set replay_count [llength $replays]
set access_width [expr {($corner_east - $corner_west - $replay_count * $replay_width) / $replay_count}]
set replay_y     [snap_down [expr {$lane_top - $replay_height}] $row_height]

set index 0
foreach inst $replays {
  set x [expr {$corner_west + $access_width + $index * ($replay_width + $access_width)}]
  $inst setOrient R0
  $inst setLocation [expr {int(round([snap_down $x $site_width] * $dbu))}] [expr {int(round($replay_y * $dbu))}]
  on_track $inst
  incr index
}

# The tap store sits under the east end of the row, next to the parser,
# with its west-side pins towards the corner.
set store_inst ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_store_master} {
    set store_inst $inst
  }
}
set store_x [snap_down [expr {$corner_east - $store_width}] $site_width]
set store_y [snap_down [expr {$replay_y - 2 * $macro_halo_um - $store_height}] $row_height]
if {$store_y < $notch_height + $macro_halo_um} {
  error "floorplan: the tap store does not fit under the replay row"
}
$store_inst setOrient R0
$store_inst setLocation [expr {int(round($store_x * $dbu))}] [expr {int(round($store_y * $dbu))}]
on_track $store_inst

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ============================================================================
# Rows and taps
# ============================================================================

# The top's cells belong in the corner and the band. Rows are kept above
# the partitions' tops over the whole width, and east of the notch between
# the notch's top and theirs. The channels and gaps get rows only inside
# their fences.
set corner_west_dbu [expr {int(round($notch_width * $dbu))}]
set corner_low_dbu  [expr {int(round($notch_height * $dbu))}]
set band_low_dbu    [expr {int(round($lane_top * $dbu))}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_low_dbu} {
    continue
  }
  set row_site [$row getSite]
  set site_dbu [$row_site getWidth]
  set name     [$row getName]
  set orient   [$row getOrient]
  set x_end    [$box xMax]
  set y        [$box yMin]
  set row_orients($y) $orient
  odb::dbRow_destroy $row
  if {$y >= $corner_low_dbu} {
    set first [expr {int(ceil(double($corner_west_dbu) / $site_dbu)) * $site_dbu}]
    set count [expr {($x_end - $first) / $site_dbu}]
    odb::dbRow_create $block $name $row_site $first $y $orient HORIZONTAL $count $site_dbu
  }
}

# Rows are cut around the partitions and the SRAMs. Pieces shorter than a
# few taps (left in the halos where partitions meet) are dropped, since the
# grid cannot reach their rails.
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um \
  -row_min_width 5.0

# ============================================================================
# Fences
# ============================================================================

# Rows of the fences outside the corner and band are added after the cut,
# which would drop them as too short.
proc dbu_of {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}
set site_dbu [$site getWidth]
set row_dbu  [$site getHeight]
set fence_row_count 0
dict for {name boxes} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {dbu_of $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[[$inst getMaster] isBlock] && [$other xMin] < $x1 && [$other xMax] > $x0
          && [$other yMin] < $y1 && [$other yMax] > $y0} {
        error "floorplan: fence $name overlaps [$inst getName]"
      }
    }
    if {![needs_rows $box]} {
      continue
    }
    for {set y $y0} {$y < $y1} {incr y $row_dbu} {
      odb::dbRow_create $block ${name}_row_$fence_row_count $site $x0 $y $row_orients($y) HORIZONTAL \
        [expr {($x1 - $x0) / $site_dbu}] $site_dbu
      incr fence_row_count
    }
  }
}

set ::env(TAP_CELL_NAME)     $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo_um
set ::env(MACRO_ROWS_HALO_Y) $macro_halo_um
source $platform_dir/openRoad/tapcell.tcl

# ============================================================================
# Pins
# ============================================================================

source flow/gloxinia_brx/pins.tcl

# ============================================================================
# Report
# ============================================================================

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}

set corner_area [expr {($die_width - $notch_width) * ($die_height - $notch_height)}]
set band_area   [expr {$notch_width * ($die_height - $lane_top)}]
set placement_area [expr {$corner_area + $band_area - $halo_area}]

set report [open $build_dir/floorplan.rpt w]
puts $report [format "%-34s %10.3f x %.3f" "partition (um)" $lane_width $lane_height]
puts $report [format "%-34s %10d" "band bus wires" $bus_wires]
puts $report [format "%-34s %10d" "band rows for tracks" $track_rows]
puts $report [format "%-34s %10d" "band rows for utilization" $fill_rows]
puts $report [format "%-34s %10d (%.2f um)" "band rows" $band_rows $band_height]
puts $report [format "%-34s %10.3f x %.3f" "notch (um)" $notch_width $notch_height]
puts $report [format "%-34s %10.3f x %.3f" "die (um)" $die_width $die_height]
puts $report [format "%-34s %10.3f x %.3f" "corner (um)" [expr {$die_width - $notch_width}] [expr {$die_height - $notch_height}]]
puts $report [format "%-34s %10.3f x %.3f" "band (um)" $notch_width [expr {$die_height - $lane_top}]]
puts $report [format "%-34s %10.3f" "replay access channel (um)" $access_width]
puts $report [format "%-34s %10.1f" "corner area (um2)" $corner_area]
puts $report [format "%-34s %10.1f" "band area (um2)" $band_area]
puts $report [format "%-34s %10.1f" "macro area with halos (um2)" $halo_area]
puts $report [format "%-34s %10.1f" "top placement area (um2)" $placement_area]
puts $report [format "%-34s %10.1f" "row area (um2)" $row_area]
puts $report [format "%-34s %10d" "lane ports to buffer" $lane_ports]
puts $report [format "%-34s %10d" "fence rows outside corner and band" $fence_row_count]
dict for {name boxes} $fences {
  foreach box $boxes {
    puts $report [format "%-34s %10s %.3f %.3f %.3f %.3f" "fence $name (um)" "" {*}$box]
  }
}
puts $report [format "%-34s %10.1f" "die area (um2)" [expr {$die_width * $die_height}]]
puts $report [format "%-34s %10d" "standard cells" $cells]
puts $report [format "%-34s %10.1f" "standard cell area (um2)" $cell_area]
puts $report [format "%-34s %10.1f" "utilization at start (%)" [expr {100 * $cell_area / $placement_area}]]
puts $report [format "%-34s %10.1f" "added cell area (um2)" $fixed_cell_area]
puts $report [format "%-34s %10.1f" "utilization expected routed (%)" \
  [expr {100 * (($cell_area + $mac_stage_area_um2) * $growth_allowance + $fixed_cell_area) / $placement_area}]]
close $report

write_db $build_dir/floorplan.odb
