# ============================================================================
# settings.tcl        gloxinia_brx physical settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Partition width and height come from the brx_lane abstract. The L of the
# hand-off outline is the die less the lower-left notch, which holds the PHY.
set partition_master    brx_lane

# The channel between u_lane0 and u_lane1 takes both partitions' lane pins
# (2 x 50 top ports) through its mouth on the notch's north edge. At every
# second M5 track (0.096 um) they need 9.6 um, and 1.2 um each side keeps
# them off the partitions' corners, which gives 12.0 um. The channel between
# u_lane2 and u_lane3 uses the same width so that the notch is square.
set channel_um          12.00

# u_lane2 and u_lane3 stand off the notch's east edge, and u_lane0 and
# u_lane1 off its north edge, by eight rows so that the lane wires can
# leave the top pins and jog to the partition pins on M4 and M5.
set notch_gap_um        2.16

# The gap west of u_lane2 and u_lane3 is wider. u_lane2's 331 core pins
# face the channel under u_lane3, and in run 014 the wires that reach them
# past u_lane3's lane pins and the port buffers there left 16 of the 21
# overflowing gcells of global routing at u_lane3's west edge. Twice the
# gap doubles the vertical tracks beside those pins.
set east_gap_um         4.32

# Rows start one endcap row inside the die on every outer edge.
set core_margin_um      1.08

# North band over u_lane0 and u_lane1. Its least height follows the
# horizontal track demand of their buses at 70% use (track_rows in
# floorplan.tcl).
set band_track_use      0.70
set band_layers         {M2 M4 M6}

# Free tracks per 0.27 um row: M2 has seven with one under the rail, M4 a
# pitch of 0.048 um and M6 a pitch of 0.064 um less the share of the M6
# power straps (two 0.288 um straps and their spacing in every 5.4 um).
set band_tracks_per_row {M2 6.0 M4 5.625 M6 3.6}

# The band grows beyond its track height when the top's cells need more
# room. Run 013 grew from 5,640.8 um2 of cells at the floorplan to 6,764.9
# um2 routed (taps, repair, tree and ECO hold buffers), a factor of 1.20,
# and run 018 from 5,518.0 to 6,584.3 um2, 1.19 less the fixed cells.
# The lane port buffers, clock drivers and fence endcaps count at their
# size. The die rectangle, notch included, is held to the area goal.
# Placement sits about five points under the routed target, hence the
# wider margin of the floorplan check.
set target_utilization  0.52
set utilization_margin  0.06
set growth_allowance    1.19
set mac_stage_area_um2  0.0
set die_area_limit_um2  77000.0

# The spare islands count at their size: 19 islands of 21 cells came to
# 51.25 um2 on the release 1.0 floorplan (spares.rpt).
set spare_area_um2      52.0

# Placement keep-out around the partitions, SRAMs and the notch
set partition_halo_um   1.08
set macro_halo_um       1.08

# Corner of the top region. Every replay SRAM has its own access channel on
# its west side, where its 210 pins are. The east strip keeps the MAC,
# decoder and status pins clear of macros.
set replay_master       fakeregfile_128x64
set tap_store_master    fakeram_256x64
set east_strip_um       6.48

# Port buffers and clock drivers beside the partitions. The lane fences
# reach past the partitions' lane pins by fence_reach_um. Each partition
# gets a fence of clock_fence_um by four rows beside its core_clk pin,
# named core_clk_lane<K>, for one driver of clock_driver_cell size.
set lane_buffer_cell    BUFx4
set clock_driver_cell   BUFx12
set fence_reach_um      1.08
set clock_fence_um      3.24
set clock_fence_rows    4

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_depth_um        0.240
set m4_offset_um        0.012
set m4_pitch_um         0.048
set m5_offset_um        0.012
set m5_pitch_um         0.048
set lane_pin_tracks     2
set edge_pin_tracks     4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M1 and M2 follow the rows, M5 and M6 are the top's own straps, M7 drops
# the mesh onto the partitions' M6 pins, and M8 and M9 carry the mesh.
# M8 and M9 carry no signals, so their straps are as wide as the kit allows
# (under 2.0 um) at the least spacing for that width (1.0 um), because most
# of the static drop at the SRAMs was in a sparser M8 and M9 mesh.
set rail_width_um       0.018
set m5_strap            {width 0.12  spacing 0.072 pitch 5.4   offset 0.300}
set m6_strap            {width 0.288 spacing 0.096 pitch 5.4   offset 0.513}
set m7_strap            {width 0.544 spacing 0.544 pitch 10.8  offset 2.000}
set m8_strap            {width 1.92  spacing 1.0   pitch 5.84  offset 1.000}
set m9_strap            {width 1.92  spacing 1.0   pitch 5.84  offset 1.000}
set max_supply_layer    M9

# Feed points on the M9 straps, one per rail in every 40 x 40 um cell
set bump_pitch_um       40.0

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set min_routing_layer   M2
set max_routing_layer   M7
set clock_layers        M4-M7

# scan_en reaches every scan flop of the top. Without a fanout limit repair
# strings it through a chain of BUFx16 that misses its 700 ps bound, and 24
# gives a tree of three levels.
set max_fanout          24

# Spare islands on a lattice over the band and one over the corner (both
# boxes are taken from the placed partitions in place.tcl). The fence rows
# hold port buffers and clock drivers only and take no spares.
set spare_pitch_um      27.0
set spare_skip_rows     {^(lane_buffers|core_clk_lane)\w*_row_\d+$}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every top flop runs on core_clk, so the top has no lane chain. Eight
# chains hold about 800 of its 6,448 flops each.
set lane_chain_limit    0
set lane_chain_count    0
set scan_chain_limit    1000
set core_chain_count    8
