# ============================================================================
# eco_extract.tcl     Parasitics of the routed top for its ECO
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl
source flow/gloxinia_brx/backend_settings.tcl

# Extraction drops the router's patches from the database, so it runs in a
# session of its own and the ECO reads the SPEF back.
set build_dir $::env(BUILD_DIR)
set database  [expr {[info exists ::env(ECO_EXTRACT)] ? $::env(ECO_EXTRACT) : "route"}]
read_db $build_dir/$database.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$database.spef
