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

  // The acknowledger and both synchronizers have no reset. A reset that
  // cleared them mid-handshake would drop the acknowledgement for a cycle
  // and let a waiting requester on the other side run early.
  brx_sync u_request_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (remote_request),
    .q     (remote_request_seen)
  );

  brx_sync u_acknowledge_sync (
    .clk   (clk),
    .clear (1'b0),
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
    acknowledge <= remote_request_seen;
  end

  // ==========================================================================
  // Pointer control
  // ==========================================================================

  // A requester stops at once but zeroes its pointer only after the other
  // side acknowledges. Zeroing earlier lets the zero pointer overtake the
  // request through the synchronizers, and the reader then sees stale words.
  assign flush  = remote_request_seen | acknowledge | (request & remote_acknowledge_seen);
  assign active = ~reset & ~request & ~waiting & ~remote_request_seen & ~acknowledge;

endmodule
