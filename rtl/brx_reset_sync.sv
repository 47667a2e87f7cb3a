// ============================================================================
// brx_reset_sync.sv   Core reset synchronizer and distribution
// ============================================================================

module brx_reset_sync (
  input  logic clk,
  input  logic core_rst_n,
  output logic partition_rst_n,
  output logic top_rst_n
);

  logic synced_n;

  brx_sync u_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (core_rst_n),
    .q     (synced_n)
  );

  // The partitions register partition_rst_n once at their pins, so the top
  // takes its own reset one register later to leave reset on the same edge.
  always_ff @(posedge clk) begin
    partition_rst_n <= synced_n;
    top_rst_n       <= partition_rst_n;
  end

endmodule
