// ============================================================================
// fakeregfile_128x64.sv   Behavioral model of the two-port regfile macro
// ============================================================================

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Both ports use nonblocking updates, so a read of the row being written
  // on the same edge returns the old contents.
  always_ff @(posedge wclk) begin
    if (wen_in) memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always_ff @(posedge rclk) begin
    if (ren_in) rdata_out <= memory[raddr_in];
  end

endmodule
