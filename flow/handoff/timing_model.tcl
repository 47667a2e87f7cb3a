# ============================================================================
# timing_model.tcl    Hand-off Liberty of one level at one corner
# ============================================================================

source flow/common/open.tcl

set design  $::env(DESIGN)
set out_dir $::env(OUT_DIR)
if {[llength $corners] != 1} {
  error "timing_model: load exactly one corner, not $corners"
}
set corner [lindex $corners 0]

read_db   $::env(DATABASE)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
source flow/scripts/liberty_limits.tcl
add_slew_limit $out_dir/${design}_$corner.lib 320
puts "timing_model: ${design}_$corner.lib"
