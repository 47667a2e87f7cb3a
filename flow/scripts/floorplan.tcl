# ============================================================================
# floorplan.tcl       Die, rows, tracks, pins and taps
# ============================================================================

source flow/common/open.tcl
source $::env(SETTINGS)

set build_dir $::env(BUILD_DIR)
read_db $build_dir/scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ABC's buffers are left to repair, which sizes them against real wires.
remove_buffers

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

set core_area   [expr {$cell_area * $growth_allowance / $target_utilization}]
set core_width  [expr {sqrt($core_area / $aspect_ratio)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin_um}]
set die_height  [expr {$core_height + 2 * $core_margin_um}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um \
                   [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]]
source $make_tracks

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source $pin_script

# ----------------------------------------------------------------------------
# Taps and endcaps
# ----------------------------------------------------------------------------

# The kit's script places a tap every 25 um, inside the 30 um rule.
set ::env(TAP_CELL_NAME)     $tap_cell
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform_dir/openRoad/tapcell.tcl

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $build_dir/floorplan.rpt w]
puts $report [format "%-28s %10.2f" "cell area (um2)" $cell_area]
puts $report [format "%-28s %10d" "cells" [llength [$block getInsts]]]
puts $report [format "%-28s %10.3f x %.3f" "die (um)" $die_width $die_height]
puts $report [format "%-28s %10.3f x %.3f" "core (um)" $core_width $core_height]
puts $report [format "%-28s %10.1f" "utilization at start (%)" [expr {100 * $cell_area / ($core_width * $core_height)}]]
close $report

write_db $build_dir/floorplan.odb
