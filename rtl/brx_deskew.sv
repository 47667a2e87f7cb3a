// ============================================================================
// brx_deskew.sv       Lane alignment on one marker
// ============================================================================

module brx_deskew
  import brx_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic [3:0]       lane_ok,
  input  logic [3:0]       mk_valid,
  input  logic [3:0][15:0] mk_seq,
  input  logic [3:0]       hold,
  input  logic             check_fail,

  output logic             seek,
  output logic [15:0]      target,
  output logic             release_pulse,
  output logic             run,
  output logic [15:0]      align_seq,

  output logic             release_go,
  output logic             restart,
  output logic             flag_alignment,
  output logic             flag_marker
);

  // seek and run together encode WAIT (00), SEEK (10) and RUN (11)
  logic       seeking;
  logic [3:0] noted;
  logic [3:0] window_count;

  // ==========================================================================
  // WAIT
  // ==========================================================================

  logic [3:0]  fresh;
  logic        complete;
  logic [15:0] report_seq;

  assign fresh    = mk_valid & ~noted;
  assign complete = ~seek & (&(lane_ok & (noted | mk_valid)));

  always_comb begin
    report_seq = mk_seq[0];
    for (int lane = 3; lane >= 0; lane--) begin
      if (fresh[lane]) report_seq = mk_seq[lane];
    end
  end

  // ==========================================================================
  // SEEK and RUN
  // ==========================================================================

  logic [3:0] reached;
  logic       lanes_down;
  logic       window_end;
  logic       seek_fail;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      // Only the sign of the modulo difference is used
      /* verilator lint_off UNUSEDSIGNAL */
      logic [15:0] ahead;
      /* verilator lint_on UNUSEDSIGNAL */
      ahead         = mk_seq[lane] - target;
      reached[lane] = mk_valid[lane] & ~ahead[15];
    end
  end

  assign seeking    = seek & ~run;
  assign lanes_down = ~&lane_ok;
  assign window_end = window_count == 4'(HOLD_WINDOW - 1);
  assign seek_fail  = seeking & (lanes_down | (|reached) | (window_end & ~&hold));
  assign release_go = seeking & ~lanes_down & ~|reached & window_end & (&hold);

  assign restart        = run & (lanes_down | check_fail);
  assign flag_alignment = restart;
  assign flag_marker    = run & check_fail;

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      seek          <= 1'b0;
      run           <= 1'b0;
      noted         <= '0;
      window_count  <= '0;
      release_pulse <= 1'b0;
      target        <= '0;
      align_seq     <= '0;
    end else begin
      release_pulse <= release_go;

      if (complete) begin
        seek   <= 1'b1;
        target <= report_seq + 16'd1;
      end else if (seek_fail || restart) begin
        seek <= 1'b0;
      end

      if (release_go) begin
        run       <= 1'b1;
        align_seq <= target;
      end else if (restart) begin
        run <= 1'b0;
      end

      if (seek || complete) begin
        noted <= '0;
      end else begin
        noted <= lane_ok & (noted | mk_valid);
      end

      if (!seeking || seek_fail) begin
        window_count <= '0;
      end else if (window_count != 4'd0 || |hold) begin
        window_count <= window_count + 4'd1;
      end
    end
  end

endmodule
