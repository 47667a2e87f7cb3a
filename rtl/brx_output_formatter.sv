// ============================================================================
// brx_output_formatter.sv  Payload words on the symbol output
// ============================================================================

module brx_output_formatter (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,

  input  logic         word_valid,
  input  logic         word_first,
  input  logic [127:0] symbols,

  input  logic         found,
  input  logic [2:0]   found_word,
  input  logic [4:0]   found_position,
  input  logic [7:0]   onu,
  input  logic [15:0]  length,

  output logic [127:0] sym_data,
  output logic         sym_valid,
  output logic         sym_start,
  output logic [7:0]   sym_onu
);

  // ==========================================================================
  // Delay to the fourth edge
  // ==========================================================================

  logic [2:0][127:0] delay_data;
  logic [2:0]        delay_valid;
  logic [2:0][3:0]   delay_index;
  logic [3:0]        index;
  logic [3:0]        index_count;

  assign index = word_first ? 4'd0 : index_count;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      delay_valid <= '0;
      index_count <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], word_valid};
      if (word_valid && index != 4'hF) index_count <= index + 4'd1;
    end
    delay_data  <= {delay_data[1:0], symbols};
    delay_index <= {delay_index[1:0], index};
  end

  // ==========================================================================
  // Payload selection
  // ==========================================================================

  logic [127:0] last_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  remaining;
  logic         sending;
  logic         start;
  logic         emit;

  assign pair  = {delay_data[2], last_word} >> (4 * found_position);
  assign start = delay_valid[2] & ~sending & found & (delay_index[2] == 4'(found_word) + 4'd2);
  assign emit  = start | (delay_valid[2] & sending);

  always_ff @(posedge clk) begin
    if (delay_valid[2]) last_word <= delay_data[2];
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      sending   <= 1'b0;
      remaining <= '0;
    end else if (start) begin
      sending   <= length != 16'd1;
      remaining <= length - 16'd1;
    end else if (emit) begin
      sending   <= remaining != 16'd1;
      remaining <= remaining - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear || !emit) begin
      sym_data  <= '0;
      sym_valid <= 1'b0;
      sym_start <= 1'b0;
      sym_onu   <= '0;
    end else begin
      sym_data  <= pair[127:0];
      sym_valid <= 1'b1;
      sym_start <= start;
      sym_onu   <= onu;
    end
  end

endmodule
