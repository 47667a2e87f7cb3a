// ============================================================================
// brx_descrambler.sv  PRBS31 descrambler, 48 bits per word
// ============================================================================

module brx_descrambler
  import brx_pkg::*;
(
  input  logic        clk,
  input  logic [1:0]  lane_id,
  input  logic        restart,
  input  logic [47:0] word,
  output logic [47:0] clear_word
);

  // p(48k) to p(48k+30) for data word k at the input
  logic [30:0] prbs;
  logic [78:0] stream;

  assign stream = extend(prbs);

  assign clear_word = word ^ stream[47:0];

  always_ff @(posedge clk) begin
    if (restart) begin
      prbs <= LANE_SEED[lane_id];
    end else begin
      prbs <= stream[78:48];
    end
  end

  function automatic logic [78:0] extend(logic [30:0] state);
    logic [78:0] bits;
    bits[30:0] = state;
    for (int n = 31; n < 79; n++) begin
      bits[n] = bits[n-31] ^ bits[n-28];
    end
    return bits;
  endfunction

endmodule
