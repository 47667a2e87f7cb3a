// ============================================================================
// brx_read_side.sv    Core-side reader of the elastic buffer
// ============================================================================

module brx_read_side (
  input  logic        clk,
  input  logic        reset,
  input  logic        seek,
  input  logic [15:0] target,
  input  logic        release_hold,
  input  logic        rd_strobe,
  input  logic        locked,
  input  logic        active,
  input  logic        empty,
  input  logic        head_marker,
  input  logic [47:0] head_data,
  input  logic        next_marker,
  input  logic [15:0] next_sequence,
  output logic        read,
  output logic        lane_ok,
  output logic        mk_valid,
  output logic [15:0] mk_seq,
  output logic        hold,
  output logic [47:0] rd_data,
  output logic        rd_marker
);

  typedef enum logic [1:0] {
    DISCARD = 2'd0,
    SEEK    = 2'd1,
    HOLD    = 2'd2,
    RUN     = 2'd3
  } state_t;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic        seek_pin;
  logic [15:0] target_pin;
  logic        release_pin;
  logic        strobe_pin;

  always_ff @(posedge clk) begin
    if (reset) begin
      seek_pin    <= 1'b0;
      release_pin <= 1'b0;
      strobe_pin  <= 1'b0;
    end else begin
      seek_pin    <= seek;
      release_pin <= release_hold;
      strobe_pin  <= rd_strobe;
    end
  end

  always_ff @(posedge clk) begin
    target_pin <= target;
  end

  // ==========================================================================
  // Read state
  // ==========================================================================

  state_t state;
  state_t state_next;
  logic   available;
  logic   marker_at_head;
  logic   target_at_head;
  logic   take;
  logic   fetch;
  logic   report;

  assign available = active & ~empty;
  assign take      = strobe_pin & ((state == RUN) | ((state == HOLD) & release_pin));
  assign fetch     = take & available;

  always_comb begin
    state_next = state;
    read       = 1'b0;
    report     = 1'b0;
    case (state)
      DISCARD: begin
        read   = available;
        report = available & marker_at_head;
        if (seek_pin) begin
          state_next = SEEK;
        end
      end
      SEEK: begin
        if (available && target_at_head) begin
          state_next = HOLD;
        end else begin
          read   = available;
          report = available & marker_at_head;
        end
      end
      HOLD: begin
        read = fetch;
        if (release_pin) begin
          state_next = RUN;
        end
      end
      RUN: begin
        read = fetch;
      end
      default: begin
        state_next = DISCARD;
      end
    endcase
    if (!seek_pin) begin
      state_next = DISCARD;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state    <= DISCARD;
      hold     <= 1'b0;
      mk_valid <= 1'b0;
    end else begin
      state    <= state_next;
      hold     <= (state_next == HOLD);
      mk_valid <= report;
    end
  end

  // ==========================================================================
  // Head flags
  // ==========================================================================

  // The marker flag and the target match of the head are registered one edge
  // ahead, from the entry at the read pointer or the one after it, which
  // keeps the decision logic off the paths from the buffer entries. An entry
  // is stable for a full core cycle before its write pointer is seen here.
  always_ff @(posedge clk) begin
    if (read) begin
      marker_at_head <= next_marker;
      target_at_head <= next_marker & (next_sequence == target_pin);
    end else begin
      marker_at_head <= head_marker;
      target_at_head <= head_marker & (head_data[15:0] == target_pin);
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      mk_seq <= '0;
    end else if (report) begin
      mk_seq <= head_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_marker <= 1'b0;
    end else if (fetch) begin
      rd_marker <= head_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      rd_data <= head_data;
    end
  end

  // ==========================================================================
  // Underflow and lane status
  // ==========================================================================

  logic underflow;

  always_ff @(posedge clk) begin
    if (reset || !seek_pin) begin
      underflow <= 1'b0;
    end else if (take && !available) begin
      underflow <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_ok <= 1'b0;
    end else begin
      lane_ok <= locked & active & ~underflow;
    end
  end

endmodule
