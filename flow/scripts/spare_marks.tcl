# ============================================================================
# spare_marks.tcl     DEF and spare island marks for the picture
# ============================================================================

read_db $::env(CHECKPOINT)
write_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach $::env(SPARE_REACH_UM)

# Island outlines and reach circles
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $islands $island]} {
    lassign [dict get $islands $island] x0 y0 x1 y1
    dict set islands $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![dict size $islands]} {
  error "spare_marks: no spare_* cells in $::env(CHECKPOINT)"
}

set marks [open $::env(MARKS) w]
dict for {island box} $islands {
  lassign [lmap value $box {expr {$value / double($dbu)}}] x0 y0 x1 y1
  puts $marks [format "box %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
  puts $marks [format "circle %.3f %.3f %.3f" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $reach]
}
close $marks
puts "spare_marks: [dict size $islands] islands"
