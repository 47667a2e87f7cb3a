# ============================================================================
# write_def.tcl       DEF of a checkpoint for the layout picture
# ============================================================================

read_db $::env(CHECKPOINT)
write_def $::env(DEF)
