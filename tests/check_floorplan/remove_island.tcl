# ============================================================================
# remove_island.tcl   Placed lane partition without its centre spare island
# ============================================================================

read_db $::env(CHECKPOINT)
set block [ord::get_db_block]

set net [$block findNet spare_4_lo]
if {$net eq "NULL"} {
  puts "remove_island: no island spare_4 in $::env(CHECKPOINT)"
  exit 1
}

# The tie net and most cells are dont_touch, which blocks their removal.
$net setDoNotTouch 0
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_4_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
odb::dbNet_destroy $net

write_db $::env(DAMAGED_ODB)
puts "remove_island: $removed cells and net spare_4_lo removed, written to $::env(DAMAGED_ODB)"
