# ============================================================================
# open.tcl            OpenROAD session with ASAP7 views
# ============================================================================

# A stage sourced into a session that is already open keeps its views.
if {[info exists ::brx_session_open]} {
  return
}
set ::brx_session_open 1

source flow/common/platform.tcl

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

set corners {SS FF}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
source $platform_dir/liberty_suppressions.tcl
foreach corner $corners {
  foreach file [corner_libs $corner] {
    read_liberty -corner $corner $file
  }
}

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}

# ----------------------------------------------------------------------------
# Macro and partition views
# ----------------------------------------------------------------------------

# MACRO_LEFS lists extra physical views and MACRO_LIBS_<corner> the timing
# views of each corner, for a level that holds SRAMs or partitions.
if {[info exists ::env(MACRO_LEFS)]} {
  foreach file $::env(MACRO_LEFS) {
    read_lef $file
  }
}
foreach corner $corners {
  if {![info exists ::env(MACRO_LIBS_$corner)]} {
    continue
  }
  foreach file $::env(MACRO_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}
