// ============================================================================
// brx_slicer.sv       Soft symbols and error signs (F3)
// ============================================================================

module brx_slicer
  import brx_pkg::*;
#(
  parameter int SUM_BITS = 16
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [14:0]               cfg_amp,
  input  logic [3:0]                cfg_rel_shift,
  input  logic                      sum_valid,
  input  logic                      sum_erase,
  input  logic [7:0][SUM_BITS-1:0]  sums,
  input  logic [WINDOW-1:0][5:0]    sum_window,
  output logic                      slice_valid,
  output logic [7:0][3:0]           symbols,
  output logic [7:0]                error_positive,
  output logic [7:0]                error_negative,
  output logic [WINDOW-1:0][5:0]    slice_window
);

  localparam int ERROR_BITS = SUM_BITS + 2;

  // ==========================================================================
  // Configuration pin registers
  // ==========================================================================

  logic [14:0] amplitude;
  logic [3:0]  rel_shift;

  always_ff @(posedge clk) begin
    amplitude <= cfg_amp;
    rel_shift <= cfg_rel_shift;
  end

  // ==========================================================================
  // Decisions
  // ==========================================================================

  logic [ERROR_BITS-1:0] amplitude_wide;

  assign amplitude_wide = {{(ERROR_BITS-15){1'b0}}, amplitude};

  logic [7:0]                 negative;
  logic [7:0][SUM_BITS-1:0]   magnitude;
  logic [7:0][SUM_BITS-1:0]   scaled;
  logic [7:0][2:0]            reliability;
  logic [7:0][ERROR_BITS-1:0] error;
  logic [7:0][3:0]            symbols_next;
  logic [7:0]                 positive_next;
  logic [7:0]                 negative_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      negative[i]    = sums[i][SUM_BITS-1];
      magnitude[i]   = negative[i] ? -sums[i] : sums[i];
      scaled[i]      = magnitude[i] >> rel_shift;
      reliability[i] = (scaled[i] > SUM_BITS'(7)) ? 3'd7 : scaled[i][2:0];

      error[i] = {{2{sums[i][SUM_BITS-1]}}, sums[i]};
      if (negative[i]) begin
        error[i] = error[i] + amplitude_wide;
      end else begin
        error[i] = error[i] - amplitude_wide;
      end

      symbols_next[i]  = sum_erase ? 4'b0000 : {~negative[i], reliability[i]};
      positive_next[i] = ~sum_erase & ~error[i][ERROR_BITS-1] & (error[i] != '0);
      negative_next[i] = ~sum_erase & error[i][ERROR_BITS-1];
    end
  end

  // ==========================================================================
  // F3 registers
  // ==========================================================================

  logic f3_clk;

  brx_clock_gate u_gate_f3 (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (f3_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= sum_valid;
    end
  end

  always_ff @(posedge f3_clk) begin
    symbols        <= symbols_next;
    error_positive <= positive_next;
    error_negative <= negative_next;
    slice_window   <= sum_window;
  end

endmodule
