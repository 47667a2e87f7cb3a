// ============================================================================
// brx_flush_handshake.sv  Flush requester and acknowledger of one side
// ============================================================================

module brx_flush_handshake (
  input  logic clk,
  input  logic reset,
  input  logic overflow,
  input  logic remote_request,
  input  logic remote_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic flush,
  output logic active
);

  logic remote_request_seen;
  logic remote_acknowledge_seen;
  logic waiting;

  brx_sync u_request_sync (
    .clk   (clk),
    .clear (reset),
    .d     (remote_request),
    .q     (remote_request_seen)
  );

  brx_sync u_acknowledge_sync (
    .clk   (clk),
    .clear (reset),
    .d     (remote_acknowledge),
    .q     (remote_acknowledge_seen)
  );

  // ==========================================================================
  // Requester
  // ==========================================================================

  // REQ is request high, WAIT is waiting high, RUN is both low
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b1;
      waiting <= 1'b0;
    end else if (request) begin
      if (remote_acknowledge_seen) begin
        request <= 1'b0;
        waiting <= 1'b1;
      end
    end else if (waiting) begin
      if (!remote_acknowledge_seen) begin
        waiting <= 1'b0;
      end
    end else if (overflow) begin
      request <= 1'b1;
    end
  end

  // ==========================================================================
  // Acknowledger
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= remote_request_seen;
    end
  end

  assign flush  = reset | request | remote_request_seen | acknowledge;
  assign active = ~reset & ~request & ~waiting & ~remote_request_seen & ~acknowledge;

endmodule
