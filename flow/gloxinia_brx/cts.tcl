# ============================================================================
# cts.tcl             Top clock tree, then setup and hold repair
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl
source flow/gloxinia_brx/backend_settings.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/place.odb
read_sdc $::env(SDC)

source $set_rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

# In run 010 the placer left the test mux 20 um from the core_clk pin and
# its output 70 um from the tree's first buffer, so its NAND2x2 cells drove
# 20 to 25 fF at slews up to 190 ps and took 170 ps at SS before the tree
# began. The mux cells now stand in the rows under the pin, and a root
# buffer beside the mux drives the trunk, so the mux only sees that
# buffer's input.
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL"} {
  error "cts: no core_clk port"
}
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set root_cells {}
foreach name $clock_root_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no clock root cell $name"
  }
  lappend root_cells $inst
}
set mux_inst [lindex $root_cells end]
set root_net [[$mux_inst findITerm Y] getNet]

set root_master [$db findMaster $clock_root_driver]
set root_buffer [odb::dbInst_create $block $root_master clkbuf_root_core_clk]
set trunk_net   [odb::dbNet_create $block clknet_root_core_clk]
$trunk_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $trunk_net
  }
}
[$root_buffer findITerm A] connect $root_net
[$root_buffer findITerm Y] connect $trunk_net
lappend root_cells $root_buffer

# The cells go side by side, west to east, in the second row under the
# die's north edge; detailed placement then legalizes them.
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr {$root_x - 2 * $row_height_dbu}]
set y [expr {[[$block getDieArea] yMax] - int(round($core_margin_um * $dbu)) - 2 * $row_height_dbu}]
foreach inst $root_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
puts [format "cts: clock root %s and %d mux cells at %.1f um from the core_clk pin" \
  [$root_buffer getName] [expr {[llength $root_cells] - 1}] [expr {2.0 * $row_height_dbu / $dbu}]]

# ----------------------------------------------------------------------------
# Clock gates out of the tree
# ----------------------------------------------------------------------------

# Synthesis gives one gate to each enable, and the correlator's two gates
# clock 1,336 and 1,051 registers. The tree builder hung each gate on a
# leaf like a register and built a whole subtree behind it, so those
# registers came 140 ps away from the rest however the gate was moved
# (run 010). Their registers now join the trunk for the tree builder, as
# if ungated, and the gates are put back on the leaves afterwards. The
# spare clock gates stay on their islands' tie nets.
set gate_master [$db findMaster $gate_clone_master]
set gates {}
set gate_of [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lappend gates $inst
  $inst swapMaster $gate_master
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set gate_of [[$iterm getInst] getName] $inst
      $iterm disconnect
      $iterm connect $trunk_net
    }
  }
  [$inst findITerm CLK] disconnect
}
puts "cts: [llength $gates] clock gates out of the tree, [dict size $gate_of] registers on the trunk"

# The root cells are held once legal: in a first run a later step moved
# the root buffer 104 um from the mux.
detailed_placement
check_placement -verbose
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Macro clock pins off the net
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs, clock gates and partitions on one macro
# tree. It clocked the SRAMs well before their registers, and with the
# gates on it, the partitions 180 ps after them. SRAM clock pins are taken
# off here and hung on the register tree once it is built. Partition pins
# get branches of their own (clock_branches.tcl), because balancing on the
# views' latency hid a slow wire at u_lane2's pin in run 013.
set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [list $replay_master $tap_store_master]} {
    set names $sram_clock_pins
  } elseif {$master eq $partition_master} {
    set names [list $partition_clock_pin]
  } else {
    continue
  }
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$master eq $partition_master} {
      lappend partition_pins $iterm
    } else {
      lappend sram_pins [list $iterm [$iterm getNet]]
    }
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM and [llength $partition_pins] partition clock pins taken off the tree"

# Registers below the top of u_lane3 lie outside the band and the corner.
# Run 015's placement left u_correlator.hits[4] in the notch gap, 70 um
# south of the corner, which stretched the tree builder's sink region
# from 86 to 137 um high. The upper tree then stood on the band's south
# edge, and 111 registers came at 680 to 726 ps at SS against a median of
# 600 ps. Such registers are hung on the built tree like the SRAM pins.
set stray_floor [[[$block findInst u_lane3] getBBox] yMax]
set stray_registers 0
foreach iterm [$trunk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$y < $stray_floor} {
    lappend sram_pins [list $iterm $trunk_net]
    $iterm disconnect
    incr stray_registers
  }
}
puts "cts: $stray_registers registers outside the band and corner taken off the tree"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# The lane_rclkK nets have a single sink and are left as they are.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -clk_nets [$trunk_net getName] -sink_clustering_enable -repair_clock_nets -no_insertion_delay

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Leaf nets that reach registers, below a net through buffers only, so a
# pin never moves behind a clock gate. The tree builder's dummy loads,
# whose outputs are open, are passed over.
proc register_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaves $output]
      }
    } elseif {![$master isBlock]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

# Each SRAM clock pin gets a driver of its own beside the leaf buffer
# nearest to it, fed from that leaf buffer's input, so that it arrives with
# the registers. Run 010 hung the SRAM pins (25 fF each) on register
# leaves, whose slews then reached 100 ps and whose registers came 60 ps
# late.
set sram_driver [$db findMaster $sram_clock_driver]
set leaf_lists [dict create]
foreach entry $sram_pins {
  set net [lindex $entry 1]
  if {![dict exists $leaf_lists [$net getName]]} {
    dict set leaf_lists [$net getName] [register_leaves $net]
  }
}
foreach entry $sram_pins {
  lassign $entry iterm net
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [dict get $leaf_lists [$net getName]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf for [$inst getName]"
  }
  lassign $best distance leaf

  set pin_name [[$iterm getMTerm] getName]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block $sram_driver clkbuf_[$inst getName]_$pin_name]
  set output [odb::dbNet_create $block clknet_[$inst getName]_$pin_name]
  $output setSigType CLOCK
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  puts [format "cts: %s/%s on %s, %.1f um from the leaf buffer" [$inst getName] $pin_name \
    [$leaf getName] [expr {$distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Clock gates back onto the leaves
# ----------------------------------------------------------------------------

# A gate's registers on one leaf get a clone of the gate beside the leaf
# buffer, fed from that buffer's input, so that the gate takes the place of
# the buffer's delay. A leaf buffer left without loads is removed. Each
# clone takes the scan_en leaf of its first register, which stands near
# it, and the scan_en tree's held nets are released for that.
set clone_groups [dict create]
dict for {name gate} $gate_of {
  set iterm  [[$block findInst $name] findITerm CLK]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  dict lappend clone_groups [list [$buffer getName] [$gate getName]] $iterm
}

set used_gates {}
set clones 0
set removed 0
foreach key [lsort [dict keys $clone_groups]] {
  lassign $key buffer_name gate_name
  set buffer [$block findInst $buffer_name]
  set gate   [$block findInst $gate_name]
  set iterms [dict get $clone_groups $key]
  if {$gate_name ni $used_gates} {
    lappend used_gates $gate_name
    set clone $gate
    set gated [[$gate findITerm GCLK] getNet]
  } else {
    incr clones
    set clone [odb::dbInst_create $block $gate_master ${gate_name}_clone$clones]
    set gated [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_clone$clones]
    $gated setSigType CLOCK
    [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$clone findITerm GCLK] connect $gated
    set scan_leaf [[[lindex $iterms 0] getInst] findITerm SE]
    if {$scan_leaf eq "NULL" || [$scan_leaf getNet] eq "NULL"} {
      set scan_net [[$gate findITerm SE] getNet]
    } else {
      set scan_net [$scan_leaf getNet]
    }
    set held [$scan_net isDoNotTouch]
    $scan_net setDoNotTouch 0
    [$clone findITerm SE] connect $scan_net
    $scan_net setDoNotTouch $held
  }
  $clone setLocation {*}[$buffer getLocation]
  $clone setPlacementStatus PLACED
  [$clone findITerm CLK] connect [[$buffer findITerm A] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $gated
  }
  set leaf [[$buffer findITerm Y] getNet]
  if {[llength [$leaf getITerms]] == 1} {
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    incr removed
  }
}
foreach gate $gates {
  if {[$gate getName] ni $used_gates} {
    error "cts: clock gate [$gate getName] has no registers"
  }
}
puts "cts: [llength $gates] clock gates and $clones clones on the leaves, $removed leaf buffers removed"

# The enables now fan out to every clone.
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Partition branches
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
source flow/gloxinia_brx/clock_branches.tcl
source flow/gloxinia_brx/clock_balance.tcl
write_balance_report $build_dir/cts_balance_before_repair.rpt

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build_dir/cts_latency_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold repair stops with ODB-1200 on a net that an adder's CON pin drives,
# because the cell's own SN pin, timed from CON, counts as a load there.
# Those nets are kept from repair and released after it. Buffer removal,
# pin swaps and cloning would reconnect loads onto them (ODB-0373), so
# setup repair only sizes and buffers.
set adder_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(FAx1|HAxp5)_} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CON] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend adder_nets $net
    }
  }
}

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20

foreach net $adder_nets {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set stage cts
source flow/gloxinia_brx/report.tcl
write_balance_report $build_dir/cts_balance.rpt

write_db $build_dir/cts.odb
