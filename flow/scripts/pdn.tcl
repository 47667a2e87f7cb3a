# ============================================================================
# pdn.tcl             Power grid from rails to the pin straps
# ============================================================================

source flow/common/open.tcl
source $::env(SETTINGS)

set build_dir $::env(BUILD_DIR)
read_db $build_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer

foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width_um -followpins
}
foreach layer $strap_layers width $strap_width_um spacing $strap_spacing_um \
        pitch $strap_pitch_um offset $strap_offset_um {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

set stack [concat [lrange $rail_layers end end] $strap_layers]
add_pdn_connect -grid core -layers $rail_layers
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  add_pdn_connect -grid core -layers [list $lower $upper]
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
