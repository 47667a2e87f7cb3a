# ============================================================================
# sta_open.tcl        Netlists, parasitics and constraints in sta
# ============================================================================

set script   $::env(STA_SCRIPT)
set corner   $::env(STA_CORNER)
set mode     $::env(STA_MODE)
set failures 0

# ----------------------------------------------------------------------------
# Verdict lines
# ----------------------------------------------------------------------------

proc fail {message} {
  global script failures
  puts "$script: FAIL $message"
  incr failures
}

# Sense max holds the value at or below the limit, min at or above it.
proc judge {figure value limit sense} {
  global script failures
  if {$sense eq "max"} {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  } else {
    set verdict [expr {$value >= $limit ? "pass" : "FAIL"}]
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s: %-40s %9.1f limit %7.1f %s" $script $figure $value $limit $verdict]
}

proc finish {} {
  global script failures
  if {$failures} {
    puts "$script: $failures failures"
    exit 1
  }
  puts "$script: pass"
  exit 0
}

proc need_file {file} {
  if {![file readable $file]} {
    fail "missing file $file"
    finish
  }
}

# ============================================================================
# Views and netlists
# ============================================================================

sta::set_thread_count $::env(THREADS)
source flow/common/platform.tcl

set partition_spef [expr {[llength $::env(STA_PARTITIONS)] ? $::env(STA_PARTITION_SPEF) : ""}]
foreach file [concat $::env(STA_NETLISTS) $::env(STA_SPEF) $partition_spef $::env(STA_SDC) \
                [corner_libs $corner] $::env(STA_MACRO_LIBS)] {
  need_file $file
}

foreach file [concat [corner_libs $corner] $::env(STA_MACRO_LIBS)] {
  read_liberty $file
}

foreach file $::env(STA_NETLISTS) {
  read_verilog $file
}
link_design $::env(STA_TOP)

# A partition whose netlist is missing is linked as a black box. Only
# physical cells may lack a timing view.
set black_boxes 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[get_lib_cells -quiet -of_objects $cell] eq "" &&
      ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    fail "[get_full_name $cell] ([get_property $cell ref_name]) has no timing view"
    incr black_boxes
  }
}
if {$black_boxes} {
  finish
}

# ============================================================================
# Parasitics
# ============================================================================

# Top SPEF, then each partition copy
proc read_parasitics {} {
  read_spef $::env(STA_SPEF)
  foreach inst $::env(STA_PARTITIONS) {
    read_spef -path $inst $::env(STA_PARTITION_SPEF)
  }
}

read_parasitics

# ============================================================================
# Clock tree
# ============================================================================

# Without a tree one net feeds hundreds of register clock pins. The tree
# builder's leaf clusters stay far below 64, and so does the largest group
# behind one clock gate (49 elastic buffer entries).
# Spare registers (spare_*) are left out, because their clock pins sit on
# a TIELO net that would otherwise count as a small clock net.
set tree_fanout_limit 64
set sinks_per_net [dict create]
set spare_clock_pins 0
foreach pin [all_registers -clock_pins] {
  if {[regexp {(^|/)spare_\d+_} [get_full_name $pin]]} {
    incr spare_clock_pins
    continue
  }
  dict incr sinks_per_net [get_full_name [get_nets -of_objects $pin]]
}
puts "$script: $spare_clock_pins spare register clock pins left out of the tree search"

set widest_net   ""
set widest_sinks 0
dict for {net sinks} $sinks_per_net {
  if {$sinks > $widest_sinks} {
    set widest_net   $net
    set widest_sinks $sinks
  }
}
set tree_built [expr {$widest_sinks > 0 && $widest_sinks <= $tree_fanout_limit}]

# The SDC propagates every clock once the tree is marked as built.
if {$tree_built} {
  set ::clock_tree_built 1
  puts "$script: $mode $corner clocks propagated, widest clock net $widest_net with $widest_sinks sinks"
} else {
  puts "$script: $mode $corner ideal clock, no tree ($widest_net drives $widest_sinks register clock pins)"
}

# ============================================================================
# Constraints
# ============================================================================

set ::env(BRX_MODE) $mode
foreach file $::env(STA_SDC) {
  read_sdc $file
}

# A load set by the SDC is timed only once the SPEF is read again. Read
# twice with no timing update between, a partition's SPEF counts its wire
# capacitance twice (seen on the scan_en fanout of the placed partitions),
# so the timing is updated first.
sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end
read_parasitics

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Drivers that load nothing, such as the tree builder's dummy loads, need
# no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]

set section ""
set missing {}
foreach line $annotation {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
      lappend missing "$name ($section)"
    }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$section ne "partial"} {
  fail "the annotation report has no section on partially annotated drivers"
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers without parasitics, first [join [lrange $missing 0 4] {, }]"
}

# ============================================================================
# Clock latency
# ============================================================================

# Late arrival of the active edge at a register clock pin. Falling-edge
# registers take the fall arrival less half the period. Before the tree
# these arrivals are those of the unbuffered clock net, not the ideal
# clock, so they are read only once the tree is built.
proc clock_latency {pin clock} {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[regexp {^(SDFL|DFFL)} [get_name $cell]]} {
    set period [get_property $clock period]
    return [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
  }
  return [get_property $pin arrival_max_rise]
}
