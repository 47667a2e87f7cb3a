# ============================================================================
# clock_balance.tcl   Partition branches balanced on flat latency
# ============================================================================

# Sourced by cts.tcl after clock_branches.tcl, with propagated clocks.

source flow/gloxinia_brx/clock_arrival.tcl

# ----------------------------------------------------------------------------
# Partition latency at its pin slew
# ----------------------------------------------------------------------------

# The routed partition database stands beside its abstract. Its own tree
# latency is measured there at each slew, because the view gives one value
# for every slew at the pin.
if {[info exists ::env(LANE_DB)]} {
  set lane_db $::env(LANE_DB)
} else {
  set lane_db ""
  foreach file $::env(MACRO_LEFS) {
    if {[file tail $file] eq "$partition_master.lef"} {
      set lane_db [file join [file dirname $file] final.odb]
    }
  }
}
if {$lane_db eq "" || ![file readable $lane_db]} {
  error "cts: no routed partition database beside the $partition_master abstract ($lane_db)"
}

set latency_table $build_dir/clock_partition_latency.txt
exec env -u MACRO_LEFS -u MACRO_LIBS_SS -u MACRO_LIBS_TT -u MACRO_LIBS_FF \
  LANE_DB=$lane_db LATENCY_TABLE=$latency_table LATENCY_SLEWS_PS=$latency_slews_ps \
  openroad -no_init -exit flow/gloxinia_brx/clock_partition_latency.tcl \
  >& $build_dir/clock_partition_latency.log

set latency [dict create]
set handle [open $latency_table]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+\d+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*$} $line \
          -> corner slew low mean high]} {
    error "cts: unparsed line in $latency_table: $line"
  }
  dict lappend latency $corner [list $slew $low $mean $high]
}
close $handle
foreach corner $corners {
  if {![dict exists $latency $corner] || [llength [dict get $latency $corner]] < 2} {
    error "cts: $latency_table holds fewer than two slews at $corner"
  }
}

# Earliest, mean and latest partition register latency at a pin slew,
# linear between the measured slews and beyond the last two
proc partition_tree_latency {corner slew} {
  global latency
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

# ----------------------------------------------------------------------------
# Flat arrival estimate
# ----------------------------------------------------------------------------

proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  return [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
}

# Arrivals in ps at each corner: registers and srams list every sink, and
# partitions holds pin arrival, pin slew and the flat earliest, mean and
# latest arrival of each partition's registers.
proc flat_arrivals {} {
  global corners partition_master partition_clock_pin replay_master tap_store_master branch_driver
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set result [dict create]
  foreach corner $corners {
    set registers {}
    set srams {}
    foreach pin [sta::all_registers -clock_pins] {
      set master [[[$pin instance] cell] name]
      if {$master eq $partition_master || [string match ICG* $master]} {
        continue
      }
      set arrival [clock_arrival $pin core_clk $corner]
      if {$arrival eq ""} {
        continue
      }
      if {$master in [list $replay_master $tap_store_master]} {
        lappend srams $arrival
      } else {
        lappend registers $arrival
      }
    }
    dict set result $corner registers $registers
    dict set result $corner srams $srams
    foreach partition [dict keys $branch_driver] {
      set pin     [get_pins $partition/$partition_clock_pin]
      set arrival [clock_arrival $pin core_clk $corner]
      if {$arrival eq ""} {
        error "cts: core_clk does not reach $partition/$partition_clock_pin"
      }
      set slew [pin_slew $pin $corner]
      set flat {}
      foreach value [partition_tree_latency $corner $slew] {
        lappend flat [expr {$arrival + $value}]
      }
      dict set result $corner partitions $partition [list $arrival $slew {*}$flat]
    }
  }
  return $result
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Delay stages before each driver
# ----------------------------------------------------------------------------

# Delay stages go in front of a partition's driver when the partition is
# early, and in front of the register tree's root buffer (key trunk) when
# the partitions are late.
set pad_driver [dict merge [dict create trunk $root_buffer] $branch_driver]
set pads [dict create]
set pad_count 0
foreach key [dict keys $pad_driver] {
  dict set pads $key {}
}

# A stage stands beside the cell that feeds the driver, never at the
# driver. The partition drivers fill the core_clk_lane<K> fences, and in
# run 015 every stage put at u_lane2's driver pushed a cell 94 um out of
# its fence, the only rows in the channel.
proc add_pad {key} {
  global block branch_master pad_driver pads pad_count
  incr pad_count
  set driver [dict get $pad_driver $key]
  set input  [[$driver findITerm A] getNet]
  lassign [[[$input getFirstOutput] getInst] getLocation] x y
  set pad    [odb::dbInst_create $block $branch_master clkbuf_pad_${key}_$pad_count]
  set output [odb::dbNet_create $block clknet_pad_${key}_$pad_count]
  $output setSigType CLOCK
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $output
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $output
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  dict lappend pads $key $pad
}

proc remove_pad {key} {
  global pad_driver pads
  set driver [dict get $pad_driver $key]
  set pad    [lindex [dict get $pads $key] end]
  set input  [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  [$driver findITerm A] disconnect
  [$pad findITerm A] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  [$driver findITerm A] connect $input
  dict set pads $key [lrange [dict get $pads $key] 0 end-1]
}

# Delay of one stage in front of a driver at a corner. Stages stand
# together upstream, so the last one drives the wire to the driver and is
# left out once there are two. A single stage, or the driver before the
# first, gives a longer delay, and the next pass takes up the rest.
proc stage_delay {key corner} {
  global pad_driver pads
  set driver [dict get $pad_driver $key]
  set stages [dict get $pads $key]
  set count  [llength $stages]
  if {$count == 0} {
    set first $driver
    set last  $driver
    set pin   Y
  } elseif {$count == 1} {
    set first [lindex $stages 0]
    set last  $first
    set pin   Y
  } else {
    set first [lindex $stages 0]
    set last  [lindex $stages end]
    set pin   A
  }
  set output [clock_arrival [get_pins [$last getName]/$pin] core_clk $corner]
  set input  [clock_arrival [get_pins [$first getName]/A] core_clk $corner]
  return [expr {($output - $input) / max(1, $count - 1)}]
}

proc change_stages {key change} {
  for {} {$change > 0} {incr change -1} {
    add_pad $key
  }
  for {} {$change < 0} {incr change} {
    remove_pad $key
  }
}

# ----------------------------------------------------------------------------
# Driver reach
# ----------------------------------------------------------------------------

# The partition latency table holds for a driver beside the pin. A driver
# that legalization moved away leaves a long pin wire whose delay and slew
# the balance would chase, so the stage stops instead.
set clock_driver_reach_um 5.0

proc check_driver_reach {} {
  global branch_driver partition_clock_pin block dbu clock_driver_reach_um
  dict for {partition driver} $branch_driver {
    lassign [[[$block findInst $partition] findITerm $partition_clock_pin] getAvgXY] found pin_x pin_y
    lassign [[$driver findITerm Y] getAvgXY] found x y
    set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$reach > $clock_driver_reach_um} {
      error [format "cts: %s stands %.1f um from %s/%s after legalization" \
        [$driver getName] $reach $partition $partition_clock_pin]
    }
  }
}

# A cell that a driver displaces from u_lane2's fence must leave the
# channel, whose only rows are the fence's, so legalization here searches
# as far as the placement stage does.
proc legalize_branches {} {
  detailed_placement -max_displacement {2000 500}
  check_driver_reach
}

# ----------------------------------------------------------------------------
# Balance passes
# ----------------------------------------------------------------------------

# Every pass measures a legal database. Run 015 decided its first pass on
# cells that legalization then moved by up to 94 um.
legalize_branches

proc partition_errors {arrivals} {
  global branch_driver corners
  set errors [dict create]
  foreach partition [dict keys $branch_driver] {
    foreach corner $corners {
      set target [mean [dict get $arrivals $corner registers]]
      set flat_mean [lindex [dict get $arrivals $corner partitions $partition] 3]
      dict lappend errors $partition [expr {$target - $flat_mean}]
    }
  }
  return $errors
}

# The trunk is settled first and never revisited. It takes the stage count
# that brings the latest partition within half a stage of the top
# registers' mean at its worse corner, and may give stages back. Trunk
# stages move the registers only, so the partitions' errors hold still
# while it settles. Run 015 moved the trunk and the branches in turn, and
# each trunk step reopened every branch.
set trunk_step 0
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
  set errors [partition_errors [flat_arrivals]]
  set late ""
  dict for {partition values} $errors {
    foreach error $values corner $corners {
      set stages [expr {-$error / [stage_delay trunk $corner]}]
      if {$late eq "" || $stages > $late} {
        set late $stages
      }
    }
  }
  set existing [llength [dict get $pads trunk]]
  set change [expr {min(max(int(round($late)), -$existing), $clock_balance_max_pads - $existing)}]

  # A step back after a step forward only trades one half stage for the
  # other, so the trunk stops there.
  if {$change == 0 || $change * $trunk_step < 0} {
    puts [format "cts: balance pass %d, partitions up to %.1f trunk stages late, trunk kept at %d" \
      $pass $late $existing]
    break
  }
  puts [format "cts: balance pass %d, partitions up to %.1f trunk stages late, %+d on the trunk" \
    $pass $late $change]
  change_stages trunk $change
  set trunk_step $change
  legalize_branches
}

# Each partition then takes the stage count with the smallest error at its
# worse corner, since the wire share of a branch makes it scale
# differently from the register tree between SS and FF. Branch stages
# touch no other sink.
for {incr pass} {$pass <= 2 * $clock_balance_passes} {incr pass} {
  set errors [partition_errors [flat_arrivals]]
  set changed 0
  dict for {partition values} $errors {
    set existing [llength [dict get $pads $partition]]
    set delays [lmap corner $corners {stage_delay $partition $corner}]
    set best ""
    for {set change [expr {-$existing}]} {$change <= $clock_balance_max_pads - $existing} {incr change} {
      set worst 0.0
      foreach error $values delay $delays {
        set worst [expr {max($worst, abs($error - $change * $delay))}]
      }
      if {$best eq "" || $worst < [lindex $best 0] - 0.5} {
        set best [list $worst $change]
      }
    }
    set change [lindex $best 1]
    puts [format "cts: balance pass %d, %s early by %s ps, %+d stages" $pass $partition \
      [join [lmap error $values {format %.1f $error}] /] $change]
    if {$change} {
      change_stages $partition $change
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  legalize_branches
}
if {$changed} {
  error "cts: partition branches still changing after pass [expr {$pass - 1}]"
}

foreach key [dict keys $pads] {
  lappend branch_cells {*}[dict get $pads $key]
}
foreach inst $branch_cells {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Balance report
# ----------------------------------------------------------------------------

proc write_balance_report {file} {
  global corners pads lane_db
  set arrivals [flat_arrivals]
  set handle [open $file w]
  puts $handle "partition latency from $lane_db, estimated top parasitics"
  puts $handle ""
  puts $handle "trunk stages [llength [dict get $pads trunk]]"
  puts $handle ""
  puts $handle [format "%-10s %-4s %8s %8s %8s %8s %8s %8s %6s" \
    partition corner "pin" "slew" "min" "mean" "max" "offset" stages]
  foreach corner $corners {
    set target [mean [dict get $arrivals $corner registers]]
    dict for {partition values} [dict get $arrivals $corner partitions] {
      lassign $values arrival slew low middle high
      puts $handle [format "%-10s %-4s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d" $partition $corner \
        $arrival $slew $low $middle $high [expr {$middle - $target}] [llength [dict get $pads $partition]]]
    }
  }
  puts $handle ""
  puts $handle [format "%-26s %-4s %8s %8s %8s %8s" "flat core_clk sinks" corner min mean max spread]
  foreach corner $corners {
    set all {}
    foreach group {registers srams} {
      set values [dict get $arrivals $corner $group]
      lappend all {*}$values
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $handle [format "%-26s %-4s %8.1f %8.1f %8.1f %8.1f" "$group ([llength $values])" $corner \
        $low [mean $values] $high [expr {$high - $low}]]
    }
    set lows {}
    set highs {}
    set means {}
    dict for {partition values} [dict get $arrivals $corner partitions] {
      lappend lows  [lindex $values 2]
      lappend means [lindex $values 3]
      lappend highs [lindex $values 4]
    }
    lappend all {*}$lows {*}$highs
    set low  [tcl::mathfunc::min {*}$lows]
    set high [tcl::mathfunc::max {*}$highs]
    puts $handle [format "%-26s %-4s %8.1f %8.1f %8.1f %8.1f" "partitions ([llength $means])" $corner \
      $low [mean $means] $high [expr {$high - $low}]]
    set low  [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $handle [format "%-26s %-4s %8.1f %8s %8.1f %8.1f" "all sinks" $corner $low "" $high [expr {$high - $low}]]
  }
  close $handle
}
