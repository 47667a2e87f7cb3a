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
from   = ["lane_rst_n"]
reason = "asynchronous lane reset, synchronized by two flops on the lane clock"

[[crossing]]
scheme = "synchroniser"
from   = ["core_acknowledge", "core_request", "lane_acknowledge", "lane_request", "locked",
          "u_buffer.overflow"]
reason = "flush handshake, lock and overflow flags, each into two flops"

# The pointer synchronizers are cleared by their side's flush, which the
# handshake registers give.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_buffer.read_gray"]
gated_by = ["lane_acknowledge", "lane_request", "u_lane_handshake.remote_acknowledge_seen",
            "u_lane_handshake.remote_request_seen"]
reason   = "Gray read pointer into two flops on the lane clock"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_buffer.u_write_sync.d"]
gated_by = ["core_acknowledge", "core_request", "u_core_handshake.remote_acknowledge_seen",
            "u_core_handshake.remote_request_seen"]
reason   = "Gray write pointer into two flops on the core clock"

# In func mode scan_out is timed on core_clk, but the lane chain's last
# flop only shifts on scan_clk in test.
[[crossing]]
scheme = "other"
from   = ["u_buffer.entries"]
to     = ["scan_out"]
reason = "the lane chain ends on an elastic buffer entry, and scan_out carries shift data only"

[[crossing]]
scheme = "qualified"
from   = ["u_buffer.entries"]
reason = "elastic buffer words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
from   = ["lane_id"]
reason = "tied at the top and never moves"
