# ============================================================================
# eco_vt.tcl          Setup ECO by threshold swap on the routed top
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl
source flow/gloxinia_brx/backend_settings.tcl

# The reroute stage routes every net again after the last round's repairs,
# and in run 027 that left core_clk setup at -1.3 ps at SS on three ends
# (sts_lane_ok[2], through a BUFx2 driving 33 fF). Each repair that adds or
# moves a cell needs another reroute, so this stage mends setup on the
# routed wires only by swapping the cells of each failing path to the SLVT
# flavour of the same cell. The flavours of a cell share one footprint and
# one set of pin shapes, which the stage checks for every swap, so no wire
# changes and nothing is routed again. Clock network cells, sequential
# cells, macros and partitions are left alone. A database whose setup
# already meets the margin passes through unchanged.
#
# The stage runs as two sessions (ECO_VT_STEP swap, check): the swap in
# func, then a check of the swapped database in shift, which fails the
# stage if setup or hold there is missed.
set build_dir $::env(BUILD_DIR)
set step      [expr {[info exists ::env(ECO_VT_STEP)] ? $::env(ECO_VT_STEP) : "swap"}]
set input     eco_slew
set margin_ps 5.0
set max_passes 10

read_db $build_dir/[expr {$step eq "check" ? "eco_vt" : $input}].odb
set block [ord::get_db_block]
set db    [ord::get_db]
foreach corner $corners {
  read_spef -corner $corner $build_dir/$input.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/$input.spef
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Worst slack over every path group
proc worst {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
                  -endpoint_path_count 1 -slack_max 1e9] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco_vt: no $delay path at $corner"
  }
  return $worst
}

# Same footprint and the same pin shapes on every layer
proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set others {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $others]} {
      return 0
    }
  }
  return [expr {[llength [$old getMTerms]] == [llength [$new getMTerms]]}]
}

proc is_dont_use {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

if {$step eq "check"} {
  set setup [worst max SS]
  set hold  [worst min FF]
  set handle [open $build_dir/eco_vt.rpt a]
  puts $handle [format "%-34s %10.1f" "shift setup at SS after (ps)" $setup]
  puts $handle [format "%-34s %10.1f" "shift hold at FF after (ps)" $hold]
  close $handle
  puts [format "eco_vt: shift check, setup at SS %.1f ps, hold at FF %.1f ps" $setup $hold]
  if {$setup < 0 || $hold < 0} {
    error "eco_vt: the swapped database misses timing in shift"
  }
  exit
}
if {$step ne "swap"} {
  error "eco_vt: unknown step $step"
}

set setup_before [worst max SS]
set hold_before  [worst min FF]
set swapped {}
set pass 0
while {[worst max SS] < $margin_ps && $pass < $max_passes} {
  incr pass
  set changed 0
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $margin_ps] {
    foreach point [get_property $path points] {
      set pin  [get_property $point pin]
      if {[catch {get_full_name [get_cells -of_objects $pin]} name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $name in $swapped} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match clkbuf* $name]} {
        continue
      }
      set clock_net 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clock_net 1
        }
      }
      if {$clock_net} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t)_(L|R)$} [$master getName] -> base flavour]} {
        continue
      }
      set new [$db findMaster ${base}_SL]
      if {$new eq "NULL" || [is_dont_use [$new getName]]} {
        continue
      }
      if {![same_footprint $master $new]} {
        error "eco_vt: [$master getName] and [$new getName] differ in footprint or pins"
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */[$new getName]] 0]
      if {[[$inst getMaster] getName] ne [$new getName]} {
        error "eco_vt: $name was not swapped to [$new getName]"
      }
      lappend swapped $name
      incr changed
    }
  }
  puts [format "eco_vt: pass %d, %d cells swapped to SLVT, setup at SS %.1f ps" $pass $changed [worst max SS]]
  if {!$changed} {
    break
  }
}
set setup_after [worst max SS]
set hold_after  [worst min FF]

set handle [open $build_dir/eco_vt.rpt w]
puts $handle [format "%-34s %10.1f" "setup at SS before (ps)" $setup_before]
puts $handle [format "%-34s %10.1f" "setup at SS after (ps)" $setup_after]
puts $handle [format "%-34s %10.1f" "hold at FF before (ps)" $hold_before]
puts $handle [format "%-34s %10.1f" "hold at FF after (ps)" $hold_after]
puts $handle [format "%-34s %10d" "cells swapped to SLVT" [llength $swapped]]
foreach name $swapped {
  puts $handle "  $name [[[$block findInst $name] getMaster] getName]"
}
close $handle
puts [format "eco_vt: setup at SS %.1f -> %.1f ps, hold at FF %.1f -> %.1f ps, %d cells swapped" \
  $setup_before $setup_after $hold_before $hold_after [llength $swapped]]

if {$setup_after < 0} {
  error [format "eco_vt: setup at SS stays at %.1f ps" $setup_after]
}
if {$hold_after < 0} {
  error [format "eco_vt: hold at FF fell to %.1f ps" $hold_after]
}
write_db $build_dir/eco_vt.odb
