# ============================================================================
# check_floorplan.tcl Placed design against its floorplan settings
# ============================================================================

source flow/common/open.tcl
source $::env(SETTINGS)

read_db $::env(CHECKPOINT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set tech  [[ord::get_db] getTech]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# ============================================================================
# Utilization
# ============================================================================

# Macros and partitions are left out of the cell area. At a partition the
# area is its core. The top's placement area is the corner east of and
# above the notch and the band above the partitions in the notch's
# columns, less the SRAMs and their halos.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}

set partitions {}
if {[info exists partition_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] < 2} {
    fail "[llength $partitions] instances of $partition_master, so no top region to measure"
  }
}

set placement_area [expr {[$core dx] * double([$core dy])}]
if {[llength $partitions] >= 2} {
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    fail "no placement blockage at the die's lower-left corner for the notch"
    set placement_area 0.0
  } else {
    set band_low [$notch yMax]
    foreach inst $partitions {
      set box [$inst getBBox]
      if {[$box yMin] >= [$notch yMax] && [$box xMax] <= [$notch xMax]} {
        set band_low [expr {max($band_low, [$box yMax])}]
      }
    }
    set placement_area [expr {([$die xMax] - [$notch xMax]) * double([$die yMax] - [$notch yMax]) +
                              ([$notch xMax] - [$die xMin]) * double([$die yMax] - $band_low)}]
    set halo [expr {round($macro_halo_um * $dbu)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && $inst ni $partitions} {
        set box [$inst getBBox]
        set placement_area [expr {$placement_area - ([$box getDX] + 2 * $halo) * double([$box getDY] + 2 * $halo)}]
      }
    }
  }
}

set utilization [expr {$placement_area > 0 ? $cell_area / $placement_area : 0.0}]
if {![info exists utilization_margin]} {
  fail "the settings give no utilization_margin"
} elseif {abs($utilization - $target_utilization) > $utilization_margin} {
  fail [format "utilization %.1f%% is outside %.1f%% +/- %.1f" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
}

# ============================================================================
# Channels
# ============================================================================

# A channel is the gap between two partitions that face each other with no
# third one between them. Partitions that meet only at a corner form none.
set channels 0
foreach first $partitions {
  foreach second $partitions {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set one   [$first getBBox]
    set other [$second getBBox]
    set x_overlap [expr {min([$one xMax], [$other xMax]) - max([$one xMin], [$other xMin])}]
    set y_overlap [expr {min([$one yMax], [$other yMax]) - max([$one yMin], [$other yMin])}]
    if {$y_overlap > 0 && $x_overlap < 0} {
      set gap [list [expr {min([$one xMax], [$other xMax])}] [expr {max([$one yMin], [$other yMin])}] \
                    [expr {max([$one xMin], [$other xMin])}] [expr {min([$one yMax], [$other yMax])}]]
    } elseif {$x_overlap > 0 && $y_overlap < 0} {
      set gap [list [expr {max([$one xMin], [$other xMin])}] [expr {min([$one yMax], [$other yMax])}] \
                    [expr {min([$one xMax], [$other xMax])}] [expr {max([$one yMin], [$other yMin])}]]
    } else {
      continue
    }

    # Skip pairs with a third partition between them
    lassign $gap x0 y0 x1 y1
    set blocked 0
    foreach third $partitions {
      set box [$third getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }

    incr channels
    set width   [microns [expr {max(-$x_overlap, -$y_overlap)}]]
    set verdict [expr {$width <= $::env(CHANNEL_LIMIT_UM) ? "pass" : "FAIL"}]
    puts [format "check_floorplan: %-40s %9.3f limit %7.3f %s" \
      "channel.[$first getName].[$second getName]_um" $width $::env(CHANNEL_LIMIT_UM) $verdict]
    if {$verdict eq "FAIL"} {
      fail [format "channel between %s and %s is %.3f um wide" [$first getName] [$second getName] $width]
    }
  }
}
if {[llength $partitions] >= 2 && !$channels} {
  fail "no channel found between the partitions"
}

# ============================================================================
# Keep-outs
# ============================================================================

foreach {name measured} [list \
    west  [expr {[$core xMin] - [$die xMin]}] \
    south [expr {[$core yMin] - [$die yMin]}] \
    east  [expr {[$die xMax] - [$core xMax]}] \
    north [expr {[$die yMax] - [$core yMax]}]] {
  if {abs([microns $measured] - $core_margin_um) > 0.001} {
    fail [format "%s core margin is %.3f um, not %.3f" $name [microns $measured] $core_margin_um]
  }
}

# Partitions stand against the die edge at the top, so only cells are
# held to the core.
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] &&
      ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
    incr outside
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "[$inst getName] is not placed"
  }
}
if {$outside} {
  fail "$outside instances lie outside the core"
}

set halo 0
if {[info exists macro_halo_um]} {
  set halo [expr {round($macro_halo_um * $dbu)}]
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set crowded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr crowded
    }
  }
  if {$crowded} {
    fail "$crowded cells inside the halo of [$macro getName]"
  }
}

# ============================================================================
# Orientation
# ============================================================================

foreach inst [$block getInsts] {
  set orientation [$inst getOrient]
  if {[string match *90 $orientation] || [string match *R270 $orientation]} {
    fail "[$inst getName] is rotated ($orientation)"
  }
  if {[[$inst getMaster] isBlock] && [info exists allowed_orientations] && $orientation ni $allowed_orientations} {
    fail "macro [$inst getName] is $orientation, allowed $allowed_orientations"
  }
}

# ============================================================================
# Pins
# ============================================================================

proc pin_side {term} {
  global die
  set box [$term getBBox]
  if {[$box xMin] == [$die xMin]} { return WEST }
  if {[$box xMax] == [$die xMax]} { return EAST }
  if {[$box yMin] == [$die yMin]} { return SOUTH }
  if {[$box yMax] == [$die yMax]} { return NORTH }
  return INSIDE
}

proc pin_layer {term} {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

if {[info exists lane_pins]} {
  # Lane pins in port order, each bus from bit 0, climbing from the south.
  set lane_terms {}
  foreach port $lane_pins {
    set bits {}
    foreach term [$block getBTerms] {
      if {[regexp "^${port}(\\\[(\\d+)\\\])?$" [$term getName] -> - index]} {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] $term]
      }
    }
    if {![llength $bits]} {
      fail "no lane port $port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend lane_terms [lindex $bit 1]
    }
  }

  set previous -1
  foreach term $lane_terms {
    set side [pin_side $term]
    if {$side ne $lane_pin_side} {
      fail "lane pin [$term getName] is on $side, not $lane_pin_side"
    }
    if {[pin_layer $term] ne $lane_pin_layer} {
      fail "lane pin [$term getName] is on [pin_layer $term], not $lane_pin_layer"
    }
    set position [[$term getBBox] yMin]
    if {$position <= $previous} {
      fail "lane pin [$term getName] is out of order"
    }
    set previous $position
  }
  if {[llength $lane_terms] && [[[lindex $lane_terms end] getBBox] yMax] > [$die yMin] + [$die dy] / 2} {
    fail "lane pins reach past the middle of the $lane_pin_side edge"
  }

  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND} || $term in $lane_terms} {
      continue
    }
    set side [pin_side $term]
    if {$side ne $core_pin_side} {
      fail "core pin [$term getName] is on $side, not $core_pin_side"
    }
    if {[pin_layer $term] ne $core_pin_layer} {
      fail "core pin [$term getName] is on [pin_layer $term], not $core_pin_layer"
    }
  }
} else {
  puts "check_floorplan: pins skipped, the settings give no lane_pins"
}

# ============================================================================
# Routing and supply layers
# ============================================================================

# A level whose supply runs above its signal layers names its top supply
# layer. Otherwise supply stays within the routing layers too.
set top_level [layer_number $max_routing_layer]
set supply_layer $max_routing_layer
if {[info exists max_supply_layer]} {
  set supply_layer $max_supply_layer
}
set supply_level [layer_number $supply_layer]

foreach term [$block getBTerms] {
  set layer [pin_layer $term]
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    if {$layer ne "" && [layer_number $layer] > $supply_level} {
      fail "supply pin [$term getName] is on $layer, above $supply_layer"
    }
  } elseif {$layer ne "" && [layer_number $layer] > $top_level} {
    fail "pin [$term getName] is on $layer, above $max_routing_layer"
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set pin_layers {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[info exists power_pin_layer] && $power_pin_layer ni $pin_layers} {
    fail "$name has no pins on $power_pin_layer"
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > $supply_level} {
        fail "$name has straps on [$layer getName], above $supply_layer"
        break
      }
    }
  }
}

# ============================================================================
# Scan
# ============================================================================

if {[info exists lane_chain_count]} {
  # Repair puts buffers on scan_en and on long chain links, so nets are
  # followed through buffers in both directions.
  proc buffer_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return $net
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
  }

  proc buffer_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    return $loads
  }

  # Spare flip-flops (spare_*) are tied off and join no chain. They are
  # counted apart and checked with the other spares below.
  set scan_enable [$block findNet scan_en]
  set scan_flops 0
  set spare_flops_left_out 0
  set loose_enables 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      if {[string match SDF* $master]} {
        incr spare_flops_left_out
      }
      continue
    }
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      fail "[$inst getName] ($master) has no scan twin"
    }
    if {![string match SDF* $master]} {
      continue
    }
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [buffer_source $enable] ne $scan_enable} {
      incr loose_enables
    }
  }
  if {$loose_enables} {
    fail "$loose_enables scan flops have SE off scan_en"
  }

  # Chains are followed from scan_in through SI and QN, where stitched.
  proc clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      if {[llength [$net getBTerms]]} {
        return [$net getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [$net getName]
      }
      set cell [$driver getInst]
      switch -glob [[$cell getMaster] getName] {
        ICG*    { set net [[$cell findITerm CLK] getNet] }
        BUF*    -
        INV*    -
        CKINV*  { set net [[$cell findITerm A] getNet] }
        default { return [$net getName] }
      }
    }
    return [$net getName]
  }

  set chain_count [expr {$lane_chain_count + $core_chain_count}]
  set chained 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    set length 0
    set roots {}
    while {$net ne "NULL" && $length <= $scan_flops} {
      set flop ""
      foreach iterm [buffer_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set flop [$iterm getInst]
          break
        }
      }
      if {$flop eq ""} {
        break
      }
      if {[string match spare_* [$flop getName]]} {
        fail "spare flop [$flop getName] is on scan chain $chain"
        break
      }
      incr length
      set root [clock_net $flop]
      if {$root ni $roots} {
        lappend roots $root
      }
      set net [[$flop findITerm QN] getNet]
    }
    if {$length == 0} {
      fail "scan chain $chain holds no flops"
      continue
    }
    incr chained $length
    set limit [expr {$chain < $lane_chain_count ? $lane_chain_limit : $scan_chain_limit}]
    if {$length > $limit} {
      fail "scan chain $chain holds $length flops, more than $limit"
    }
    if {[llength $roots] > 1} {
      fail "scan chain $chain mixes clock trees: $roots"
    }
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$out eq "NULL" || [buffer_source $out] ne $net} {
      fail "scan chain $chain does not end on scan_out\[$chain\]"
    }
    puts [format "check_floorplan: chain %d  %4d flops  clock net %s" $chain $length [lindex $roots 0]]
  }
  if {$chained && $chained != $scan_flops} {
    fail "chains hold $chained of $scan_flops scan flops"
  }
} else {
  puts "check_floorplan: scan skipped, the settings give no chain counts"
}

# ============================================================================
# Spare cells
# ============================================================================

# Islands of spare_<island>_<kind><n> with one spare_<island>_tielo that
# drives net spare_<island>_lo, as flow/scripts/spares.tcl places them.
# A missing setting fails and takes a value that fails the checks below.
set spare_missing {}
foreach {name empty} {spare_reach_um 0.0 spare_families {} spare_minimum {} spare_combinational 0
                      spare_sequential {} tie_lo_cell {}} {
  if {![info exists $name]} {
    lappend spare_missing $name
    set $name $empty
  }
}
if {[llength $spare_missing]} {
  fail "the settings give no [join $spare_missing {, }]"
}

# Kinds and their masters
set spare_master [dict create tielo $tie_lo_cell]
set combinational_kinds {}
foreach {family patterns master} $spare_families {
  dict set spare_master $family $master
  lappend combinational_kinds $family
}
set sequential_kinds {}
foreach {kind master count} $spare_sequential {
  dict set spare_master $kind $master
  lappend sequential_kinds $kind
}
set kinds_longest_first [lsort -command {apply {{a b} {
  expr {[string length $b] - [string length $a]}}}} [dict keys $spare_master]]

# Islands by name
set island_cells [dict create]
set island_mix   [dict create]
set spare_kinds  [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set found ""
  foreach kind $kinds_longest_first {
    set pattern [expr {$kind eq "tielo" ? {^spare_(\d+)_tielo$} : "^spare_(\\d+)_$kind\\d+\$"}]
    if {[regexp $pattern $name -> island]} {
      set found $kind
      break
    }
  }
  if {$found eq ""} {
    fail "spare $name is of no known kind"
    continue
  }
  dict lappend island_cells $island $inst
  dict set spare_kinds $name $found
  if {![dict exists $island_mix $island $found]} {
    dict set island_mix $island $found 0
  }
  dict set island_mix $island $found [expr {[dict get $island_mix $island $found] + 1}]
  if {[[$inst getMaster] getName] ne [dict get $spare_master $found]} {
    fail "spare $name is a [[$inst getMaster] getName], not [dict get $spare_master $found]"
  }
}
set islands [lsort -integer [dict keys $island_cells]]
if {![llength $islands]} {
  fail "no spare islands (spare_*)"
}

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------

proc kind_count {mix kind} {
  return [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]
}

set reference_mix [dict create]
if {[llength $islands]} {
  set reference_mix [dict get $island_mix [lindex $islands 0]]
}
set odd_islands {}
foreach island $islands {
  foreach kind [dict keys $spare_master] {
    if {[kind_count [dict get $island_mix $island] $kind] != [kind_count $reference_mix $kind]} {
      lappend odd_islands $island
      break
    }
  }
  if {[kind_count [dict get $island_mix $island] tielo] != 1} {
    fail "island $island has [kind_count [dict get $island_mix $island] tielo] TIELO cells, not one"
  }
}
if {[llength $odd_islands]} {
  fail "islands [join $odd_islands {, }] differ in mix from island [lindex $islands 0]"
}

set mix_text {}
set combinational_count 0
foreach kind [concat $combinational_kinds $sequential_kinds tielo] {
  lappend mix_text "$kind [kind_count $reference_mix $kind]"
}
foreach kind $combinational_kinds {
  incr combinational_count [kind_count $reference_mix $kind]
  if {![dict exists $spare_minimum $kind]} {
    fail "the settings give no spare_minimum for $kind"
  } elseif {[llength $islands] && [kind_count $reference_mix $kind] < [dict get $spare_minimum $kind]} {
    fail "an island holds [kind_count $reference_mix $kind] $kind, fewer than [dict get $spare_minimum $kind]"
  }
}
if {[llength $islands] && $combinational_count != $spare_combinational} {
  fail "an island holds $combinational_count combinational spares, not $spare_combinational"
}
foreach {kind master count} $spare_sequential {
  if {[llength $islands] && [kind_count $reference_mix $kind] != $count} {
    fail "an island holds [kind_count $reference_mix $kind] $kind, not $count"
  }
}

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------

foreach island $islands {
  set net [$block findNet spare_${island}_lo]
  if {$net eq "NULL"} {
    fail "island $island has no net spare_${island}_lo"
    continue
  }
  if {![$net isDoNotTouch]} {
    fail "net spare_${island}_lo is not dont_touch"
  }
  if {[llength [$net getBTerms]]} {
    fail "net spare_${island}_lo reaches a port"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set owner [[$iterm getInst] getName]
    if {![string match spare_${island}_* $owner]} {
      fail "net spare_${island}_lo reaches $owner outside island $island"
    }
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      lappend drivers $owner
    }
  }
  if {$drivers ne [list spare_${island}_tielo]} {
    fail "net spare_${island}_lo is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}]"
  }
}

# Tie nets of islands that are gone
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] &&
      !([regexp {^spare_(\d+)_lo$} [$net getName] -> island] && $island in $islands)} {
    fail "net [$net getName] belongs to no spare island"
  }
}

# ----------------------------------------------------------------------------
# Pins, supplies, status and dont_touch
# ----------------------------------------------------------------------------

set spare_flops  0
set spare_gates  0
set chained_spares {}
set loose_inputs {}
set used_outputs {}
set unsupplied   {}
set loose_status {}
set touchable    {}
foreach island $islands {
  foreach inst [dict get $island_cells $island] {
    set name [$inst getName]
    set kind [dict get $spare_kinds $name]
    set tie_net [$block findNet spare_${island}_lo]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net   [$iterm getNet]
      set pin   $name/[$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        if {$net eq "NULL" || [$net getName] ne [$mterm getName]} {
          lappend unsupplied $pin
        }
        continue
      }
      switch [$mterm getIoType] {
        INPUT {
          if {$net eq "NULL" || $net ne $tie_net} {
            lappend loose_inputs $pin
          }
        }
        OUTPUT {
          if {$kind eq "tielo"} {
            if {$net ne $tie_net} {
              lappend used_outputs $pin
            }
          } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend used_outputs $pin
          }
        }
        default {
          fail "$pin is an [$mterm getIoType] pin"
        }
      }
    }
    foreach pin {VDD VSS} {
      if {[$inst findITerm $pin] eq "NULL"} {
        lappend unsupplied $name/$pin
      }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose_status "$name [$inst getPlacementStatus]"
    }
    if {($kind eq "tielo" || $kind in $combinational_kinds) && ![$inst isDoNotTouch]} {
      lappend touchable $name
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr spare_flops
      set scan_in  [$inst findITerm SI]
      set scan_out [$inst findITerm QN]
      if {$scan_in eq "NULL" || [$scan_in getNet] ne $tie_net || $scan_out eq "NULL" ||
          ([$scan_out getNet] ne "NULL" && [llength [[$scan_out getNet] getITerms]] > 1)} {
        lappend chained_spares $name
      }
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      incr spare_gates
    }
  }
}

foreach {label pins} [list \
    "spare inputs off their island's tie net" $loose_inputs \
    "spare outputs connected" $used_outputs \
    "spare supply pins off VDD/VSS" $unsupplied \
    "spares neither FIRM nor LOCKED" $loose_status \
    "tie cells or combinational spares without dont_touch" $touchable \
    "spare flops linked to a scan chain" $chained_spares] {
  if {[llength $pins]} {
    fail "[llength $pins] $label, first [join [lrange $pins 0 4] {, }]"
  }
}

set spare_count [dict size $spare_kinds]
puts [format "check_floorplan: spare islands %d, %d cells, mix %s" [llength $islands] $spare_count [join $mix_text {, }]]
puts [format "check_floorplan: spare flops %d, clock gates %d, inputs off the tie nets %d, flops linked to a chain %d" \
  $spare_flops $spare_gates [llength $loose_inputs] [llength $chained_spares]]

# ----------------------------------------------------------------------------
# Share of the level's cells
# ----------------------------------------------------------------------------

# Physical-only cells (taps, endcaps, fillers) are left out of the count
# and out of the reach.
proc physical_only {master} {
  return [expr {[string match ENDCAP* [$master getType]] ||
                [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
                [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![physical_only $master] && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
    incr logic_cells
  }
}
set spare_share_low  0.5
set spare_share_high 2.0
set spare_share [expr {$logic_cells ? 100.0 * $spare_count / $logic_cells : 0.0}]
set verdict [expr {$spare_share >= $spare_share_low && $spare_share <= $spare_share_high ? "pass" : "FAIL"}]
puts [format "check_floorplan: %-40s %9.3f limits %.1f-%.1f %s  (%d of %d cells)" spare.share_pct \
  $spare_share $spare_share_low $spare_share_high $verdict $spare_count $logic_cells]
if {$verdict eq "FAIL"} {
  fail [format "spares are %.3f%% of the placed cells, outside %.1f%% to %.1f%%" \
    $spare_share $spare_share_low $spare_share_high]
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Spare cell centres in buckets of 10 um
set bucket_size [expr {10 * $dbu}]
set buckets     [dict create]
foreach name [dict keys $spare_kinds] {
  set box [[$block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend buckets [list [expr {$x / $bucket_size}] [expr {$y / $bucket_size}]] $x $y
}
set bucket_rings [expr {max([$die dx], [$die dy]) / $bucket_size + 2}]

# Distance to the nearest spare centre in dbu. Rings of buckets are
# searched outwards; a bucket beyond ring r lies at least r buckets away.
proc nearest_spare {x y} {
  global buckets bucket_size bucket_rings
  set bx [expr {$x / $bucket_size}]
  set by [expr {$y / $bucket_size}]
  set best ""
  for {set ring 0} {$ring <= $bucket_rings} {incr ring} {
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {abs($i - $bx) != $ring && abs($j - $by) != $ring} {
          continue
        }
        if {![dict exists $buckets [list $i $j]]} {
          continue
        }
        foreach {sx sy} [dict get $buckets [list $i $j]] {
          set d [expr {($sx - $x) * double($sx - $x) + ($sy - $y) * double($sy - $y)}]
          if {$best eq "" || $d < $best} {
            set best $d
          }
        }
      }
    }
    if {$best ne "" && sqrt($best) <= $ring * double($bucket_size)} {
      break
    }
  }
  return [expr {$best eq "" ? "" : sqrt($best)}]
}

# Fence boxes with their region
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set reach_started [clock milliseconds]
set measured    0
set worst       ""
set worst_cell  ""
set fenced      {}
set fence_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master] || [string match spare_* [$inst getName]] ||
      [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set region ""
  foreach fence $fences {
    lassign $fence name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set region $name
      break
    }
  }
  if {$region ne ""} {
    lappend fenced [list [$inst getName] $region]
    dict incr fence_count $region
    continue
  }
  set distance [nearest_spare $x $y]
  if {$distance eq ""} {
    break
  }
  incr measured
  if {$worst eq "" || $distance > $worst} {
    set worst $distance
    set worst_cell [$inst getName]
  }
}
set reach_seconds [expr {([clock milliseconds] - $reach_started) / 1000.0}]

if {$worst eq ""} {
  fail [expr {$spare_count ? "no cell measured for the spare reach" : "no spare cell to measure the reach from"}]
} else {
  set worst_um [microns $worst]
  set verdict [expr {$worst_um <= $spare_reach_um ? "pass" : "FAIL"}]
  puts [format "check_floorplan: %-40s %9.3f limit %7.3f %s  at %s (%d cells in %.1f s)" spare.worst_reach_um \
    $worst_um $spare_reach_um $verdict $worst_cell $measured $reach_seconds]
  if {$verdict eq "FAIL"} {
    fail [format "spare reach %.3f um at %s is beyond %.3f um" $worst_um $worst_cell $spare_reach_um]
  }
}
set fence_text [join [lmap {region count} $fence_count {format "%s %d" $region $count}] {, }]
puts [format "check_floorplan: spare reach leaves out %d cells in fence regions%s" [llength $fenced] \
  [expr {[llength $fenced] ? " ($fence_text)" : ""}]]
foreach item $fenced {
  puts "out of spare reach: [lindex $item 0] in fence [lindex $item 1]"
}

# ============================================================================
# Verdict
# ============================================================================

puts [format "check_floorplan: utilization %.1f%% (cells %.1f um2 over %.1f um2)" \
  [expr {100 * $utilization}] [microns [microns $cell_area]] [microns [microns $placement_area]]]
if {[info exists scan_flops]} {
  puts [format "check_floorplan: %d scan flops, %d chained, %d spare flops left out" \
    $scan_flops $chained $spare_flops_left_out]
}
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures against $::env(SETTINGS)"
  exit 1
}
puts "check_floorplan: PASS against $::env(SETTINGS)"
