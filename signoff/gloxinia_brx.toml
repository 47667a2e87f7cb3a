# ============================================================================
# gloxinia_brx.toml   Sign-off configuration of the top level
# ============================================================================

include = "signoff/gloxinia_brx.limits.toml"
design  = "design.json"

# The top holds about 48,000 placed cells beside its four partitions, so
# every tool gets three times its usual time.
patience = 3

[vars]
lane_views = "build/brx_lane"

[files]
synth = "build/gloxinia_brx/synth.v"
odb   = "build/gloxinia_brx/final.odb"
gds   = "build/gloxinia_brx/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gloxinia_brx/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gloxinia_brx/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "sts_*"
modes     = ["func"]
output_ns = [0.0, 0.500]
load_ff   = 10

# Clocks, resets and scan pins in func, bounded by set_max_delay
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The tester's budget on every port in shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.040, 4.000]
output_ns = [0.0, 4.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Partitions and SRAMs
# ----------------------------------------------------------------------------

[[macro]]
name = "brx_lane"
lef  = "$lane_views/brx_lane.lef"
gds  = "$lane_views/final.gds"
lib  = { slow = "$lane_views/brx_lane_SS.lib", typical = "$lane_views/brx_lane_TT.lib", fast = "$lane_views/brx_lane_FF.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spare cells (spare_*) for metal-only ECOs have every input tied low
# by their island's TIELO and no output connected. The structure check
# finds no constant output on them, and an [[allow]] name that matches no
# finding fails that check, so they are not listed here.

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asynchronous core reset, synchronized by two flops at the top"

# scan_in is bounded by set_max_delay in func, so it counts as an
# asynchronous input there. Twelve of its bits start the partitions'
# chains, three in each, on the lane clock or on core_clk (run 018).
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
reason = "scan data reaches only the scan input of each partition chain's first flop, which scan_en, held at 0 in func, leaves unselected; it moves only in shift, on scan_clk"

# Each lane reset goes through the top to its partition through one port
# buffer and no flip-flop. The final netlist of run 018, after routing and
# the ECO, has only lane_rst_nK, one BUFx4 and u_laneK/lane_rst_n on these
# nets. The reset scheme wants a flip-flop at the partition pin (run 013).
[[crossing]]
scheme = "other"
from   = ["lane_rst_n*"]
to     = ["u_lane*.lane_rst_n"]
reason = "asynchronous lane resets, each buffered once at its port and wired to its partition pin with no top flip-flop; the two-flop synchronizer on the lane clock is inside each partition and listed in its own sign-off"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# One feed point a rail in every 40 x 40 um bump cell, on the M9 strap in
# the cell nearest its centre, as the power grid stage lists them in
# build/gloxinia_brx/power_sources.txt (copied from run 026's grid). The
# cells are aligned on the replay SRAM row, so that two columns of points
# stand over it. A cell whose centre lies over the notch has none.
[power]
sources.VDD = [
  ["M9", 197.720,   2.496], ["M9", 238.600,   2.496],
  ["M9", 197.720,  42.496], ["M9", 238.600,  42.496],
  ["M9", 197.720,  82.496], ["M9", 238.600,  82.496],
  ["M9", 197.720, 122.496], ["M9", 238.600, 122.496],
  ["M9", 197.720, 162.496], ["M9", 238.600, 162.496],
  ["M9",  40.040, 202.496], ["M9",  75.080, 202.496],
  ["M9", 115.960, 202.496], ["M9", 156.840, 202.496],
  ["M9", 197.720, 202.496], ["M9", 238.600, 202.496],
  ["M9",  40.040, 242.496], ["M9",  75.080, 242.496],
  ["M9", 115.960, 242.496], ["M9", 156.840, 242.496],
  ["M9", 197.720, 242.496], ["M9", 238.600, 242.496],
  ["M9",  40.040, 282.496], ["M9",  75.080, 282.496],
  ["M9", 115.960, 282.496], ["M9", 156.840, 282.496],
  ["M9", 197.720, 282.496], ["M9", 238.600, 282.496]
]
sources.VSS = [
  ["M9", 194.800,   2.496], ["M9", 235.680,   2.496],
  ["M9", 194.800,  42.496], ["M9", 235.680,  42.496],
  ["M9", 194.800,  82.496], ["M9", 235.680,  82.496],
  ["M9", 194.800, 122.496], ["M9", 235.680, 122.496],
  ["M9", 194.800, 162.496], ["M9", 235.680, 162.496],
  ["M9",  37.120, 202.496], ["M9",  78.000, 202.496],
  ["M9", 118.880, 202.496], ["M9", 159.760, 202.496],
  ["M9", 194.800, 202.496], ["M9", 235.680, 202.496],
  ["M9",  37.120, 242.496], ["M9",  78.000, 242.496],
  ["M9", 118.880, 242.496], ["M9", 159.760, 242.496],
  ["M9", 194.800, 242.496], ["M9", 235.680, 242.496],
  ["M9",  37.120, 282.496], ["M9",  78.000, 282.496],
  ["M9", 118.880, 282.496], ["M9", 159.760, 282.496],
  ["M9", 194.800, 282.496], ["M9", 235.680, 282.496]
]
