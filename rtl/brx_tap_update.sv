// ============================================================================
// brx_tap_update.sv   LMS tap update of the training taps
// ============================================================================

module brx_tap_update
  import brx_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        clear,
  input  logic                        grad_valid,
  input  logic [3:0][GRAD_BITS*TAPS-1:0] grad,
  input  logic [3:0]                  mu_shift,
  input  logic                        load,
  input  logic [63:0]                 load_entry,
  output logic [8*TAPS-1:0]           applied_taps,
  output logic [63:0]                 store_entry
);

  localparam int SUM_BITS = GRAD_BITS + 2;

  // ==========================================================================
  // Sum of the partial sums, shifted
  // ==========================================================================

  logic                              step_valid;
  logic signed [TAPS-1:0][SUM_BITS-1:0] step;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= grad_valid;
    end

    for (int tap = 0; tap < TAPS; tap++) begin
      logic signed [SUM_BITS-1:0] total;
      total = '0;
      for (int lane = 0; lane < 4; lane++) begin
        total = total + SUM_BITS'($signed(grad[lane][GRAD_BITS*tap +: GRAD_BITS]));
      end
      step[tap] <= total >>> mu_shift;
    end
  end

  // ==========================================================================
  // Training taps
  // ==========================================================================

  logic signed [TAPS-1:0][TAP_BITS-1:0] taps;

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      logic signed [TAP_BITS:0] updated;
      updated = $signed({taps[tap][TAP_BITS-1], taps[tap]}) - (TAP_BITS+1)'($signed(step[tap]));
      if (load) begin
        taps[tap] <= {load_entry[STORE_BITS*tap +: STORE_BITS], {(TAP_BITS-STORE_BITS){1'b0}}};
      end else if (step_valid) begin
        if (updated[TAP_BITS] != updated[TAP_BITS-1]) begin
          taps[tap] <= updated[TAP_BITS] ? {1'b1, {(TAP_BITS-1){1'b0}}} : {1'b0, {(TAP_BITS-1){1'b1}}};
        end else begin
          taps[tap] <= updated[TAP_BITS-1:0];
        end
      end
    end
  end

  always_comb begin
    store_entry = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      applied_taps[8*tap +: 8]                 = taps[tap][TAP_BITS-1 -: 8];
      store_entry[STORE_BITS*tap +: STORE_BITS] = taps[tap][TAP_BITS-1 -: STORE_BITS];
    end
  end

endmodule
