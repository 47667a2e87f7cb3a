# ============================================================================
# platform.tcl        ASAP7 kit paths and library lists
# ============================================================================

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# The first flavour gives the flip-flops, clock gates and clock buffers.
set vt_tags {L R SL}
if {[info exists ::env(VT_TAGS)]} {
  set vt_tags $::env(VT_TAGS)
}
set primary_vt [lindex $vt_tags 0]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set site_name     asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_$primary_vt
set tie_lo_cell   TIELOx1_ASAP7_75t_$primary_vt
set tie_hi_cell   TIEHIx1_ASAP7_75t_$primary_vt
set make_tracks   $platform_dir/openRoad/make_tracks.tcl
set set_rc_script $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Corner names follow the Liberty files: SS (0.63 V, 100 C), TT, FF.
proc corner_libs {corner} {
  global lib_dir vt_tags
  set files {}
  foreach vt $vt_tags {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Cells kept out of mapping and repair
# ----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin. The xp/x1p cells crowd pin access,
# SDF and ICG cells are placed only by the scan stage and the wrappers.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each island holds spare_combinational cells of these families, at least
# spare_minimum of each, the rest by the family's share of the level's
# netlist; then the sequential spares and one TIELO (flow/scripts/spares.tcl).
# The inverter and buffer drive 30 um of M2 to M4 with a few loads. The
# combinational spares take the netlist's usual flavour R, the flip-flops
# and the clock gate the first flavour, as in the netlist.
set spare_families {
  inv   {INV*}                INVx3_ASAP7_75t_R
  buf   {BUF*}                BUFx4_ASAP7_75t_R
  nand2 {NAND2x*}             NAND2x1_ASAP7_75t_R
  nor2  {NOR2x*}              NOR2x1_ASAP7_75t_R
  aoi21 {AOI21x*}             AOI21x1_ASAP7_75t_R
  oai21 {OAI21x*}             OAI21x1_ASAP7_75t_R
  xor2  {XOR2x* XNOR2x*}      XOR2x2_ASAP7_75t_R
}
set spare_minimum {inv 2 buf 2 nand2 2 nor2 2 aoi21 1 oai21 1 xor2 1}
set spare_combinational 17
set spare_sequential [list sdf SDFHx1_ASAP7_75t_$primary_vt 2 icg ICGx1_ASAP7_75t_$primary_vt 1]
# Every placement row lies within spare_reach_um of a spare cell; the cover
# places islands for spare_cover_um around their centres.
set spare_reach_um  20.0
set spare_cover_um  19.0
