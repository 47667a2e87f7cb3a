# ============================================================================
# eco_clock.tcl       core_clk branch stages on the routed top's wires
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl
source flow/gloxinia_brx/backend_settings.tcl
source flow/gloxinia_brx/clock_arrival.tcl

# The clock tree stage balances the partition branches on placement wires.
# The branch to u_lane2 crosses u_lane3, which blocks M1 to M6, and in run
# 017 its pin arrival at SS rose from 240.2 ps after the tree to 310.7 ps
# on the global routes, against 243.4 to 280.7 ps at the other three. Its
# flat registers then came within a picosecond or two of the 100 ps skew
# limit over all core_clk sinks. This step reads the routed wires, and
# puts delay stages in front of the register tree's root buffer (key
# trunk) and the partition drivers, as the tree stage does, where that
# narrows the flat spread over all sinks by at least eco_clock_gain_ps. It
# never removes a stage.
#
# Inputs: route.odb and route.spef. Outputs: eco_clock.odb,
# eco_clock_cells.txt (new cells, rerouted by the route step of the ECO)
# and eco_clock.rpt. For a trial, ECO_CLOCK_DB names another database,
# read on its global routes, and ECO_CLOCK_OUT the folder for the outputs.
set build_dir $::env(BUILD_DIR)
set out_dir $build_dir
set trial [expr {[info exists ::env(ECO_CLOCK_DB)]}]
if {$trial} {
  read_db $::env(ECO_CLOCK_DB)
  set out_dir $::env(ECO_CLOCK_OUT)
} else {
  read_db $build_dir/route.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $set_rc_script
set_wire_rc -clock -layer M5
if {$trial} {
  estimate_parasitics -global_routing
} else {
  foreach corner $corners {
    read_spef -corner $corner $build_dir/route.spef
  }
}
sta::set_analysis_type_cmd on_chip_variation

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Limits of the search
set eco_clock_max_stages  5
set eco_clock_gain_ps     5.0
set eco_clock_insertion_ps 570.0

# ----------------------------------------------------------------------------
# Partition latency at its pin slew
# ----------------------------------------------------------------------------

# The clock tree stage measured the partition's own tree on its routed
# database at a set of pin slews.
set latency_table $build_dir/clock_partition_latency.txt
if {![file readable $latency_table]} {
  error "eco_clock: $latency_table is missing"
}
set latency [dict create]
set handle [open $latency_table]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+\d+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*$} $line \
          -> corner slew low mean high]} {
    error "eco_clock: unparsed line in $latency_table: $line"
  }
  dict lappend latency $corner [list $slew $low $mean $high]
}
close $handle

proc partition_tree_latency {corner slew} {
  global latency
  if {![dict exists $latency $corner] || [llength [dict get $latency $corner]] < 2} {
    error "eco_clock: fewer than two slews at $corner in the latency table"
  }
  set points [lsort -real -index 0 [dict get $latency $corner]]
  set upper 1
  while {$upper < [llength $points] - 1 && [lindex $points $upper 0] < $slew} {
    incr upper
  }
  set below [lindex $points [expr {$upper - 1}]]
  set above [lindex $points $upper]
  set share [expr {($slew - [lindex $below 0]) / ([lindex $above 0] - [lindex $below 0])}]
  set values {}
  foreach column {1 2 3} {
    lappend values [expr {[lindex $below $column] + $share * ([lindex $above $column] - [lindex $below $column])}]
  }
  return $values
}

proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  return [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
}

# ----------------------------------------------------------------------------
# Flat arrivals
# ----------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
  error "eco_clock: [llength $partitions] partitions found, 4 expected"
}

# Per corner: the top's registers and SRAMs as one range (they share the
# root buffer), and each partition's pin arrival, slew and flat range.
proc flat_ranges {} {
  global corners partitions partition_master partition_clock_pin
  sta::worst_slack_cmd max
  set result [dict create]
  foreach corner $corners {
    set low ""
    set high ""
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
      set master [[[$pin instance] cell] name]
      if {$master eq $partition_master || [string match ICG* $master]} {
        continue
      }
      set arrival [clock_arrival $pin core_clk $corner]
      if {$arrival eq ""} {
        continue
      }
      incr count
      if {$low eq "" || $arrival < $low} {
        set low $arrival
      }
      if {$high eq "" || $arrival > $high} {
        set high $arrival
      }
    }
    if {$count == 0} {
      error "eco_clock: core_clk reaches no top register at $corner"
    }
    dict set result $corner top [list $low $high $count]
    foreach partition $partitions {
      set pin [get_pins $partition/$partition_clock_pin]
      set arrival [clock_arrival $pin core_clk $corner]
      if {$arrival eq ""} {
        error "eco_clock: core_clk does not reach $partition/$partition_clock_pin at $corner"
      }
      set slew [pin_slew $pin $corner]
      lassign [partition_tree_latency $corner $slew] tree_low tree_mean tree_high
      dict set result $corner $partition [list [expr {$arrival + $tree_low}] [expr {$arrival + $tree_high}] \
        $arrival $slew]
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Stage delay
# ----------------------------------------------------------------------------

# The trunk's stages in front of the root buffer are the cell that a new
# stage repeats. Their mean delay at each corner stands for one stage.
set trunk_stages {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_pad_trunk_(\d+)$} [$inst getName] -> index]} {
    lappend trunk_stages [list $index $inst]
  }
}
set trunk_stages [lsort -integer -index 0 $trunk_stages]
if {[llength $trunk_stages] < 2} {
  error "eco_clock: [llength $trunk_stages] trunk stages, at least two are needed to measure one"
}
set first_stage [lindex $trunk_stages 0 1]
set last_stage  [lindex $trunk_stages end 1]
set stage_master [$first_stage getMaster]

proc stage_delay {corner} {
  global first_stage last_stage trunk_stages
  set input  [clock_arrival [get_pins [$first_stage getName]/Y] core_clk $corner]
  set output [clock_arrival [get_pins [$last_stage getName]/Y] core_clk $corner]
  if {$input eq "" || $output eq ""} {
    error "eco_clock: no core_clk arrival at the trunk stages at $corner"
  }
  return [expr {($output - $input) / ([llength $trunk_stages] - 1)}]
}

# ----------------------------------------------------------------------------
# Where a stage can go
# ----------------------------------------------------------------------------

# A new stage goes in front of the cell that feeds the root buffer or a
# partition driver, beside it. That cell's input wire is short where it is
# an earlier stage, so the routed wire to the driver keeps its extracted
# parasitics, and only the short net, whose load pin changes, loses them
# until the next extraction. A key whose feeding cell has a long input
# wire takes no stage.
set eco_clock_feed_reach_um 10.0
set drivers [dict create trunk [$block findInst clkbuf_root_core_clk]]
foreach partition $partitions {
  dict set drivers $partition [$block findInst clkbuf_${partition}_$partition_clock_pin]
}
set feeders [dict create]
dict for {key driver} $drivers {
  if {$driver eq "NULL"} {
    error "eco_clock: no driver for $key"
  }
  set feeder [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  set previous [[[$feeder findITerm A] getNet] getFirstOutput]
  if {$previous eq "NULL"} {
    continue
  }
  lassign [$feeder getLocation] x y
  lassign [[$previous getInst] getLocation] px py
  set reach [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
  if {$reach <= $eco_clock_feed_reach_um} {
    dict set feeders $key $feeder
  } else {
    puts [format "eco_clock: %s is fed over %.1f um, so %s takes no stage" [$feeder getName] $reach $key]
  }
}

# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

# Every count from 0 to eco_clock_max_stages is tried at the trunk and at
# each partition. The spread is the worse of the corners' flat spreads over
# all sinks, and the latest sink must stay under eco_clock_insertion_ps at
# each corner. Ties go to fewer stages.
#
# Where the routed wires already put the latest sink past that cap, stages
# may still delay the earlier branches, as long as the latest sink does not
# move. In run 025 the u_lane2 branch ended at 593.4 ps, so every stage was
# refused and the spread stayed at 163 ps.
proc spread_of {ranges delays counts} {
  global corners partitions
  set worst 0.0
  set latest 0.0
  foreach corner $corners {
    set delay [dict get $delays $corner]
    lassign [dict get $ranges $corner top] low high
    set shift [expr {[dict get $counts trunk] * $delay}]
    set lows  [list [expr {$low + $shift}]]
    set highs [list [expr {$high + $shift}]]
    foreach partition $partitions {
      lassign [dict get $ranges $corner $partition] low high
      set shift [expr {[dict get $counts $partition] * $delay}]
      lappend lows  [expr {$low + $shift}]
      lappend highs [expr {$high + $shift}]
    }
    set high [tcl::mathfunc::max {*}$highs]
    set worst  [expr {max($worst, $high - [tcl::mathfunc::min {*}$lows])}]
    set latest [expr {max($latest, $high)}]
  }
  return [list $worst $latest]
}

set ranges [flat_ranges]
set delays [dict create]
foreach corner $corners {
  dict set delays $corner [stage_delay $corner]
}

set keys [list trunk {*}$partitions]
set none [dict create]
foreach key $keys {
  dict set none $key 0
}
lassign [spread_of $ranges $delays $none] start_spread start_latest
set best [list $start_spread 0 $none]
set insertion_cap [expr {max($eco_clock_insertion_ps, $start_latest)}]
set total [expr {int(pow($eco_clock_max_stages + 1, [llength $keys]))}]
for {set code 0} {$code < $total} {incr code} {
  set counts [dict create]
  set rest $code
  set stages 0
  foreach key $keys {
    set count [expr {$rest % ($eco_clock_max_stages + 1)}]
    set rest  [expr {$rest / ($eco_clock_max_stages + 1)}]
    if {$count && ![dict exists $feeders $key]} {
      set stages -1
      break
    }
    dict set counts $key $count
    incr stages $count
  }
  if {$stages < 0} {
    continue
  }
  lassign [spread_of $ranges $delays $counts] spread latest
  if {$latest > $insertion_cap && $stages > 0} {
    continue
  }
  lassign $best best_spread best_stages
  if {$spread < $best_spread - 0.05 || (abs($spread - $best_spread) <= 0.05 && $stages < $best_stages)} {
    set best [list $spread $stages $counts]
  }
}
lassign $best best_spread best_stages best_counts
if {$start_spread - $best_spread < $eco_clock_gain_ps} {
  set best_counts $none
  set best_stages 0
  set best_spread $start_spread
}

# ----------------------------------------------------------------------------
# Report of the estimate
# ----------------------------------------------------------------------------

set handle [open $out_dir/eco_clock.rpt w]
puts $handle "core_clk flat spread over all sinks, [expr {$trial ? {global routes of } : {extracted wires of }}][expr {$trial ? $::env(ECO_CLOCK_DB) : {route.odb}}]"
puts $handle ""
puts $handle [format "%-10s %-4s %8s %8s %8s %8s" sinks corner "pin" "slew" "min" "max"]
foreach corner $corners {
  lassign [dict get $ranges $corner top] low high count
  puts $handle [format "%-10s %-4s %8s %8s %8.1f %8.1f" top $corner - - $low $high]
  foreach partition $partitions {
    lassign [dict get $ranges $corner $partition] low high arrival slew
    puts $handle [format "%-10s %-4s %8.1f %8.1f %8.1f %8.1f" $partition $corner $arrival $slew $low $high]
  }
}
puts $handle ""
puts $handle [format "stage delay (ps)  %s" [join [lmap corner $corners {format "%s %.1f" $corner [dict get $delays $corner]}] ", "]]
puts $handle [format "spread before     %.1f ps (worse corner), latest sink %.1f ps" $start_spread $start_latest]
lassign [spread_of $ranges $delays $best_counts] estimate_spread estimate_latest
puts $handle [format "spread estimated  %.1f ps with stages added: %s, latest sink %.1f ps" $estimate_spread \
  [join [lmap key $keys {format "%s %d" $key [dict get $best_counts $key]}] ", "] $estimate_latest]
close $handle
puts "eco_clock: spread [format %.1f $start_spread] ps, estimated [format %.1f $estimate_spread] ps with $best_stages stages added"

# ----------------------------------------------------------------------------
# New stages
# ----------------------------------------------------------------------------

set added {}
set index 0
foreach key $keys {
  for {set i 0} {$i < [dict get $best_counts $key]} {incr i} {
    incr index
    set feeder [dict get $feeders $key]
    set input  [[$feeder findITerm A] getNet]
    lassign [$feeder getLocation] x y
    set stage  [odb::dbInst_create $block $stage_master clkbuf_eco_${key}_$index]
    set output [odb::dbNet_create $block clknet_eco_${key}_$index]
    $output setSigType CLOCK
    [$stage findITerm A] connect $input
    [$stage findITerm Y] connect $output
    [$feeder findITerm A] disconnect
    [$feeder findITerm A] connect $output
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    lappend added $stage
  }
}

# Only the new stages move in legalization.
if {[llength $added]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {2000 500}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
}

set handle [open $out_dir/eco_clock_cells.txt w]
puts -nonewline $handle [join [lmap inst $added {$inst getName}] \n]
close $handle
write_db $out_dir/eco_clock.odb
