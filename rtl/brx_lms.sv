// ============================================================================
// brx_lms.sv          LMS partial sums and output registers (F4)
// ============================================================================

module brx_lms
  import brx_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    slice_valid,
  input  logic [7:0][3:0]         symbols,
  input  logic [7:0]              error_positive,
  input  logic [7:0]              error_negative,
  input  logic [WINDOW-1:0][5:0]  slice_window,
  output logic                    ffe_valid,
  output logic [31:0]             ffe_sym,
  output logic [9*TAPS-1:0]       ffe_grad
);

  // ==========================================================================
  // Partial sums
  // ==========================================================================

  // A negative term enters as its ones' complement with a carry into bit 0,
  // which keeps each partial sum in one carry-save tree. The sums fit in
  // nine bits and wrap there without loss.
  logic [TAPS-1:0][7:0][8:0] terms;
  logic [TAPS-1:0][8:0]      total;

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      for (int i = 0; i < 8; i++) begin
        terms[j][i] = {{3{slice_window[i+TAPS-1-j][5]}}, slice_window[i+TAPS-1-j]};
        if (error_negative[i]) begin
          terms[j][i] = ~terms[j][i];
        end else if (!error_positive[i]) begin
          terms[j][i] = '0;
        end
      end
      total[j] = '0;
      for (int i = 0; i < 8; i++) begin
        total[j] = total[j] + terms[j][i] + {8'd0, error_negative[i]};
      end
    end
  end

  // ==========================================================================
  // F4 output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      ffe_valid <= 1'b0;
    end else begin
      ffe_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    ffe_sym <= symbols;
    for (int j = 0; j < TAPS; j++) begin
      ffe_grad[9*j +: 9] <= total[j];
    end
  end

endmodule
