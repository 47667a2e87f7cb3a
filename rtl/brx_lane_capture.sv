// ============================================================================
// brx_lane_capture.sv Falling-edge capture and rising-edge retime
// ============================================================================

module brx_lane_capture (
  input  logic        clk,
  input  logic [47:0] lane_data,
  output logic [47:0] word
);

  logic [47:0] captured;

  // Capture on the falling edge. The PHY window closes 60 ps after the next
  // rising edge, and a rising-edge capture would need hold buffering on
  // every pin.
  always_ff @(negedge clk) begin
    captured <= lane_data;
  end

  always_ff @(posedge clk) begin
    word <= captured;
  end

endmodule
