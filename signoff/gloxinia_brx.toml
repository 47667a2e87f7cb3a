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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asynchronous core reset, synchronized by two flops at the top"

# Each lane reset goes through the top as a plain wire to its partition.
# The reset scheme wants a flip-flop at the partition pin (run 013).
[[crossing]]
scheme = "other"
from   = ["lane_rst_n*"]
to     = ["u_lane*.lane_rst_n"]
reason = "asynchronous lane resets, wired to the partition pins; the two-flop synchronizer on the lane clock is inside each partition and listed in its own sign-off"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# One feed point a rail in every 40 x 40 um bump cell, on the M9 strap in
# the cell nearest its centre, as the power grid stage lists them in
# build/gloxinia_brx/power_sources.txt. The notch has none.
[power]
sources.VDD = [
  ["M9", 180.200,  20.000], ["M9", 221.080,  20.000],
  ["M9", 180.200,  60.000], ["M9", 221.080,  60.000],
  ["M9", 180.200, 100.000], ["M9", 221.080, 100.000],
  ["M9", 180.200, 140.000], ["M9", 221.080, 140.000],
  ["M9",  22.520, 180.000], ["M9",  57.560, 180.000], ["M9",  98.440, 180.000],
  ["M9", 139.320, 180.000], ["M9", 180.200, 180.000], ["M9", 221.080, 180.000],
  ["M9",  22.520, 220.000], ["M9",  57.560, 220.000], ["M9",  98.440, 220.000],
  ["M9", 139.320, 220.000], ["M9", 180.200, 220.000], ["M9", 221.080, 220.000],
  ["M9",  22.520, 260.000], ["M9",  57.560, 260.000], ["M9",  98.440, 260.000],
  ["M9", 139.320, 260.000], ["M9", 180.200, 260.000], ["M9", 221.080, 260.000],
]
sources.VSS = [
  ["M9", 177.280,  20.000], ["M9", 218.160,  20.000],
  ["M9", 177.280,  60.000], ["M9", 218.160,  60.000],
  ["M9", 177.280, 100.000], ["M9", 218.160, 100.000],
  ["M9", 177.280, 140.000], ["M9", 218.160, 140.000],
  ["M9",  19.600, 180.000], ["M9",  60.480, 180.000], ["M9", 101.360, 180.000],
  ["M9", 142.240, 180.000], ["M9", 177.280, 180.000], ["M9", 218.160, 180.000],
  ["M9",  19.600, 220.000], ["M9",  60.480, 220.000], ["M9", 101.360, 220.000],
  ["M9", 142.240, 220.000], ["M9", 177.280, 220.000], ["M9", 218.160, 220.000],
  ["M9",  19.600, 260.000], ["M9",  60.480, 260.000], ["M9", 101.360, 260.000],
  ["M9", 142.240, 260.000], ["M9", 177.280, 260.000], ["M9", 218.160, 260.000],
]
