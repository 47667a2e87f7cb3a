# ============================================================================
# scan.tcl            Scan flop swap in the top session
# ============================================================================

source flow/gloxinia_brx/open_top.tcl

# The shared stage opens a session with standard cells only. Its body runs
# here instead, where the partition and SRAM views are loaded as well.
set handle [open flow/scripts/scan.tcl]
set stage  [read $handle]
close $handle
if {![regsub -line {^source flow/common/open\.tcl$} $stage {} stage]} {
  error "scan: flow/scripts/scan.tcl no longer opens its own session"
}
eval $stage
