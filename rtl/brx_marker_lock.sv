// ============================================================================
// brx_marker_lock.sv  Marker lock and L2 word register
// ============================================================================

module brx_marker_lock
  import brx_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  lane_id,
  input  logic [47:0] word,
  output logic        locked,
  output logic        entry_valid,
  output logic        entry_marker,
  output logic [47:0] entry_data
);

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    CONFIRM = 2'd1,
    LOCKED  = 2'd2
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [10:0] count;
  logic [1:0]  misses;
  logic [15:0] last_sequence;

  // ==========================================================================
  // Slot and match
  // ==========================================================================

  logic        match;
  logic        slot;
  logic [15:0] sequence_next;

  assign match         = (word[47:16] == MARKER_PATTERN);
  assign slot          = (count == 11'(MARKER_PERIOD - 1));
  assign sequence_next = match ? word[15:0] : last_sequence + 16'd1;

  // ==========================================================================
  // Lock state
  // ==========================================================================

  logic write_next;

  always_comb begin
    state_next = state;
    write_next = 1'b0;
    case (state)
      HUNT: begin
        if (match) begin
          state_next = CONFIRM;
        end
      end
      CONFIRM: begin
        if (slot) begin
          state_next = match ? LOCKED : HUNT;
          write_next = match;
        end
      end
      LOCKED: begin
        write_next = 1'b1;
        if (slot && !match && misses == 2'd2) begin
          state_next = HUNT;
          write_next = 1'b0;
        end
      end
      default: begin
        state_next = HUNT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= HUNT;
      locked      <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      state       <= state_next;
      locked      <= (state_next == LOCKED);
      entry_valid <= write_next;
    end
  end

  // ==========================================================================
  // Word count and sequence number
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (state == HUNT) begin
      count <= '0;
    end else begin
      count <= count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CONFIRM) begin
      misses <= '0;
    end else if (slot) begin
      misses <= match ? 2'd0 : misses + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      last_sequence <= sequence_next;
    end
  end

  // ==========================================================================
  // Descrambler and L2 word
  // ==========================================================================

  logic        restart;
  logic [47:0] clear_word;

  assign restart = (state == HUNT) ? match : slot;

  brx_descrambler u_descrambler (
    .clk        (clk),
    .lane_id    (lane_id),
    .restart    (restart),
    .word       (word),
    .clear_word (clear_word)
  );

  always_ff @(posedge clk) begin
    entry_marker <= slot;
    if (slot) begin
      entry_data <= {MARKER_PATTERN, sequence_next};
    end else begin
      entry_data <= clear_word;
    end
  end

endmodule
