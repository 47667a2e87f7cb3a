# ============================================================================
# checks.tcl          Constraint, placement and supply checks
# ============================================================================

source flow/common/open.tcl

set build_dir  $::env(BUILD_DIR)
set checkpoint $::env(CHECKPOINT)
set mode       $::env(BRX_MODE)
read_db $checkpoint

# Warnings between these two markers come from the constraints alone.
puts "checks: sdc begin"
read_sdc $::env(SDC)
puts "checks: sdc end"

source $set_rc_script
estimate_parasitics -placement

set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# No -multiple_clock: the clock network behind the lane root mux ignores
# case analysis, so every lane register also lists core_clk although no
# path is timed from it.
if {![check_setup -verbose -loops -generated_clocks]} {
  lappend failures "check_setup reports problems in $mode mode"
}

# Spare flip-flops (spare_*) have their clock pins tied low and are the
# only registers allowed without a clock.
set spare_pins 0
set unclocked {}
foreach error [sta::check_timing_cmd 0 0 0 1 0 0 0] {
  foreach object [lrange $error 1 end] {
    if {[string match spare_* $object]} {
      incr spare_pins
    } else {
      lappend unclocked $object
    }
  }
}
puts "checks: $spare_pins spare register clock pins without a clock in $mode mode"
if {[llength $unclocked]} {
  puts "checks: unclocked [lrange $unclocked 0 9]"
  lappend failures "[llength $unclocked] register clock pins without a clock in $mode mode"
}

set loose {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend loose {*}[lrange $error 1 end]
}
puts "checks: [llength $loose] unconstrained endpoints in $mode mode"
if {[llength $loose]} {
  puts "checks: unconstrained [lrange $loose 0 9]"
  lappend failures "[llength $loose] unconstrained endpoints in $mode mode"
}

report_checks -unconstrained -path_delay max -group_path_count 3 -format end > $build_dir/checks_${mode}_unconstrained.rpt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins have no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "checks: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "checks: $mode mode clean"
