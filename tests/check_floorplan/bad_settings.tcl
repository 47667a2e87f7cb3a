# ============================================================================
# bad_settings.tcl    Settings that the placed lane partition breaks
# ============================================================================

source flow/brx_lane/settings.tcl

# Wrong pin side, a lower layer stack and a shorter chain limit.
set lane_pin_side     EAST
set max_routing_layer M5
set scan_chain_limit  500
