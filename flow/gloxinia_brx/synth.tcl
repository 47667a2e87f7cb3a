# ============================================================================
# synth.tcl           Top synthesis with partition and SRAM views
# ============================================================================

yosys -import

# The partition and the SRAMs are instantiated as cells of these views,
# which read_slang takes in place of any module of the same name.
foreach file $::env(MACRO_LIBS_SS) {
  read_liberty -lib $file
}

# The MAC's data, valid and last arrive 550 ps into the 1000 ps cycle
# (its port budget in the constraints). Mapped with the whole period, the
# decode behind them came out as a chain of OR4 and OR5 cells: the MAC
# input paths to the descriptor FIFO missed setup by 151 ps after
# extraction in run 012, 454 ps of logic where 396 ps were left. Their
# cone is mapped to 300 ps, which leaves 150 ps for the input buffer, the
# wires to the FIFO, clock skew and setup.
set late_input_ports {mac_data* mac_valid mac_last}
set late_input_ps    300

source flow/scripts/synth.tcl
