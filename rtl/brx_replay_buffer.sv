// ============================================================================
// brx_replay_buffer.sv  Replay buffer on six regfile macros
// ============================================================================

module brx_replay_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [191:0] write_data,
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  output logic [191:0] read_data
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [1:0]   write_bank;
  logic [6:0]   write_row;
  logic [191:0] write_word;
  logic [1:0]   read_bank;
  logic [6:0]   read_row;
  logic         read_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank <= '0;
      read_bank  <= '0;
    end else begin
      write_bank <= {write_valid & write_address[7], write_valid & ~write_address[7]};
      read_bank  <= {read_valid & read_address[7], read_valid & ~read_address[7]};
    end
  end

  always_ff @(posedge clk) begin
    write_row  <= write_address[6:0];
    write_word <= write_data;
    read_row   <= read_address[6:0];
    read_high  <= read_bank[1];
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [1:0][191:0] bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slice = 0; slice < 3; slice++) begin : g_slice
      fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .waddr_in  (write_row),
        .wen_in    (write_bank[bank]),
        .wdata_in  (write_word[64*slice +: 64]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .raddr_in  (read_row),
        .ren_in    (read_bank[bank]),
        .rdata_out (bank_data[bank][64*slice +: 64])
      );
    end
  end

  assign read_data = read_high ? bank_data[1] : bank_data[0];

endmodule
