// ============================================================================
// brx_pkg.sv          Shared parameters of the burst receiver
// ============================================================================

package brx_pkg;

  // Equalizer size
  localparam int TAPS        = 6;
  localparam int WINDOW      = 8 + TAPS - 1;
  localparam int GRAD_BITS   = 9;
  localparam int TAP_BITS    = 16;
  localparam int STORE_BITS  = (64 / TAPS > 16) ? 16 : 64 / TAPS;

  // Lane format
  localparam logic [31:0] MARKER_PATTERN = 32'hF6A1_3C5D;
  localparam int          MARKER_PERIOD  = 2048;
  localparam logic [30:0] LANE_SEED [4]  = '{31'h0A5F_3C21, 31'h1B64_7D32,
                                             31'h2C71_8E43, 31'h3D8E_9F54};

  // Scheduler
  localparam int REPLAY_LAG   = 224;
  localparam int HOLD_WINDOW  = 10;
  localparam int RATE_STEP    = 486;
  localparam int RATE_MOD     = 625;

  // Register defaults
  localparam logic [3:0]  MU_SHIFT_RESET       = 4'd4;
  localparam logic [14:0] TARGET_AMP_RESET     = 15'd1024;
  localparam logic [3:0]  REL_SHIFT_RESET      = 4'd7;
  localparam logic [31:0] DELIMITER_RESET      = 32'h1E3A_6CB5;
  localparam logic [7:0]  CORR_THRESHOLD_RESET = 8'd160;

endpackage
