// ============================================================================
// brx_word_strobe.sv  Fractional word strobe and its write pipeline
// ============================================================================

module brx_word_strobe
  import brx_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic release_go,
  input  logic run,
  input  logic restart,
  output logic strobe,
  output logic word_valid
);

  logic [9:0]  accumulator;
  logic [10:0] total;
  logic        overflow;
  logic        running;
  logic [1:0]  in_flight;

  assign total    = {1'b0, accumulator} + 11'(RATE_STEP);
  assign overflow = total >= 11'(RATE_MOD);
  assign running  = run & ~restart;

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator <= '0;
      strobe      <= 1'b0;
      in_flight   <= '0;
      word_valid  <= 1'b0;
    end else begin
      if (release_go) begin
        accumulator <= '0;
        strobe      <= 1'b1;
      end else if (running) begin
        accumulator <= overflow ? 10'(total - 11'(RATE_MOD)) : total[9:0];
        strobe      <= overflow;
      end else begin
        strobe <= 1'b0;
      end

      // Strobe at the pins, word read, word in the input register
      if (running) begin
        in_flight  <= {in_flight[0], strobe};
        word_valid <= in_flight[1];
      end else begin
        in_flight  <= '0;
        word_valid <= 1'b0;
      end
    end
  end

endmodule
