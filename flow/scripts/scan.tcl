# ============================================================================
# scan.tcl            Swap flip-flops for their scan twins
# ============================================================================

source flow/common/open.tcl

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)

read_verilog $build_dir/synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Shared nets
# ----------------------------------------------------------------------------

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net scan_en in $design"
}

# SI is held low by one tie cell until the chains are stitched after global
# placement, which removes this net again.
set tie_net  [odb::dbNet_create $block scan_si_tie]
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_lo_cell] scan_si_tie_lo]
[$tie_inst findITerm L] connect $tie_net

# ----------------------------------------------------------------------------
# Flip-flop swap
# ----------------------------------------------------------------------------

# SDFH and SDFL store the inverse of D on QN exactly as DFFHQN and DFFLQN do,
# so the swap keeps D, CLK and QN as they are and needs no inverter.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  dict incr swapped "$master_name -> [$scan_master getName]"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set report [open $build_dir/scan.rpt w]
set total 0
dict for {swap count} $swapped {
  puts $report [format "%-48s %6d" $swap $count]
  incr total $count
}
puts $report [format "%-48s %6d" "scan flops" $total]

set leftover {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend leftover "[$inst getName] ([$master getName])"
  }
}
puts $report [format "%-48s %6d" "flops and latches without scan" [llength $leftover]]
close $report
if {[llength $leftover]} {
  error "scan: [llength $leftover] storage cells have no scan twin, first [lindex $leftover 0]"
}

write_db $build_dir/scan.odb
write_verilog $build_dir/scan.v
