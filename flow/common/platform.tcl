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
