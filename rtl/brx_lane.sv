// ============================================================================
// brx_lane.sv         Lane partition
// ============================================================================

module brx_lane
  import brx_pkg::*;
(
  input  logic                lane_rclk,
  input  logic                lane_rst_n,
  input  logic [47:0]         lane_data,
  input  logic [1:0]          lane_id,
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]          scan_out,
  input  logic                seek,
  input  logic [15:0]         target,
  input  logic                hold_release,
  input  logic                rd_strobe,
  output logic                lane_ok,
  output logic                mk_valid,
  output logic [15:0]         mk_seq,
  output logic                hold,
  output logic [47:0]         rd_data,
  output logic                rd_marker,
  input  logic                iss_valid,
  input  logic                iss_erase,
  input  logic [6*WINDOW-1:0] iss_window,
  input  logic [8*TAPS-1:0]   iss_taps,
  input  logic [14:0]         cfg_amp,
  input  logic [3:0]          cfg_rel_shift,
  output logic                ffe_valid,
  output logic [31:0]         ffe_sym,
  output logic [9*TAPS-1:0]   ffe_grad
);

  localparam int SUM_BITS = 13 + $clog2(TAPS);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic lane_clk;
  logic lane_rst_sync_n;
  logic lane_reset;
  logic core_rst_pin_n;
  logic core_reset;

  brx_clock_mux u_lane_clock_mux (
    .clk_func    (lane_rclk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (lane_clk)
  );

  brx_sync u_lane_reset_sync (
    .clk   (lane_clk),
    .clear (1'b0),
    .d     (lane_rst_n),
    .q     (lane_rst_sync_n)
  );

  assign lane_reset = ~lane_rst_sync_n;

  always_ff @(posedge core_clk) begin
    core_rst_pin_n <= core_rst_n;
  end

  assign core_reset = ~core_rst_pin_n;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Lane pipeline
  // ==========================================================================

  logic [47:0] word;
  logic        locked;
  logic        entry_valid;
  logic        entry_marker;
  logic [47:0] entry_data;

  brx_lane_capture u_capture (
    .clk       (lane_clk),
    .lane_data (lane_data),
    .word      (word)
  );

  brx_marker_lock u_lock (
    .clk          (lane_clk),
    .reset        (lane_reset),
    .lane_id      (lane_id),
    .word         (word),
    .locked       (locked),
    .entry_valid  (entry_valid),
    .entry_marker (entry_marker),
    .entry_data   (entry_data)
  );

  // ==========================================================================
  // Flush handshake
  // ==========================================================================

  logic lane_request;
  logic lane_acknowledge;
  logic lane_flush;
  logic lane_active;
  logic core_request;
  logic core_acknowledge;
  logic core_flush;
  logic core_active;
  logic overflow_seen;

  brx_flush_handshake u_lane_handshake (
    .clk                (lane_clk),
    .reset              (lane_reset),
    .overflow           (1'b0),
    .remote_request     (core_request),
    .remote_acknowledge (core_acknowledge),
    .request            (lane_request),
    .acknowledge        (lane_acknowledge),
    .flush              (lane_flush),
    .active             (lane_active)
  );

  brx_flush_handshake u_core_handshake (
    .clk                (core_clk),
    .reset              (core_reset),
    .overflow           (overflow_seen),
    .remote_request     (lane_request),
    .remote_acknowledge (lane_acknowledge),
    .request            (core_request),
    .acknowledge        (core_acknowledge),
    .flush              (core_flush),
    .active             (core_active)
  );

  // ==========================================================================
  // Elastic buffer and read side
  // ==========================================================================

  logic        locked_seen;
  logic        read;
  logic        empty;
  logic        head_marker;
  logic [47:0] head_data;
  logic        next_marker;
  logic [15:0] next_sequence;

  brx_elastic_buffer u_buffer (
    .lane_clk      (lane_clk),
    .lane_reset    (lane_reset),
    .lane_flush    (lane_flush),
    .scan_en       (scan_en),
    .write_request (entry_valid),
    .write_allowed (lane_active),
    .write_marker  (entry_marker),
    .write_data    (entry_data),
    .core_clk      (core_clk),
    .core_flush    (core_flush),
    .read          (read),
    .empty         (empty),
    .head_marker   (head_marker),
    .head_data     (head_data),
    .next_marker   (next_marker),
    .next_sequence (next_sequence),
    .overflow_seen (overflow_seen)
  );

  brx_sync u_lock_sync (
    .clk   (core_clk),
    .clear (1'b0),
    .d     (locked),
    .q     (locked_seen)
  );

  brx_read_side u_read (
    .clk           (core_clk),
    .reset         (core_reset),
    .seek          (seek),
    .target        (target),
    .release_hold  (hold_release),
    .rd_strobe     (rd_strobe),
    .locked        (locked_seen),
    .active        (core_active),
    .empty         (empty),
    .head_marker   (head_marker),
    .head_data     (head_data),
    .next_marker   (next_marker),
    .next_sequence (next_sequence),
    .read          (read),
    .lane_ok       (lane_ok),
    .mk_valid      (mk_valid),
    .mk_seq        (mk_seq),
    .hold          (hold),
    .rd_data       (rd_data),
    .rd_marker     (rd_marker)
  );

  // ==========================================================================
  // FFE, slicer and LMS
  // ==========================================================================

  logic                     sum_valid;
  logic                     sum_erase;
  logic [7:0][SUM_BITS-1:0] sums;
  logic [WINDOW-1:0][5:0]   sum_window;
  logic                     slice_valid;
  logic [7:0][3:0]          symbols;
  logic [7:0]               error_positive;
  logic [7:0]               error_negative;
  logic [WINDOW-1:0][5:0]   slice_window;

  brx_ffe #(
    .SUM_BITS (SUM_BITS)
  ) u_ffe (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .iss_valid  (iss_valid),
    .iss_erase  (iss_erase),
    .iss_window (iss_window),
    .iss_taps   (iss_taps),
    .sum_valid  (sum_valid),
    .sum_erase  (sum_erase),
    .sums       (sums),
    .sum_window (sum_window)
  );

  brx_slicer #(
    .SUM_BITS (SUM_BITS)
  ) u_slicer (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .cfg_amp        (cfg_amp),
    .cfg_rel_shift  (cfg_rel_shift),
    .sum_valid      (sum_valid),
    .sum_erase      (sum_erase),
    .sums           (sums),
    .sum_window     (sum_window),
    .slice_valid    (slice_valid),
    .symbols        (symbols),
    .error_positive (error_positive),
    .error_negative (error_negative),
    .slice_window   (slice_window)
  );

  brx_lms u_lms (
    .clk            (core_clk),
    .reset          (core_reset),
    .slice_valid    (slice_valid),
    .symbols        (symbols),
    .error_positive (error_positive),
    .error_negative (error_negative),
    .slice_window   (slice_window),
    .ffe_valid      (ffe_valid),
    .ffe_sym        (ffe_sym),
    .ffe_grad       (ffe_grad)
  );

endmodule
