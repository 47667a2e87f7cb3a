// ============================================================================
// brx_descriptor_fifo.sv  Queue of accepted burst descriptors
// ============================================================================

module brx_descriptor_fifo
  import brx_burst_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  descriptor_t push_data,
  input  logic        pop,
  output logic        valid,
  output logic        full,
  output descriptor_t head,
  output logic        more,
  output descriptor_t next_head
);

  localparam int DEPTH = 4;

  descriptor_t entries [DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;

  assign valid = count != 3'd0;
  assign full  = count == 3'(DEPTH);
  assign head  = entries[read_pointer];
  assign more  = count > 3'd1;

  assign next_head = entries[read_pointer + 2'd1];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 2'd1;
      if (pop) read_pointer <= read_pointer + 2'd1;
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) entries[write_pointer] <= push_data;
  end

endmodule
