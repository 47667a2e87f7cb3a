// ============================================================================
// brx_correlator.sv   Delimiter search over the output words
// ============================================================================

module brx_correlator (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic         word_first,
  input  logic [127:0] symbols,
  input  logic [3:0]   window,
  input  logic [31:0]  delimiter,
  input  logic [7:0]   threshold,

  output logic         found,
  output logic [2:0]   found_word,
  output logic [4:0]   found_position,
  output logic         flag_lost
);

  // ==========================================================================
  // Word index in the burst
  // ==========================================================================

  logic [3:0] index;
  logic [3:0] index_count;
  logic       judge;
  logic       searching;

  assign index     = word_first ? 4'd0 : index_count;
  assign searching = word_valid & (index <= window);
  assign judge     = searching & (index != 4'd0);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      index_count <= '0;
    end else if (word_valid && index != 4'hF) begin
      index_count <= index + 4'd1;
    end
  end

  // ==========================================================================
  // Half sums
  // ==========================================================================

  logic gated_clk;

  brx_clock_gate u_gate (
    .clk         (clk),
    .enable      (searching),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Term k of position p is +r or -r. With x = 1 when the hard decision
  // disagrees with delimiter bit k, the term is (r xor xxx) - 7x.
  logic [127:0]         previous;
  logic [255:0]         span;
  logic [31:0][1:0][7:0] half;

  assign span = {symbols, previous};

  always_ff @(posedge gated_clk) begin
    previous <= symbols;
    for (int position = 0; position < 32; position++) begin
      for (int part = 0; part < 2; part++) begin
        logic [6:0] magnitude;
        logic [4:0] disagree;
        magnitude = '0;
        disagree  = '0;
        for (int k = 16*part; k < 16*part + 16; k++) begin
          logic [3:0] code;
          logic       flip;
          code      = span[4*(position+k) +: 4];
          flip      = code[3] ^ delimiter[k];
          magnitude = magnitude + 7'(code[2:0] ^ {3{flip}});
          disagree  = disagree + 5'(flip);
        end
        half[position][part] <= 8'(magnitude) + 8'(disagree) - {disagree, 3'b000};
      end
    end
  end

  // ==========================================================================
  // Threshold and first hit
  // ==========================================================================

  logic        stage1_valid;
  logic        stage1_last;
  logic [2:0]  stage1_word;
  logic        stage2_valid;
  logic        stage2_last;
  logic [2:0]  stage2_word;
  logic [31:0] hits;
  logic        lost;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= judge;
      stage2_valid <= stage1_valid;
    end

    stage1_last <= index == window;
    stage1_word <= 3'(index - 4'd1);
    stage2_last <= stage1_last;
    stage2_word <= stage1_word;

    for (int position = 0; position < 32; position++) begin
      logic signed [8:0] score;
      score          = $signed({half[position][0][7], half[position][0]})
                     + $signed({half[position][1][7], half[position][1]});
      hits[position] <= score >= $signed({1'b0, threshold});
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear || (word_valid && word_first)) begin
      found <= 1'b0;
      lost  <= 1'b0;
    end else if (stage2_valid && !found && !lost) begin
      if (|hits) begin
        found       <= 1'b1;
        found_word  <= stage2_word;
      end else if (stage2_last) begin
        lost <= 1'b1;
      end
    end

    if (stage2_valid && !found && !lost) begin
      for (int position = 31; position >= 0; position--) begin
        if (hits[position]) found_position <= 5'(position);
      end
    end
  end

  assign flag_lost = stage2_valid & ~found & ~lost & ~|hits & stage2_last;

endmodule
