# ============================================================================
# pins.tcl            gloxinia_brx pin placement
# ============================================================================

# Sourced by the floorplan stage once the partitions, SRAMs and rows exist.

# Bits of a port in index order, for a scalar just its name.
proc port_bits {block port} {
  set bits {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\\d+)\\\]$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $port"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc group_bits {block ports} {
  set bits {}
  foreach port $ports {
    lappend bits {*}[port_bits $block $port]
  }
  return $bits
}

# The notch edges lie inside the rectangular die. place_pin takes a pin
# there too, centred on the location given, so each one is centred half its
# depth off the edge to lie wholly on the top's side.
proc inner_pin {name layer x1 y1 x2 y2} {
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set half_m4 0.012
set half_m5 0.012

# ============================================================================
# Lane pins
# ============================================================================

# ----------------------------------------------------------------------------
# Lanes 0 and 1, mouth of their channel on the notch's north edge
# ----------------------------------------------------------------------------

# Lane 0 takes the west half of the mouth and lane 1 the east half, each in
# the order of its partition's pins from the south corner upwards.
set mouth_bits {}
foreach lane {0 1} {
  lappend mouth_bits {*}[group_bits $block [list lane_data$lane lane_rclk$lane lane_rst_n$lane]]
}
set mouth_pitch  [expr {$lane_pin_tracks * $m5_pitch_um}]
set mouth_centre [expr {$lane_width + $channel_um / 2}]
set x [on_track [expr {$mouth_centre - $mouth_pitch * ([llength $mouth_bits] - 1) / 2}] $m5_offset_um $m5_pitch_um]
if {$x < $lane_width + 0.5 || $x + $mouth_pitch * [llength $mouth_bits] > $lane_width + $channel_um - 0.5} {
  error "pins: [llength $mouth_bits] lane pins do not fit the channel mouth"
}
foreach pin $mouth_bits {
  inner_pin $pin M5 [expr {$x - $half_m5}] $notch_height \
    [expr {$x + $half_m5}] [expr {$notch_height + $pin_depth_um}]
  set x [expr {$x + $mouth_pitch}]
}

# ----------------------------------------------------------------------------
# Lanes 2 and 3, notch's east edge
# ----------------------------------------------------------------------------

# Each top pin faces the partition pin that it drives, so the wire is a
# straight M4 run across the gap.
foreach lane {2 3} {
  set inst [dict get $partitions $lane]
  foreach pin [group_bits $block [list lane_data$lane lane_rclk$lane lane_rst_n$lane]] {
    set net [[$block findBTerm $pin] getNet]
    set target ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        set target $iterm
      }
    }
    if {$target eq ""} {
      error "pins: $pin does not reach u_lane$lane"
    }
    lassign [$target getAvgXY] found x_dbu y_dbu
    set y [on_track [expr {$y_dbu / double($dbu)}] $m4_offset_um $m4_pitch_um]
    inner_pin $pin M4 $notch_width [expr {$y - $half_m4}] \
      [expr {$notch_width + $pin_depth_um}] [expr {$y + $half_m4}]
  }
}

# ============================================================================
# East edge of the corner
# ============================================================================

# MAC stream at the south end beside the parser and tap store, then status,
# then the decoder output towards the correlator and formatter.
set east_bits [group_bits $block {
  mac_data mac_valid mac_last mac_ready
  sts_aligned sts_align_seq sts_lane_ok sts_flags
  sym_valid sym_start sym_onu sym_data
}]
set east_low   [expr {$notch_height + 2.0}]
set east_high  [expr {$die_height - 2.0}]
set east_pitch [expr {floor(($east_high - $east_low) / [llength $east_bits] / $m4_pitch_um) * $m4_pitch_um}]
set east_pitch [expr {min($east_pitch, $edge_pin_tracks * $m4_pitch_um)}]
if {$east_pitch < 2 * $m4_pitch_um} {
  error "pins: [llength $east_bits] east pins do not fit the corner's edge"
}
set y [on_track [expr {($east_low + $east_high) / 2 - $east_pitch * ([llength $east_bits] - 1) / 2}] \
  $m4_offset_um $m4_pitch_um]
foreach pin $east_bits {
  place_pin -pin_name $pin -layer M4 -location [list $die_width $y] \
    -pin_size [list [expr {2 * $pin_depth_um}] 0.024] -force_to_die_boundary
  set y [expr {$y + $east_pitch}]
}

# ============================================================================
# North edge
# ============================================================================

# Clock, reset and test pins sit over the junction of band and corner, the
# middle of the top's logic, with core_clk in the centre of the group.
set north_bits [concat \
  [group_bits $block {scan_in scan_en test_mode}] \
  [group_bits $block {core_clk}] \
  [group_bits $block {scan_clk core_rst_n scan_out}]]
set north_pitch [expr {$edge_pin_tracks * $m5_pitch_um}]
set clock_index [lsearch $north_bits core_clk]
set x [on_track [expr {$notch_width - $clock_index * $north_pitch}] $m5_offset_um $m5_pitch_um]
foreach pin $north_bits {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] \
    -pin_size [list 0.024 [expr {2 * $pin_depth_um}]] -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# ============================================================================
# Every signal pin placed
# ============================================================================

foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$term getName] has no place"
  }
}
