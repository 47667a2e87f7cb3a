# ============================================================================
# eco_reroute.tcl     Routing again from guides after a last round that left
#                     router violations
# ============================================================================

source flow/common/open.tcl
source flow/gloxinia_brx/settings.tcl
source flow/gloxinia_brx/backend_settings.tcl

# The last ECO round routes only the nets that it changes, on the first
# round's wires. In run 027 it rerouted the 146 nets of the 80 cells that
# it added or resized, and its router ended at 1,605 violations, unchanged
# over its last five iterations: 1,587 of them name a rerouted net, and the
# worst lie in the gap west of u_lane2 and u_lane3 (one new two-pin net
# shorts another at 22 points along one M3 track, from y = 87.7 to
# 171.5 um). A probe that loaded every net's guides into the global router
# and routed six of the worst nets again gave them guides of the same
# extent and layers, since the global router sees no overflow there, so
# new guides would not mend it. The first round's router, which routes
# every net again from its guides, ended at 0 in runs 025 and 027.
#
# So when the last round's router report holds any violation, every net
# loses its wires and keeps its guides, and the router routes the whole
# top again, as in the first round. A last round with a clean report
# passes its database on unchanged. The repairs are not run again after
# this reroute: the slew stage that follows mends slew on its extracted
# wires, and the threshold swap stage after it mends setup (run 027: the
# reroute took setup at SS from +6.0 to -0.5 ps).
set build_dir $::env(BUILD_DIR)
set report    $build_dir/eco_last_drc.rpt
set eco_route_end_iteration 8

read_db $build_dir/eco_last.odb
set block [ord::get_db_block]

if {![file exists $report]} {
  error "eco_reroute: $report is missing"
}
set handle [open $report]
set last_violations [regexp -all -line {^violation type:} [read $handle]]
close $handle

set handle [open $build_dir/eco_reroute.rpt w]
puts $handle "last round's router violations (eco_last_drc.rpt): $last_violations"
if {!$last_violations} {
  puts $handle "every net routed again: no"
  close $handle
  puts "eco_reroute: the last round left no router violation, its database is kept"
  write_db $build_dir/eco_reroute.odb
  exit
}

# A net with two or more pins and no guide would be left open, so it stops
# the session before any wire is removed.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco_reroute: [llength $unguided] nets have no guide, for example [lrange $unguided 0 4]"
}
set opened 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr opened
  }
}
puts "eco_reroute: $last_violations violations left by the last round, $opened nets lose their wires and are routed again from their guides"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route -output_drc $build_dir/eco_reroute_drc.rpt \
  -droute_end_iter $eco_route_end_iteration -verbose 1

set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build_dir/eco_reroute_antennas.rpt]
puts $handle "every net routed again: yes, $opened nets"
puts $handle "router violations after: $violations"
puts $handle "antenna nets after: $antenna_nets"
close $handle
puts "eco_reroute: $violations router violations, $antenna_nets antenna nets"
if {![design_is_routed]} {
  error "eco_reroute: some nets are not routed"
}
write_db $build_dir/eco_reroute.odb
