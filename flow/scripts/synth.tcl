# ============================================================================
# synth.tcl           Yosys synthesis to ASAP7 cells
# ============================================================================

yosys -import
source flow/common/platform.tcl

set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set rtl_files  $::env(RTL_FILES)
set period_ps  $::env(SYNTH_PERIOD_PS)
set liberty    [corner_libs SS]

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

foreach file $liberty {
  read_liberty -lib -overwrite $file
}

# The wrappers in rtl/ are replaced by the kit-cell versions in flow/cells/.
set sources {}
foreach file $rtl_files {
  if {[file tail $file] ni {brx_clock_gate.sv brx_clock_mux.sv}} {
    lappend sources $file
  }
}
lappend sources flow/cells/brx_clock_gate.v flow/cells/brx_clock_mux.v

read_slang --top $design --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$sources
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# No abc inside synth and no general adder map: the kit's FAx1 and HAxp5
# are slow, so adders are left to the delay-driven mapping below.
# Flattening keeps the wrapper path in each kit cell's name (for example
# u_lane_clock_mux.u_mux), which the constraints use.
synth -top $design -flatten -noabc -run begin:fine

# The carry-save trees of these instances are mapped to FAx1 while the
# other adders are still whole cells, which abc maps later. Their RTL writes
# each level in the cell's inverted polarity, so the adders chain without
# inverters.
# Only the top holds the correlator. A failed select stops Yosys even
# inside catch, so the check goes by the RTL file list.
if {[lsearch -glob $rtl_files *brx_correlator.sv] >= 0} {
  simplemap c:*u_correlator.*
  opt_expr
  opt_clean
  extract_fa -fa
  techmap -map $platform_dir/yoSys/cells_adders_$primary_vt.v
}

synth -top $design -flatten -noabc -run fine:
memory_map
opt -purge
yosys rename -wire

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

set seq_lib $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $handle "set_load 3.9"
close $handle

setundef -zero

# Inputs that arrive late in the cycle: abc gives every input the whole
# period, so the logic behind these ports is mapped first, alone, to the
# time that their external delay leaves (late_input_ps, set by the level's
# own synth.tcl). The cone runs through generic gates only and stops at the
# registers, which dfflibmap has already mapped.
if {[info exists late_input_ports]} {
  set ports {}
  foreach pattern $late_input_ports {
    lappend ports w:$pattern
  }
  select -set late_cone {*}$ports %coe* %cie* {t:$_*_} %i
  select -assert-min 1 @late_cone
  puts "synth: the gates behind $late_input_ports are mapped to $late_input_ps ps"
  select -count @late_cone
  abc -D $late_input_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args @late_cone
}
abc -D $period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -locell $tie_lo_cell L -hicell $tie_hi_cell H

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $build_dir/synth_check.rpt check -assert -mapped
tee -o $build_dir/synth_stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
