// ============================================================================
// brx_elastic_buffer.sv  Sixteen-entry lane-to-core elastic buffer
// ============================================================================

module brx_elastic_buffer (
  input  logic        lane_clk,
  input  logic        lane_reset,
  input  logic        lane_flush,
  input  logic        scan_en,
  input  logic        write_request,
  input  logic        write_allowed,
  input  logic        write_marker,
  input  logic [47:0] write_data,
  input  logic        core_clk,
  input  logic        core_flush,
  input  logic        read,
  output logic        empty,
  output logic        head_marker,
  output logic [47:0] head_data,
  output logic        next_marker,
  output logic [15:0] next_sequence,
  output logic        overflow_seen
);

  localparam int DEPTH = 16;

  logic [4:0] read_pointer;
  logic [4:0] read_gray;

  // ==========================================================================
  // Write side (lane clock)
  // ==========================================================================

  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] read_gray_seen;
  logic [4:0] write_pointer_next;
  logic       full;
  logic       write_fire;
  logic       overflow;

  brx_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk   (lane_clk),
    .clear (lane_flush),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign full               = (write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]});
  assign write_fire         = write_request & write_allowed & ~full;
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge lane_clk) begin
    if (lane_flush) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_fire) begin
      write_pointer <= write_pointer_next;
      write_gray    <= gray(write_pointer_next);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_reset || lane_flush) begin
      overflow <= 1'b0;
    end else if (write_request && write_allowed && full) begin
      overflow <= 1'b1;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [48:0] entries [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [48:0] stored;

    brx_clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (write_fire && write_pointer[3:0] == index),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {write_marker, write_data};
    end

    assign entries[index] = stored;
  end

  // ==========================================================================
  // Read side (core clock)
  // ==========================================================================

  logic [4:0] write_gray_seen;
  logic [4:0] read_pointer_next;

  brx_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk   (core_clk),
    .clear (core_flush),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  brx_sync u_overflow_sync (
    .clk   (core_clk),
    .clear (1'b0),
    .d     (overflow),
    .q     (overflow_seen)
  );

  assign empty             = (write_gray_seen == read_gray);
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read) begin
      read_pointer <= read_pointer_next;
      read_gray    <= gray(read_pointer_next);
    end
  end

  // The head is read straight from the lane-domain registers. An entry is
  // written at least two lane cycles before its pointer is seen here.
  logic [3:0] next_index;

  assign {head_marker, head_data} = entries[read_pointer[3:0]];

  assign next_index    = read_pointer_next[3:0];
  assign next_marker   = entries[next_index][48];
  assign next_sequence = entries[next_index][15:0];

  function automatic logic [4:0] gray(logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

endmodule
