# ============================================================================
# abstract.tcl        Abstract LEF and one corner's timing model
# ============================================================================

source flow/common/open.tcl

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set corner    [lindex $corners 0]
if {[llength $corners] != 1} {
  error "abstract: load exactly one corner, not $corners"
}

# ----------------------------------------------------------------------------
# Checkpoint and parasitics
# ----------------------------------------------------------------------------

# Views come from the routed database with extracted wires once it exists.
# Before that the placed one gives early views from estimated wires.
if {[file exists $build_dir/final.odb]} {
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $set_rc_script
  # OpenRCX does not annotate the timer, so its SPEF is read back. The
  # views of run 007 carried no partition wires, and their clock latency
  # read 171 ps at SS against 200 ps with them.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/abstract_$corner.spef
  read_spef $build_dir/abstract_$corner.spef
} else {
  read_db $build_dir/place.odb
  read_sdc $::env(SDC)
  source $set_rc_script
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
source flow/scripts/liberty_limits.tcl
add_slew_limit $build_dir/${design}_$corner.lib 320

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
