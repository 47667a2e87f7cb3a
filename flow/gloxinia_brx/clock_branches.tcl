# ============================================================================
# clock_branches.tcl  core_clk branches from the root mux to the partitions
# ============================================================================

# Sourced by cts.tcl once the register tree is built, with the partition
# clock pins off the net in partition_pins.

# ----------------------------------------------------------------------------
# Row positions
# ----------------------------------------------------------------------------

# Lower-left corner of the free row site nearest to a point, for a cell
# of the given width. Rows exist only where cells may stand, so the point
# never lands on a partition, an SRAM or the notch.
proc nearest_row_site {x y width} {
  global block
  set best ""
  foreach row [$block getRows] {
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set left  [$box xMin]
    set right [expr {[$box xMax] - $width}]
    set cell_x [expr {min(max($x - $width / 2, $left), $right)}]
    set cell_x [expr {$left + (($cell_x - $left) / $site) * $site}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set distance [expr {abs($cell_x + $width / 2 - $x) + abs([$box yMin] + $height / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cell_x [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 end]
}

proc place_near {inst x y} {
  lassign [nearest_row_site $x $y [[$inst getMaster] getWidth]] cell_x cell_y orient
  $inst setOrient $orient
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus PLACED
}

# Moves a cell along its row to the nearest site that no fixed cell
# covers. The clock fences hold taps and endcaps of their own.
proc clear_of_fixed {inst} {
  global block
  set box   [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set spans {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend spans [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] != [$box yMin] || [$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    for {set x [$row_box xMin]} {$x + $width <= [$row_box xMax]} {incr x $site} {
      set free 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free && ($best eq "" || abs($x - [$box xMin]) < abs($best - [$box xMin]))} {
        set best $x
      }
    }
  }
  if {$best eq ""} {
    error "cts: no free site for [$inst getName] in its row"
  }
  $inst setLocation $best [$box yMin]
}

# Clock fence blockages
#
# The placement stage blocks every fence. The clock fences open here for
# the partition drivers.
set lifted 0
foreach region [$block getRegions] {
  if {![string match core_clk_lane* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {[$bbox xMin] >= [$box xMin] && [$bbox yMin] >= [$box yMin]
          && [$bbox xMax] <= [$box xMax] && [$bbox yMax] <= [$box yMax]} {
        odb::dbBlockage_destroy $blockage
        incr lifted
      }
    }
  }
}
puts "cts: $lifted clock fence blockages lifted"

# New buffer from a net, returning its output net
proc branch_buffer {master name input x y} {
  global block branch_cells
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_near $inst $x $y
  lappend branch_cells $inst
  return $output
}

# ----------------------------------------------------------------------------
# Branch root
# ----------------------------------------------------------------------------

# The branch root stands beside the root buffer on the mux output, so the
# root mux is common to every core_clk sink and the branches skip the
# register tree's root buffer.
set branch_master [$db findMaster $clock_branch_buffer]
set driver_master [$db findMaster $partition_clock_driver]
set branch_cells  {}
lassign [[$root_buffer findITerm Y] getAvgXY] found root_x root_y
set branch_net [branch_buffer [$db findMaster $clock_branch_root] clkbuf_branch_core_clk $root_net $root_x $root_y]

# ----------------------------------------------------------------------------
# One branch to each partition
# ----------------------------------------------------------------------------

# Each branch runs east or west along the root's row and then north or
# south to its driver, with a repeater every clock_branch_step_um. The
# driver stands in the row site nearest to the partition pin, so the pin
# sees a sharp edge wherever rows allow. u_lane2 has no row nearer than
# the one above u_lane3's pin, across u_lane3.
set step [expr {round($clock_branch_step_um * $dbu)}]
set branch_driver [dict create]
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $partition_pins] {
  set partition [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set driver [odb::dbInst_create $block $driver_master clkbuf_${partition}_$partition_clock_pin]
  place_near $driver $pin_x $pin_y

  # The driver is held where it stands, and legalization moves the cells
  # under it. The placement stage filled u_lane2's fence with long-wire
  # buffers in run 015 (13 cells in its 4 rows of 60 sites), and the
  # driver, placed like them, was the cell pushed 94 um out.
  clear_of_fixed $driver
  $driver setPlacementStatus FIRM
  set box [$driver getBBox]
  set displaced {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst ne $driver && [$inst getPlacementStatus] eq "PLACED"
        && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]
        && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend displaced [$inst getName]
    }
  }
  if {[llength $displaced]} {
    puts "cts: [$driver getName] displaces [join $displaced {, }]"
  }
  set driver_x [expr {[[$driver getBBox] xMin] + [$driver_master getWidth] / 2}]
  set driver_y [expr {[[$driver getBBox] yMin] + [$driver_master getHeight] / 2}]

  set run_x  [expr {$driver_x - $root_x}]
  set run_y  [expr {$driver_y - $root_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set repeaters [expr {max(0, int(ceil(double($length) / $step)) - 1)}]
  set net $branch_net
  for {set i 1} {$i <= $repeaters} {incr i} {
    set along [expr {$length * $i / ($repeaters + 1)}]
    if {$along <= abs($run_x)} {
      set x [expr {$root_x + ($run_x < 0 ? -$along : $along)}]
      set y $root_y
    } else {
      set x $driver_x
      set y [expr {$root_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))}]
    }
    set net [branch_buffer $branch_master clkbuf_branch_${partition}_$i $net $x $y]
  }

  set output [odb::dbNet_create $block clknet_${partition}_$partition_clock_pin]
  $output setSigType CLOCK
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $output
  $iterm connect $output
  lappend branch_cells $driver
  dict set branch_driver $partition $driver
  puts [format "cts: branch to %s/%s over %.1f um, repeaters %d, driver %.1f um from the pin" \
    $partition $partition_clock_pin [expr {$length / double($dbu)}] $repeaters \
    [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]]
}
