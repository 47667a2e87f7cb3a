# ============================================================================
# report.tcl          Area, threshold mix and slack per clock
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area and flavours
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set counts [dict create L 0 R 0 SL 0]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $vt
    incr logic_cells
  }
}

set die [$block getDieArea]
set report [open $build_dir/place.rpt w]
puts $report [format "%-24s %10.3f x %.3f" "die (um)" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "%-24s %10.3f x %.3f" "core (um)" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "%-24s %10d" "instances" [llength [$block getInsts]]]
puts $report [format "%-24s %10d" "cells without taps" $logic_cells]
puts $report [format "%-24s %10.1f" "cell area (um2)" $cell_area]
puts $report [format "%-24s %10.1f" "utilization (%)" [expr {100 * $cell_area / $core_area}]]
dict for {vt count} $counts {
  puts $report [format "%-24s %10d %6.1f%%" "${vt}VT cells" $count [expr {100.0 * $count / max(1, $logic_cells)}]]
}

# ----------------------------------------------------------------------------
# Slack per clock at SS
# ----------------------------------------------------------------------------

puts $report ""
puts $report [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to $clock -corner SS -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%-12s %10.1f %12.1f %10d" $name $worst $total $failing]
}

# Hold is repaired after the clock tree. Before it, ideal clocks make this
# a rough figure only.
if {"FF" in $corners} {
  set hold [get_property [lindex [find_timing_paths -path_delay min -corner FF] 0] slack]
  puts $report ""
  puts $report [format "%-24s %10.1f" "hold WNS at FF (ps)" $hold]
}
close $report

report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_drv.rpt
