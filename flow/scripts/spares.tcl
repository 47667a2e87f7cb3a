# ============================================================================
# spares.tcl          Spare cell islands for metal-only ECOs
# ============================================================================

# Islands of spare cells for metal-only ECOs, placed and fixed ahead of
# global placement. Each island's TIELO drives every spare input, clock and
# scan pins included, and outputs stay open.
#
# Supplies are connected before anything is marked. Only the tie, its net
# and the combinational spares are dont_touch: a dont_touch cell is skipped
# by global_connect, an unmarked tie is split by repair_tie_fanout, and a
# dont_touch flip-flop stops the tree builder.

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

proc spare_um {value} {
  global spare_dbu
  return [expr {$value / double($spare_dbu)}]
}
proc spare_dbu_of {value} {
  global spare_dbu
  return [expr {int(round($value * $spare_dbu))}]
}

foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] exists already"
  }
}

# ----------------------------------------------------------------------------
# Mix from the netlist
# ----------------------------------------------------------------------------

# Family, name patterns of the netlist's cells, spare master
set spare_family_counts [dict create]
foreach {family patterns master} $spare_families {
  dict set spare_family_counts $family 0
}
foreach inst [$spare_block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {family patterns master} $spare_families {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {$hit} {
      dict incr spare_family_counts $family
      break
    }
  }
}

set spare_mix {}
set spare_total_count 0
dict for {family count} $spare_family_counts {
  incr spare_total_count $count
}
if {$spare_total_count == 0} {
  error "spares: the netlist holds none of the spare families"
}
set spare_alloc [dict create]
set spare_used 0
foreach {family patterns master} $spare_families {
  set minimum [dict get $spare_minimum $family]
  dict set spare_alloc $family $minimum
  incr spare_used $minimum
}
set spare_extra [expr {$spare_combinational - $spare_used}]
if {$spare_extra < 0} {
  error "spares: the minimums ($spare_used) exceed $spare_combinational cells"
}
# Largest remainder, ties in the order of spare_families
set spare_remainders {}
set spare_given 0
set spare_order 0
foreach {family patterns master} $spare_families {
  set share [expr {$spare_extra * [dict get $spare_family_counts $family] / double($spare_total_count)}]
  set whole [expr {int(floor($share))}]
  dict incr spare_alloc $family $whole
  incr spare_given $whole
  lappend spare_remainders [list [expr {$share - $whole}] $spare_order $family]
  incr spare_order
}
set spare_remainders [lsort -integer -index 1 $spare_remainders]
set spare_remainders [lsort -real -decreasing -index 0 $spare_remainders]
foreach item [lrange $spare_remainders 0 [expr {$spare_extra - $spare_given - 1}]] {
  dict incr spare_alloc [lindex $item 2]
}

# The island's cells as {kind master}
set spare_cells {}
foreach {family patterns master} $spare_families {
  for {set n 0} {$n < [dict get $spare_alloc $family]} {incr n} {
    lappend spare_cells [list $family$n $master]
  }
}
foreach {kind master count} $spare_sequential {
  for {set n 0} {$n < $count} {incr n} {
    lappend spare_cells [list $kind$n $master]
  }
}
foreach item $spare_cells {
  if {[$spare_db findMaster [lindex $item 1]] eq "NULL"} {
    error "spares: no master [lindex $item 1]"
  }
}
if {[$spare_db findMaster $tie_lo_cell] eq "NULL"} {
  error "spares: no master $tie_lo_cell"
}

# ----------------------------------------------------------------------------
# Rows, obstacles and sample points
# ----------------------------------------------------------------------------

# Fence boxes in dbu
set spare_fences {}
foreach region [$spare_block getRegions] {
  foreach box [$region getBoundaries] {
    lappend spare_fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_in_fence {x y} {
  global spare_fences
  foreach box $spare_fences {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Rows that may hold spares: {name x0 x1 y0 y1 site_width orient}
set spare_rows {}
foreach row [$spare_block getRows] {
  if {$spare_skip_rows ne "" && [regexp $spare_skip_rows [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  lappend spare_rows [list [$row getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax] \
    [$row getSpacing] [$row getOrient]]
}
if {![llength $spare_rows]} {
  error "spares: no rows"
}

# Fixed cells (taps, endcaps, macros, partitions) and hard blockages, as
# intervals {x0 x1} on each row
set spare_obstacles [dict create]
set spare_fixed {}
foreach inst [$spare_block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend spare_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend spare_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spare_fixed [concat $spare_fixed $spare_fences]
foreach row $spare_rows {
  lassign $row name rx0 rx1 ry0 ry1
  set intervals {}
  foreach box $spare_fixed {
    lassign $box x0 y0 x1 y1
    if {$y0 < $ry1 && $y1 > $ry0 && $x0 < $rx1 && $x1 > $rx0} {
      lappend intervals [list $x0 $x1]
    }
  }
  dict set spare_obstacles $name $intervals
}

# Sample points of the rows, every spare_sample_um along a row, every row
# for the final figure and every fourth row for the cover
proc spare_samples {step row_step} {
  global spare_rows
  set points {}
  set index 0
  foreach row $spare_rows {
    lassign $row name rx0 rx1 ry0 ry1
    if {$index % $row_step == 0} {
      set y [expr {($ry0 + $ry1) / 2}]
      for {set x [expr {$rx0 + $step / 2}]} {$x < $rx1} {incr x $step} {
        if {![spare_in_fence $x $y]} {
          lappend points [list $x $y]
        }
      }
    }
    incr index
  }
  return $points
}

# ----------------------------------------------------------------------------
# Island centres
# ----------------------------------------------------------------------------

set spare_reach     [spare_dbu_of $spare_reach_um]
set spare_cover     [spare_dbu_of $spare_cover_um]
set spare_cover_pts [spare_samples [spare_dbu_of 2.0] 4]
set spare_centres   {}

# Buckets of cover points on a grid of the cover radius
# An island spans about 4 um of its rows, so the cover reaches 2 um
# further along x than across.
set spare_half_width [spare_dbu_of 2.0]
set spare_bucket_size [expr {$spare_cover + $spare_half_width}]
proc spare_bucket {x y} {
  global spare_bucket_size
  return [list [expr {$x / $spare_bucket_size}] [expr {$y / $spare_bucket_size}]]
}
set spare_buckets [dict create]
set spare_point_index 0
foreach point $spare_cover_pts {
  dict lappend spare_buckets [spare_bucket {*}$point] $spare_point_index
  incr spare_point_index
}
proc spare_near {x y radius} {
  global spare_buckets spare_cover_pts spare_half_width
  lassign [spare_bucket $x $y] bx by
  set found {}
  set r2 [expr {double($radius) * $radius}]
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![dict exists $spare_buckets [list $i $j]]} {
        continue
      }
      foreach index [dict get $spare_buckets [list $i $j]] {
        lassign [lindex $spare_cover_pts $index] px py
        set dx [expr {max(0, abs($px - $x) - $spare_half_width)}]
        if {$dx * double($dx) + ($py - $y) * double($py - $y) <= $r2} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

set spare_covered [dict create]
proc spare_add_centre {x y} {
  global spare_centres spare_covered spare_cover
  lappend spare_centres [list $x $y]
  foreach index [spare_near $x $y $spare_cover] {
    dict set spare_covered $index 1
  }
}

# Lattice seeds, each moved to the nearest cover point. Each box of
# spare_lattice {x0 y0 x1 y1} (um; the core when the list is empty) gets a
# grid of about spare_pitch_um.
set spare_boxes $spare_lattice
if {![llength $spare_boxes] && $spare_pitch_um > 0} {
  set core [$spare_block getCoreArea]
  set spare_boxes [list [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]]
}
foreach box $spare_boxes {
  lassign [lmap value $box {spare_dbu_of $value}] bx0 by0 bx1 by1
  set nx [expr {max(1, int(round(($bx1 - $bx0) / double([spare_dbu_of $spare_pitch_um]))))}]
  set ny [expr {max(1, int(round(($by1 - $by0) / double([spare_dbu_of $spare_pitch_um]))))}]
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set x [expr {int($bx0 + ($i + 0.5) * ($bx1 - $bx0) / double($nx))}]
      set y [expr {int($by0 + ($j + 0.5) * ($by1 - $by0) / double($ny))}]
      set best ""
      set best_d 0
      foreach point $spare_cover_pts {
        lassign $point px py
        set d [expr {($px - $x) * double($px - $x) + ($py - $y) * double($py - $y)}]
        if {$best eq "" || $d < $best_d} {
          set best $point
          set best_d $d
        }
      }
      spare_add_centre {*}$best
    }
  }
}

# Greedy cover: the point that covers most uncovered points, until none is
# left. Candidates are every other cover point.
# With a lattice the cover is left to the reach rounds below.
set spare_candidates {}
if {$spare_pitch_um > 0} {
  set spare_covered [dict create]
  for {set index 0} {$index < [llength $spare_cover_pts]} {incr index} {
    dict set spare_covered $index 1
  }
}
for {set index 0} {$index < [llength $spare_cover_pts] && [dict size $spare_covered] < [llength $spare_cover_pts]} {incr index 2} {
  lappend spare_candidates [list $index [spare_near {*}[lindex $spare_cover_pts $index] $spare_cover]]
}
while {[dict size $spare_covered] < [llength $spare_cover_pts]} {
  set best ""
  set best_gain 0
  foreach candidate $spare_candidates {
    lassign $candidate index near
    set gain 0
    foreach other $near {
      if {![dict exists $spare_covered $other]} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $index
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    # Points that no candidate covers take an island of their own.
    for {set index 0} {$index < [llength $spare_cover_pts]} {incr index} {
      if {![dict exists $spare_covered $index]} {
        set best $index
        break
      }
    }
  }
  spare_add_centre {*}[lindex $spare_cover_pts $best]
  if {[llength $spare_centres] > 200} {
    error "spares: more than 200 islands"
  }
}

# ----------------------------------------------------------------------------
# Island placement
# ----------------------------------------------------------------------------

# Free site for a cell of this width on a row, nearest to x, with one site
# kept free on either side
proc spare_free_site {row width x} {
  global spare_obstacles
  lassign $row name rx0 rx1 ry0 ry1 site
  set intervals [dict get $spare_obstacles $name]
  set k0 [expr {int(round(double($x - $rx0) / $site))}]
  for {set step 0} {$step < 400} {incr step} {
    foreach k [list [expr {$k0 + $step}] [expr {$k0 - $step}]] {
      set cx0 [expr {$rx0 + $k * $site}]
      set cx1 [expr {$cx0 + $width}]
      if {$cx0 < $rx0 + $site || $cx1 > $rx1 - $site} {
        continue
      }
      set free 1
      foreach interval $intervals {
        lassign $interval ox0 ox1
        if {$ox0 < $cx1 + $site && $ox1 > $cx0 - $site} {
          set free 0
          break
        }
      }
      if {$free} {
        return $cx0
      }
    }
  }
  return ""
}

set spare_tie_master [$spare_db findMaster $tie_lo_cell]
set spare_placed {}
set spare_island 0
proc spare_place_island {cx cy} {
  global spare_block spare_db spare_rows spare_obstacles spare_cells spare_placed
  global spare_island spare_tie_master
  # The three rows nearest the centre that reach it
  set near {}
  foreach row $spare_rows {
    lassign $row name rx0 rx1 ry0 ry1
    if {$cx > $rx0 && $cx < $rx1} {
      lappend near [list [expr {abs(($ry0 + $ry1) / 2 - $cy)}] $row]
    }
  }
  set near [lmap item [lrange [lsort -integer -index 0 $near] 0 2] {lindex $item 1}]
  if {![llength $near]} {
    error "spares: no row reaches the island at [spare_um $cx] [spare_um $cy]"
  }
  # Cells widest first, each to the row with least width so far
  set items [list [list tielo $spare_tie_master]]
  foreach item $spare_cells {
    lassign $item kind master_name
    lappend items [list $kind [$spare_db findMaster $master_name]]
  }
  set items [lsort -integer -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $items]
  set loads [lrepeat [llength $near] 0]
  set lists [lrepeat [llength $near] {}]
  foreach item $items {
    set target 0
    for {set r 1} {$r < [llength $near]} {incr r} {
      if {[lindex $loads $r] < [lindex $loads $target]} {
        set target $r
      }
    }
    lset loads $target [expr {[lindex $loads $target] + [[lindex $item 1] getWidth]}]
    set current [lindex $lists $target]
    lappend current $item
    lset lists $target $current
  }
  set island $spare_island
  incr spare_island
  set tie_net [odb::dbNet_create $spare_block spare_${island}_lo]
  set insts {}
  for {set r 0} {$r < [llength $near]} {incr r} {
    set row [lindex $near $r]
    lassign $row name rx0 rx1 ry0 ry1 site orient
    set gaps [expr {[llength [lindex $lists $r]] * $site}]
    set cursor [expr {$cx - ([lindex $loads $r] + $gaps) / 2}]
    foreach item [lindex $lists $r] {
      lassign $item kind master
      set x [spare_free_site $row [$master getWidth] $cursor]
      if {$x eq ""} {
        error "spares: no free site for spare_${island}_$kind on row $name"
      }
      set inst [odb::dbInst_create $spare_block $master spare_${island}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $ry0
      $inst setPlacementStatus FIRM
      set intervals [dict get $spare_obstacles $name]
      lappend intervals [list $x [expr {$x + [$master getWidth]}]]
      dict set spare_obstacles $name $intervals
      set cursor [expr {$x + [$master getWidth] + $site}]
      lappend insts $inst
      lappend spare_placed [list [expr {$x + [$master getWidth] / 2}] [expr {($ry0 + $ry1) / 2}] $island]
    }
  }
  # Ties: the TIELO output and every input of the island
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$inst getMaster] eq $spare_tie_master} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
  return $insts
}

foreach centre $spare_centres {
  spare_place_island {*}$centre
}

# Reach over every row point, every 1 um; islands are added at the worst
# point while it is beyond the reach.
proc spare_worst_reach {} {
  global spare_placed
  set points [spare_samples [spare_dbu_of 1.0] 1]
  set worst 0.0
  set worst_point ""
  foreach point $points {
    lassign $point px py
    set best ""
    foreach cell $spare_placed {
      lassign $cell x y
      set d [expr {($px - $x) * double($px - $x) + ($py - $y) * double($py - $y)}]
      if {$best eq "" || $d < $best} {
        set best $d
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_point $point
    }
  }
  return [list [expr {sqrt($worst)}] $worst_point]
}
for {set round 0} {1} {incr round} {
  lassign [spare_worst_reach] spare_worst spare_worst_point
  if {$spare_worst <= $spare_reach - [spare_dbu_of 0.5]} {
    break
  }
  if {$round >= 10} {
    error "spares: worst reach [spare_um $spare_worst] um after $round added islands"
  }
  lappend spare_centres $spare_worst_point
  spare_place_island {*}$spare_worst_point
}

# ----------------------------------------------------------------------------
# Supplies, then dont_touch
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set spare_count 0
set spare_area 0.0
set spare_sequential_masters {}
foreach {kind master count} $spare_sequential {
  lappend spare_sequential_masters $master
}
foreach inst [$spare_block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_count
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
      error "spares: [$inst getName]/$pin is not on $pin"
    }
  }
  if {[$master getName] ni $spare_sequential_masters} {
    $inst setDoNotTouch 1
  }
}
for {set island 0} {$island < $spare_island} {incr island} {
  [$spare_block findNet spare_${island}_lo] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set spare_report [open $build_dir/spares.rpt w]
puts $spare_report [format "%-34s %10d" "islands" $spare_island]
puts $spare_report [format "%-34s %10d" "spare cells" $spare_count]
puts $spare_report [format "%-34s %10.2f" "spare cell area (um2)" $spare_area]
puts $spare_report [format "%-34s %10.2f" "worst reach over rows (um)" [spare_um $spare_worst]]
puts $spare_report [format "%-34s %10.2f" "reach limit (um)" $spare_reach_um]
puts $spare_report ""
puts $spare_report "mix of an island (netlist cells of the family)"
foreach {family patterns master} $spare_families {
  puts $spare_report [format "  %-8s %-24s %3d  (%d)" $family $master [dict get $spare_alloc $family] \
    [dict get $spare_family_counts $family]]
}
foreach {kind master count} $spare_sequential {
  puts $spare_report [format "  %-8s %-24s %3d" $kind $master $count]
}
puts $spare_report [format "  %-8s %-24s %3d" tielo $tie_lo_cell 1]
puts $spare_report ""
puts $spare_report "island centres (um)"
set island 0
foreach centre $spare_centres {
  puts $spare_report [format "  spare_%-4d %9.3f %9.3f" $island [spare_um [lindex $centre 0]] [spare_um [lindex $centre 1]]]
  incr island
}
close $spare_report
puts [format "spares: %d islands, %d cells, %.2f um2, worst reach %.2f um" \
  $spare_island $spare_count $spare_area [spare_um $spare_worst]]
