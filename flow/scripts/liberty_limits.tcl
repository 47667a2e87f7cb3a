# ============================================================================
# liberty_limits.tcl  Slew limit in a written timing model
# ============================================================================

# write_timing_model gives a block's input pins no slew limit, so the
# parent level neither repairs nor checks the wire that feeds them. In run
# 018, 301 of the 908 partition inputs reached 320 ps to 1.9 ns at SS, and
# only flat timing showed it (-113.9 ps into u_lane0's FFE taps). Each pin
# ends in one of the kit's cells, whose libraries carry 320 ps at every
# corner, so the model gets the same default.
proc add_slew_limit {file limit_ps} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regsub {(\n[ \t]*time_unit[ \t]*:[^\n]*\n)} $text "\\1  default_max_transition : $limit_ps;\n" text]} {
    error "liberty_limits: no time_unit line in $file"
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}
