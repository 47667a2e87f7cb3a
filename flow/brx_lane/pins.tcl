# ============================================================================
# pins.tcl            brx_lane pin placement
# ============================================================================

# Sourced by the floorplan stage after the rows and tracks exist.

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Bits of a port in index order, for a scalar just its name.
proc port_bits {block port} {
  set bits {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[regexp "^${port}\\\[(\\d+)\\\]$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $port"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# ----------------------------------------------------------------------------
# Lane pins, west edge from the south corner upwards
# ----------------------------------------------------------------------------

# M4 tracks start at 0.012 um with a 0.048 um pitch. Four tracks between
# pins leave room for the escape wires, and the first pin sits one row
# above the core's lower edge.
set m4_offset   0.012
set m4_pitch    0.048
set lane_pitch  [expr {4 * $m4_pitch}]
set lane_start  [expr {$core_margin_um + 0.27}]

set lane_order {}
foreach port $lane_pins {
  lappend lane_order {*}[port_bits $block $port]
}

set track [expr {int(ceil(($lane_start - $m4_offset) / $m4_pitch))}]
foreach pin $lane_order {
  set y [expr {$m4_offset + $track * $m4_pitch}]
  place_pin -pin_name $pin -layer $lane_pin_layer -location [list 0 $y] \
    -pin_size {0.096 0.024} -force_to_die_boundary
  incr track [expr {int($lane_pitch / $m4_pitch)}]
}

# ----------------------------------------------------------------------------
# Core pins, north edge grouped by interface
# ----------------------------------------------------------------------------

# From west to east: test and scan, read control and status, read data,
# clock and reset, configuration, issue window and taps, FFE results. The
# read side faces the elastic buffer and the FFE groups face its pipeline.
set core_groups {
  {test_mode scan_en scan_in scan_out}
  {seek target hold_release rd_strobe lane_ok mk_valid mk_seq hold}
  {rd_data rd_marker}
  {core_clk core_rst_n}
  {cfg_amp cfg_rel_shift}
  {iss_valid iss_erase iss_window iss_taps}
  {ffe_valid ffe_sym ffe_grad}
}

# Three M5 tracks between pins, and 21 tracks (about 1 um) between groups.
set m5_offset  0.012
set m5_pitch   0.048
set pin_step   3
set group_step 21

set group_bits {}
set total_tracks [expr {-$group_step}]
foreach group $core_groups {
  set bits {}
  foreach port $group {
    lappend bits {*}[port_bits $block $port]
  }
  lappend group_bits $bits
  incr total_tracks [expr {$group_step + $pin_step * ([llength $bits] - 1)}]
}

set usable [expr {$die_width - 2 * $core_margin_um}]
if {$total_tracks * $m5_pitch > $usable} {
  error "pins: north edge needs [expr {$total_tracks * $m5_pitch}] um, has $usable um"
}
set track [expr {int(round(($die_width / 2 - $total_tracks * $m5_pitch / 2 - $m5_offset) / $m5_pitch))}]
foreach bits $group_bits {
  foreach pin $bits {
    set x [expr {$m5_offset + $track * $m5_pitch}]
    place_pin -pin_name $pin -layer $core_pin_layer -location [list $x $die_height] \
      -pin_size {0.024 0.096} -force_to_die_boundary
    incr track $pin_step
  }
  incr track [expr {$group_step - $pin_step}]
}

# ----------------------------------------------------------------------------
# Every signal pin placed
# ----------------------------------------------------------------------------

foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$term getName] has no place"
  }
}
