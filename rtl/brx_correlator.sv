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

  // Rows left after each level of 3:2 compression, three rows giving two
  function automatic int rows_at(int start, int level);
    int count;
    count = start;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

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
  // Symbol fields
  // ==========================================================================

  logic gated_clk;

  brx_clock_gate u_gate (
    .clk         (clk),
    .enable      (searching),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic [127:0]     previous;
  logic [255:0]     span;
  logic [63:0]      hard;
  logic [63:0][2:0] reliability;

  assign span = {symbols, previous};

  always_comb begin
    for (int symbol = 0; symbol < 64; symbol++) begin
      hard[symbol]        = span[4*symbol+3];
      reliability[symbol] = span[4*symbol +: 3];
    end
  end

  // ==========================================================================
  // Agreement sums
  // ==========================================================================

  // C(n) = 2A - R, where A sums the reliabilities of the symbols whose hard
  // decision matches the delimiter bit and R sums all 32 reliabilities.
  // Every level writes its full-adder outputs inverted, as the kit's FAx1
  // does, and the next level takes them as they are. Rows that skip a level
  // are inverted to match.
  // The terms enter inverted and the two rows leave inverted.
  localparam int AGREE_LEVELS = 8;

  logic [31:0][1:0][7:0] agree_rows;
  logic [31:0][7:0]      agree_sum;
  logic [31:0][7:0]      agree_carry;

  for (genvar position = 0; position < 32; position++) begin : g_agree
    /* verilator lint_off UNUSEDSIGNAL */
    logic [AGREE_LEVELS:0][31:0][7:0] rows;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar k = 0; k < 32; k++) begin : g_term
      logic agree;
      assign agree      = hard[position+k] ~^ delimiter[k];
      assign rows[0][k] = ~{5'd0, reliability[position+k] & {3{agree}}};
    end

    for (genvar level = 0; level < AGREE_LEVELS; level++) begin : g_level
      localparam int COUNT   = rows_at(32, level);
      localparam int NEXT    = rows_at(32, level + 1);
      localparam int TRIPLES = COUNT / 3;
      localparam bit FILL    = level % 2 == 1;

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_adder
        logic [7:0] a;
        logic [7:0] b;
        logic [7:0] c;
        logic [7:0] carry_n;
        assign a       = rows[level][3*triple];
        assign b       = rows[level][3*triple+1];
        assign c       = rows[level][3*triple+2];
        assign carry_n = ~((a & b) | (a & c) | (b & c));
        assign rows[level+1][2*triple]   = ~(a ^ b ^ c);
        assign rows[level+1][2*triple+1] = {carry_n[6:0], FILL};
      end

      for (genvar left = 3*TRIPLES; left < COUNT; left++) begin : g_pass
        assign rows[level+1][2*TRIPLES+left-3*TRIPLES] = ~rows[level][left];
      end

      for (genvar unused = NEXT; unused < 32; unused++) begin : g_unused
        assign rows[level+1][unused] = '0;
      end
    end

    assign agree_rows[position][0] = rows[AGREE_LEVELS][0];
    assign agree_rows[position][1] = rows[AGREE_LEVELS][1];
  end

  // ==========================================================================
  // Reliability prefix sums
  // ==========================================================================

  // running[j] sums the reliabilities of symbols 0 to j of the newest word
  logic [5:0][31:0][7:0] scan;
  logic [31:0][7:0]      running;
  logic [31:0][7:0]      prefix;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0][7:0]      prefix_before;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]           total_negative;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      scan[0][j] = {5'd0, symbols[4*j +: 3]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < 32; j++) begin
        if (((j >> level) & 1) == 1) begin
          scan[level+1][j] = scan[level][j] + scan[level][((j >> level) << level) - 1];
        end else begin
          scan[level+1][j] = scan[level][j];
        end
      end
    end
    running = scan[5];
  end

  always_ff @(posedge gated_clk) begin
    previous <= symbols;
    for (int position = 0; position < 32; position++) begin
      agree_sum[position]   <= agree_rows[position][0];
      agree_carry[position] <= agree_rows[position][1];
    end
    prefix         <= running;
    prefix_before  <= prefix;
    total_negative <= -11'(prefix[31]);
  end

  // ==========================================================================
  // Threshold
  // ==========================================================================

  // hit when 2A + before(p) - newest(p) - total - threshold >= 0 in 11 bits,
  // with before and newest the prefix sums ahead of position p in the
  // judged word and in the word after it, and total the judged word's sum.
  // The two ones below the A rows make up for the inverted rows.
  localparam int SCORE_LEVELS = 3;

  logic [31:0] score_hit;

  for (genvar position = 0; position < 32; position++) begin : g_score
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SCORE_LEVELS:0][5:0][10:0] rows;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [10:0] total;

    assign rows[0][0] = {2'd0, ~agree_sum[position], 1'b1};
    assign rows[0][1] = {2'd0, ~agree_carry[position], 1'b1};
    if (position == 0) begin : g_first
      assign rows[0][2] = '0;
      assign rows[0][3] = '1;
    end else begin : g_later
      assign rows[0][2] = 11'(prefix_before[position-1]);
      assign rows[0][3] = ~11'(prefix[position-1]);
    end
    assign rows[0][4] = total_negative;
    assign rows[0][5] = ~11'(threshold);

    for (genvar level = 0; level < SCORE_LEVELS; level++) begin : g_level
      localparam int COUNT   = rows_at(6, level);
      localparam int NEXT    = rows_at(6, level + 1);
      localparam int TRIPLES = COUNT / 3;
      localparam bit FILL    = level % 2 == 0;

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_adder
        logic [10:0] a;
        logic [10:0] b;
        logic [10:0] c;
        logic [10:0] carry_n;
        assign a       = rows[level][3*triple];
        assign b       = rows[level][3*triple+1];
        assign c       = rows[level][3*triple+2];
        assign carry_n = ~((a & b) | (a & c) | (b & c));
        assign rows[level+1][2*triple]   = ~(a ^ b ^ c);
        assign rows[level+1][2*triple+1] = {carry_n[9:0], FILL};
      end

      for (genvar left = 3*TRIPLES; left < COUNT; left++) begin : g_pass
        assign rows[level+1][2*TRIPLES+left-3*TRIPLES] = ~rows[level][left];
      end

      for (genvar unused = NEXT; unused < 6; unused++) begin : g_unused
        assign rows[level+1][unused] = '0;
      end
    end

    // The last level leaves both rows inverted
    assign total               = ~rows[SCORE_LEVELS][0] + ~rows[SCORE_LEVELS][1];
    assign score_hit[position] = ~total[10];
  end

  // ==========================================================================
  // First hit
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
    hits        <= score_hit;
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
