# ============================================================================
# pdn.tcl             Top power mesh, straps and feed points
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M9 straps are the supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width_um -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set [string tolower $layer]_strap]
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}

# The deck wants V6 cuts 45 nm apart and the default array puts them 34 nm
# apart, and V8 arrays at the default pitch break the wire check. Both get
# a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions and SRAMs
# ============================================================================

# The partitions' M6 straps are their supply pins, crossed here by the M7
# straps of the mesh. The core grid keeps out of a halo one row narrower
# than the row cut. With the full halo the M5 straps stopped 12 nm short of
# the first rail above u_lane3, which then had no via (PDN-0179).
define_pdn_grid -name partitions -macro -cells $partition_master \
  -halo [lrepeat 4 [expr {$partition_halo_um - 0.27}]] -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins are M4 bars across the macro. Each replay SRAM draws
# about 15 mA a rail, and under the core grid alone that current ran
# sideways in M6 to the one M7 strap over the macro. The macro grid has
# M5, M6 and M7 straps of its own over the SRAM outlines only, so the band
# and the access channels keep the core grid's tracks.
#
# M5 starts 1.0 um inside the west edge, clear of the signal pins. With the
# feed points counted from the origin, the three layers took the replay
# row's static drop from 3.05% to 1.92% (estimate on run 013). M6 at a
# 1.62 um pitch gave 1.85% but takes almost half the M6 tracks across the
# row.
set sram_straps {
  M5 {width 0.216 spacing 0.324 pitch 1.08  offset 1.000}
  M6 {width 0.288 spacing 0.096 pitch 2.7   offset 0.500}
  M7 {width 0.544 spacing 0.536 pitch 2.16  offset 0.500}
}
define_pdn_grid -name sram -macro -cells [list $replay_master $tap_store_master] \
  -halo [lrepeat 4 $macro_halo_um] -voltage_domains CORE
dict for {layer strap} $sram_straps {
  add_pdn_stripe -grid sram -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Feed points
# ============================================================================

# One source a rail in every bump cell of 40 x 40 um, on the M9 strap
# nearest the cell's centre among those inside the cell. Cells centred off
# the die and cells on the notch have no point.

# The replay row draws most of the current and sets the cell grid. A cell
# edge lies on the row's centre line and a row of cell centres at its
# mid-height, so two columns of feed points stand over the row. Counted
# from the origin, the die width left the row's east end up to 31 um from
# the nearest point.
set m9 [[[ord::get_db] getTech] findLayer M9]
set die [$block getDieArea]
set row_x {}
set row_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $replay_master} {
    set box [$inst getBBox]
    lappend row_x [$box xMin] [$box xMax]
    lappend row_y [$box yMin] [$box yMax]
  }
}
set row_x [lsort -integer $row_x]
set row_y [lsort -integer $row_y]
set centre_x [expr {([lindex $row_x 0] + [lindex $row_x end]) / 2}]
set centre_y [expr {([lindex $row_y 0] + [lindex $row_y end]) / 2}]
set pitch [expr {round($bump_pitch_um * $dbu)}]
set first_x [expr {$centre_x - $pitch * (($centre_x + $pitch / 2) / $pitch)}]
set first_y [expr {$centre_y - $pitch / 2 - $pitch * ($centre_y / $pitch)}]

# The notch is the placement blockage at the die's origin
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "pdn: no notch blockage at the die's origin"
}

set sources [open $build_dir/power_sources.txt w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set points {}
  for {set cell_y $first_y} {$cell_y + $pitch / 2 < [$die yMax]} {incr cell_y $pitch} {
    set y [expr {$cell_y + $pitch / 2}]
    for {set cell_x $first_x} {$cell_x + $pitch / 2 < [$die xMax]} {incr cell_x $pitch} {
      set x [expr {$cell_x + $pitch / 2}]
      if {$x < [$notch xMax] && $y < [$notch yMax]} {
        continue
      }
      set best ""
      foreach strap $straps {
        lassign $strap strap_x low high
        if {$strap_x < $cell_x || $strap_x >= $cell_x + $pitch || $y < $low || $y > $high} {
          continue
        }
        set distance [expr {abs($strap_x - $x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $strap_x]
        }
      }
      if {$best ne ""} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {[lindex $best 1] / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

write_db $build_dir/pdn.odb
