// ============================================================================
// brx_context_fifo.sv  Trained contexts waiting for the output job
// ============================================================================

module brx_context_fifo
  import brx_burst_pkg::*;
(
  input  logic     clk,
  input  logic     reset,
  input  logic     clear,
  input  logic     push,
  input  context_t push_data,
  input  logic     pop,
  output logic     valid,
  output context_t head,
  output logic     more,
  output context_t next_head
);

  localparam int DEPTH = 8;

  context_t   entries [DEPTH];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;

  assign valid = count != 4'd0;
  assign head  = entries[read_pointer];
  assign more  = count > 4'd1;

  assign next_head = entries[read_pointer + 3'd1];

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 3'd1;
      if (pop) read_pointer <= read_pointer + 3'd1;
      count <= count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) entries[write_pointer] <= push_data;
  end

endmodule
