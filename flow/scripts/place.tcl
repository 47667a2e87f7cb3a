# ============================================================================
# place.tcl           Placement, scan stitching and timing repair
# ============================================================================

source flow/common/open.tcl
source $::env(SETTINGS)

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

# Placed and fixed before global placement, which works around them.
source flow/scripts/spares.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Padding of one site each side keeps pin access open. The density is
# raised above the target utilization to cover that padding.
set density [expr {$target_utilization + 0.12}]
global_placement -density $density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scripts/stitch.tcl

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

source $scan_enable_script

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2 $tie_lo_cell/L
repair_tie_fanout -separation 2 $tie_hi_cell/H

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/scripts/report.tcl

write_db $build_dir/place.odb
write_verilog $build_dir/place.v
