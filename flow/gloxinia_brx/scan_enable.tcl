# ============================================================================
# scan_enable.tcl     scan_en buffer tree by placed location
# ============================================================================

# Sourced by the top placement stage after global placement. Fanout repair
# alone builds scan_en as a chain up to twelve buffers deep, which misses
# its 700 ps bound by 90 to 200 ps. Here every run of 20 loads along a
# serpentine in a tile of 10.8 um gets a leaf buffer, the leaves in each tile of 43.2 um get a
# branch buffer, and repair only buffers the long wires from the port to
# the branches. Leaf and branch nets are kept from repair, which otherwise
# rebuilds them as chains.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# Serpentine order over bands of the given height, as for the scan chains
proc band_order {items height dbu} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set band [expr {int($y / ($height * $dbu))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# One buffer for each run of group_size items, placed at the run's centre.
# Each item is {x y iterm}, and the result lists the new buffers the same way.
proc buffer_groups {items group_size master prefix source_net} {
  global block
  set buffers {}
  for {set first 0} {$first < [llength $items]} {incr first $group_size} {
    set group [lrange $items $first [expr {$first + $group_size - 1}]]
    set index [llength $buffers]
    set net  [odb::dbNet_create $block ${prefix}_net_$index]
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $source_net
    lappend buffers [list $x $y [$inst findITerm A]]
  }
  return $buffers
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

# Loads are followed through any buffers already on the net, which are
# removed once the tree is built.
set scan_enable [$block findNet scan_en]
set loads {}
set old_buffers {}
set pending [list $scan_enable]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    lappend loads [list $x $y $iterm]
  }
}

# ----------------------------------------------------------------------------
# Leaf and branch buffers
# ----------------------------------------------------------------------------

# Sixteen SE pins and their wire come to about 25 fF. The clock tree stage
# later adds the clock gate clones' SE pins to these leaves, and in run 011
# a BUFx4 leaf then drove 88 fF at a slew of 152 ps, where the SE setup
# time reaches 126 ps, so the leaves are BUFx6f.
set leaf_master   [$db findMaster BUFx6f_ASAP7_75t_$primary_vt]
set branch_master [$db findMaster BUFx8_ASAP7_75t_$primary_vt]

# Leaves serve loads of one tile of 10.8 um. Along the serpentine alone a
# run of sixteen could span a sparse band: in run 012 one leaf's SE pins
# saw a slew of 493 ps at SS, where the limit is 320 ps.
set leaf_tile [expr {10.8 * $dbu}]
set leaf_tiles [dict create]
foreach load $loads {
  lassign $load x y
  dict lappend leaf_tiles "[expr {int($y / $leaf_tile)}] [expr {int($x / $leaf_tile)}]" $load
}
set leaves {}
dict for {key group} [lsort -stride 2 -dictionary [dict get $leaf_tiles]] {
  set prefix scan_en_leaf_[llength $leaves]
  lappend leaves {*}[buffer_groups [band_order $group 5.4 $dbu] 16 $leaf_master $prefix $scan_enable]
}

# A tile of 43.2 um holds about ten leaves, and the port then sees about
# two dozen branches.
set tile [expr {43.2 * $dbu}]
set tiles [dict create]
foreach leaf $leaves {
  lassign $leaf x y
  dict lappend tiles "[expr {int($x / $tile)}] [expr {int($y / $tile)}]" $leaf
}
set branches {}
dict for {key group} $tiles {
  set index [llength $branches]
  lappend branches {*}[buffer_groups $group 16 $branch_master scan_en_branch_$index $scan_enable]
}

foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

foreach net [$block getNets] {
  if {[string match scan_en_leaf_*_net_* [$net getName]] || [string match scan_en_branch_*_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts "scan_enable: [llength $loads] loads, [llength $old_buffers] buffers removed, [llength $leaves] leaf and [llength $branches] branch buffers"
