// ============================================================================
// brx_ffe.sv          FFE input registers, products and sums
// ============================================================================

module brx_ffe
  import brx_pkg::*;
#(
  parameter int SUM_BITS = 16
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      iss_valid,
  input  logic                      iss_erase,
  input  logic [6*WINDOW-1:0]       iss_window,
  input  logic [8*TAPS-1:0]         iss_taps,
  output logic                      sum_valid,
  output logic                      sum_erase,
  output logic [7:0][SUM_BITS-1:0]  sums,
  output logic [WINDOW-1:0][5:0]    sum_window
);

  localparam int PRODUCT_BITS = 13;

  // ==========================================================================
  // F0 pin registers
  // ==========================================================================

  logic                   f0_valid;
  logic                   f0_erase;
  logic [WINDOW-1:0][5:0] f0_window;
  logic [TAPS-1:0][7:0]   f0_taps;

  always_ff @(posedge clk) begin
    if (reset) begin
      f0_valid <= 1'b0;
    end else begin
      f0_valid <= iss_valid;
    end
  end

  always_ff @(posedge clk) begin
    f0_erase  <= iss_erase;
    f0_window <= iss_window;
    f0_taps   <= iss_taps;
  end

  // ==========================================================================
  // F1 clipped products
  // ==========================================================================

  logic [WINDOW-1:0][5:0] clipped;

  always_comb begin
    for (int m = 0; m < WINDOW; m++) begin
      clipped[m] = (f0_window[m] == 6'b10_0000) ? 6'b10_0001 : f0_window[m];
    end
  end

  logic [7:0][TAPS-1:0][PRODUCT_BITS-1:0] product_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < TAPS; j++) begin
        product_next[i][j] = multiply(f0_taps[j], clipped[i+TAPS-1-j]);
      end
    end
  end

  logic                                   f1_clk;
  logic                                   f1_valid;
  logic                                   f1_erase;
  logic [WINDOW-1:0][5:0]                 f1_window;
  logic [7:0][TAPS-1:0][PRODUCT_BITS-1:0] products;

  brx_clock_gate u_gate_f1 (
    .clk         (clk),
    .enable      (f0_valid),
    .test_enable (scan_en),
    .gated_clk   (f1_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= f0_valid;
    end
  end

  always_ff @(posedge f1_clk) begin
    f1_erase  <= f0_erase;
    f1_window <= clipped;
    products  <= product_next;
  end

  // ==========================================================================
  // F2 equalizer outputs
  // ==========================================================================

  logic [7:0][SUM_BITS-1:0] sum_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sum_next[i] = '0;
      for (int j = 0; j < TAPS; j++) begin
        sum_next[i] = sum_next[i] + extend(products[i][j]);
      end
    end
  end

  logic f2_clk;

  brx_clock_gate u_gate_f2 (
    .clk         (clk),
    .enable      (f1_valid),
    .test_enable (scan_en),
    .gated_clk   (f2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= f1_valid;
    end
  end

  always_ff @(posedge f2_clk) begin
    sum_erase  <= f1_erase;
    sum_window <= f1_window;
    sums       <= sum_next;
  end

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // The product is summed from shifted rows, with the sign row subtracted,
  // to give one carry-save tree. Thirteen bits hold any product because a
  // clipped sample is at most 31 in magnitude.
  function automatic logic [PRODUCT_BITS-1:0] multiply(logic [7:0] coefficient,
                                                       logic [5:0] sample);
    logic [PRODUCT_BITS-1:0] row;
    logic [5:0][PRODUCT_BITS-1:0] rows;
    logic [PRODUCT_BITS-1:0] product;
    row = {{(PRODUCT_BITS-8){coefficient[7]}}, coefficient};
    for (int k = 0; k < 6; k++) begin
      rows[k] = (row & {PRODUCT_BITS{sample[k]}}) << k;
    end
    product = rows[0] + rows[1] + rows[2] + rows[3] + rows[4] - rows[5];
    return product;
  endfunction

  function automatic logic [SUM_BITS-1:0] extend(logic [PRODUCT_BITS-1:0] product);
    return {{(SUM_BITS-PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};
  endfunction

endmodule
