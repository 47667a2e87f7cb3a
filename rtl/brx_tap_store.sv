// ============================================================================
// brx_tap_store.sv    Tap store macro with its request arbiter
// ============================================================================

module brx_tap_store (
  input  logic        clk,
  input  logic        reset,

  input  logic        writeback_request,
  input  logic [7:0]  writeback_onu,
  input  logic [63:0] writeback_entry,
  input  logic        read_request,
  input  logic [7:0]  read_onu,
  input  logic        config_request,
  input  logic [7:0]  config_onu,
  input  logic [63:0] config_entry,

  output logic        writeback_grant,
  output logic        read_grant,
  output logic        config_grant,
  output logic [63:0] read_entry
);

  // Write-back first, then the burst read, then the configuration write
  assign writeback_grant = writeback_request;
  assign read_grant      = read_request & ~writeback_request;
  assign config_grant    = config_request & ~writeback_request & ~read_request;

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= writeback_request | read_request | config_request;
    end

    port_write <= ~read_grant;

    if (writeback_grant) begin
      port_address <= writeback_onu;
      port_data    <= writeback_entry;
    end else if (read_grant) begin
      port_address <= read_onu;
    end else begin
      port_address <= config_onu;
      port_data    <= config_entry;
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (port_enable),
    .we_in   (port_write),
    .addr_in (port_address),
    .wd_in   (port_data),
    .rd_out  (read_entry)
  );

endmodule
