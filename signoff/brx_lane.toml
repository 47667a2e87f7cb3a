# ============================================================================
# brx_lane.toml       Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/brx_lane.limits.toml"
design  = "designs/brx_lane.json"

[files]
synth = "build/brx_lane/synth.v"
odb   = "build/brx_lane/final.odb"
gds   = "build/brx_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/brx_lane/brx_lane.sdc"]
vars = { BRX_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/brx_lane/brx_lane.sdc"]
vars = { BRX_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "lane_data*"                # valid 450 ps after lane_rclk at the pin, held 60 ps
modes     = ["func"]
input_ns  = [0.060, 0.450]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "*"                         # 300 ps inside the partition on every core port
input_ns  = [0.040, 0.700]
output_ns = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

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
from   = ["lane_rst_n"]
reason = "asynchronous lane reset, synchronized by two flops on the lane clock"
