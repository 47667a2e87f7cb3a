# ============================================================================
# settings.tcl        brx_lane physical settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core is sized from the scan netlist after ABC's buffers are removed.
# Run 014 grew from 3,027.8 um2 there to 3,613 um2 after global routing
# (19.3%, taps included), most of it hold buffers after the tree, so the
# allowance is taken from the routed design and not the placed one. 1.21
# is the most that the die area goal of 6,700 um2 allows. Placement then
# sits about five points under the target, hence the wider margin of the
# floorplan check.
set target_utilization  0.58
set utilization_margin  0.06
set growth_allowance    1.21
set aspect_ratio        1.0
if {[info exists ::env(ASPECT_RATIO)]} {
  set aspect_ratio $::env(ASPECT_RATIO)
}

# Four rows of 0.27 um between die and core give the endcaps and the pin
# escape on M4 and M5 room outside the rows.
set core_margin_um      1.08

set pin_script          flow/brx_lane/pins.tcl
set scan_enable_script  flow/brx_lane/scan_enable.tcl
set lane_pin_side       WEST
set core_pin_side       NORTH
set lane_pins           {lane_data lane_rclk lane_rst_n lane_id}
set lane_pin_layer      M4
set core_pin_layer      M5

# ----------------------------------------------------------------------------
# Placement orientation at the top
# ----------------------------------------------------------------------------

# u_lane0 is mirrored about the y axis, the others are placed as drawn.
# ASAP7 rows allow no 90 degree rotation.
set allowed_orientations {R0 MY}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_layers         {M1 M2}
set rail_width_um       0.018
set strap_layers        {M5 M6}
set strap_width_um      {0.12 0.288}
set strap_spacing_um    {0.072 0.096}
set strap_pitch_um      {5.4 5.4}
set strap_offset_um     {0.300 0.513}
set power_pin_layer     M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Without a fanout limit repair strings scan_en through a dozen slew
# buffers in series, which misses its 700 ps bound.
set max_fanout          24

# Setup is repaired to 25 ps of slack at placement, which leaves room for
# clock skew and hold buffers after the tree. It cost 5 um2 and 0.6 points
# of SLVT against repair to zero.
set setup_margin_ps     25

# Spare islands on a lattice over the core, 3 x 3 at 26.5 um (18.8 um
# from a centre to the farthest corner); no row is left out.
set spare_pitch_um      27.0
set spare_lattice       {}
set spare_skip_rows     ""

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer   M2
set max_routing_layer   M6
set clock_layers        M4-M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The lane domain has one chain for its 1,023 flops (16 x 49 elastic buffer
# entries, 3 x 48 pipeline, 95 others), so its limit is 1,024.
set lane_chain_limit    1024
set scan_chain_limit    1000
set lane_chain_count    1
set core_chain_count    2
