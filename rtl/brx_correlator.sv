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
  // Stage clocks
  // ==========================================================================

  // Stage 1 takes every searched word. Stage 2 takes the same word one edge
  // later, so a word that follows at once does not overwrite it first.
  logic searching_late;
  logic early_clk;
  logic late_clk;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      searching_late <= 1'b0;
    end else begin
      searching_late <= searching;
    end
  end

  brx_clock_gate u_gate (
    .clk         (clk),
    .enable      (searching),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  brx_clock_gate u_gate_late (
    .clk         (clk),
    .enable      (searching_late),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  // ==========================================================================
  // Symbol fields
  // ==========================================================================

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
  // Stage 1: agreement rows
  // ==========================================================================

  // C(n) = 2A - R, where A sums the reliabilities of the symbols whose hard
  // decision matches the delimiter bit and R sums all 32 reliabilities.
  // Every level writes its full-adder outputs inverted, as the kit's FAx1
  // does, and the next level takes them as they are. Rows that skip a level
  // are inverted to match. The terms enter inverted, so the seven rows left
  // after four levels are inverted too.
  localparam int AGREE_LEVELS = 4;
  localparam int AGREE_ROWS   = rows_at(32, AGREE_LEVELS);

  logic [31:0][AGREE_ROWS-1:0][7:0] agree_rows;
  logic [31:0][AGREE_ROWS-1:0][7:0] agree_part;

  // Bits of each row that stay one whatever the symbols: the inverted zero
  // high bits of the terms and the fill bits of the carry rows. The mask
  // holds for four levels only.
  localparam logic [AGREE_ROWS-1:0][7:0] AGREE_ONES = {
    8'b1110_0001,
    8'b1100_0001,
    8'b1110_0000,
    8'b1100_0011,
    8'b1110_0000,
    8'b1100_0001,
    8'b1110_0000
  };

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

    for (genvar row = 0; row < AGREE_ROWS; row++) begin : g_out
      assign agree_rows[position][row] = rows[AGREE_LEVELS][row];
    end
  end

  // ==========================================================================
  // Stage 1: reliability prefix sums, first three levels
  // ==========================================================================

  // Level l of the scan holds, for symbol j of the newest word, the sum of
  // the reliabilities from the start of j's block of 2^l symbols up to j.
  // A sum of n 3-bit reliabilities is 3 + clog2(n) bits wide and the bits
  // above it are zero.
  localparam int SCAN_LEVELS = 5;
  localparam int SCAN_SPLIT  = 3;

  logic [SCAN_SPLIT:0][31:0][7:0]           scan_early;
  logic [SCAN_LEVELS:SCAN_SPLIT][31:0][7:0] scan_late;
  logic [31:0][7:0]                         scan_part;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      scan_early[0][j] = {5'd0, symbols[4*j +: 3]};
    end
    for (int level = 0; level < SCAN_SPLIT; level++) begin
      for (int j = 0; j < 32; j++) begin
        if (((j >> level) & 1) == 1) begin
          scan_early[level+1][j] = scan_early[level][j] + scan_early[level][((j >> level) << level) - 1];
        end else begin
          scan_early[level+1][j] = scan_early[level][j];
        end
      end
    end
  end

  always_ff @(posedge early_clk) begin
    previous <= symbols;
  end

  // Only the bits that can change are registered. The others are tied to
  // their constant after the register, because synthesis removes such
  // flip-flops and the netlist would then lack registers the RTL has.
  for (genvar position = 0; position < 32; position++) begin : g_agree_hold
    for (genvar row = 0; row < AGREE_ROWS; row++) begin : g_row
      for (genvar b = 0; b < 8; b++) begin : g_bit
        if (AGREE_ONES[row][b]) begin : g_one
          assign agree_part[position][row][b] = 1'b1;
        end else begin : g_held
          always_ff @(posedge early_clk) begin
            agree_part[position][row][b] <= agree_rows[position][row][b];
          end
        end
      end
    end
  end

  for (genvar j = 0; j < 32; j++) begin : g_scan_hold
    localparam int WIDTH = 3 + $clog2(j % 8 + 1);

    always_ff @(posedge early_clk) begin
      scan_part[j][WIDTH-1:0] <= scan_early[SCAN_SPLIT][j][WIDTH-1:0];
    end
    assign scan_part[j][7:WIDTH] = '0;
  end

  // ==========================================================================
  // Stage 2: prefix sums, last two levels
  // ==========================================================================

  logic [31:0][7:0] running;
  logic [31:0][7:0] prefix;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0][7:0] prefix_before;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    scan_late[SCAN_SPLIT] = scan_part;
    for (int level = SCAN_SPLIT; level < SCAN_LEVELS; level++) begin
      for (int j = 0; j < 32; j++) begin
        if (((j >> level) & 1) == 1) begin
          scan_late[level+1][j] = scan_late[level][j] + scan_late[level][((j >> level) << level) - 1];
        end else begin
          scan_late[level+1][j] = scan_late[level][j];
        end
      end
    end
    running = scan_late[SCAN_LEVELS];
  end

  // ==========================================================================
  // Stage 2: agreement, total and threshold
  // ==========================================================================

  // The agreement rows enter true and doubled, beside -total - 1 and
  // -threshold - 1 of the judged word, whose prefix sums are still held in
  // prefix. Ones in the free low bits of three rows cancel the two inverted
  // rows here and the inverted newest prefix of stage 3.
  localparam int SCORE_ROWS   = AGREE_ROWS + 2;
  localparam int SCORE_LEVELS = 4;

  logic [31:0][1:0][10:0] score_rows;
  logic [31:0][1:0][10:0] score_part;

  // Bits of the two rows left that never change, for four levels
  localparam logic [1:0][10:0] SCORE_ONES  = {11'b000_0000_0000, 11'b110_0000_0000};
  localparam logic [1:0][10:0] SCORE_ZEROS = {11'b100_0000_0011, 11'b000_0000_0000};

  for (genvar position = 0; position < 32; position++) begin : g_score
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SCORE_LEVELS:0][SCORE_ROWS-1:0][10:0] rows;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar row = 0; row < AGREE_ROWS; row++) begin : g_agree_row
      localparam bit ONE = row < 3;
      assign rows[0][row] = {2'd0, ~agree_part[position][row], ONE};
    end
    assign rows[0][AGREE_ROWS]   = ~11'(prefix[31]);
    assign rows[0][AGREE_ROWS+1] = ~11'(threshold);

    for (genvar level = 0; level < SCORE_LEVELS; level++) begin : g_level
      localparam int COUNT   = rows_at(SCORE_ROWS, level);
      localparam int NEXT    = rows_at(SCORE_ROWS, level + 1);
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

      for (genvar unused = NEXT; unused < SCORE_ROWS; unused++) begin : g_unused
        assign rows[level+1][unused] = '0;
      end
    end

    assign score_rows[position][0] = rows[SCORE_LEVELS][0];
    assign score_rows[position][1] = rows[SCORE_LEVELS][1];
  end

  for (genvar position = 0; position < 32; position++) begin : g_score_hold
    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar b = 0; b < 11; b++) begin : g_bit
        if (SCORE_ONES[row][b]) begin : g_one
          assign score_part[position][row][b] = 1'b1;
        end else if (SCORE_ZEROS[row][b]) begin : g_zero
          assign score_part[position][row][b] = 1'b0;
        end else begin : g_held
          always_ff @(posedge late_clk) begin
            score_part[position][row][b] <= score_rows[position][row][b];
          end
        end
      end
    end
  end

  for (genvar j = 0; j < 32; j++) begin : g_prefix_hold
    localparam int WIDTH = 3 + $clog2(j + 1);

    always_ff @(posedge late_clk) begin
      prefix[j][WIDTH-1:0]        <= running[j][WIDTH-1:0];
      prefix_before[j][WIDTH-1:0] <= prefix[j][WIDTH-1:0];
    end
    if (WIDTH < 8) begin : g_zero
      assign prefix[j][7:WIDTH]        = '0;
      assign prefix_before[j][7:WIDTH] = '0;
    end
  end

  // ==========================================================================
  // Stage 3: threshold
  // ==========================================================================

  // hit when 2A + before(p) - newest(p) - total - threshold >= 0 in 11 bits,
  // with before and newest the prefix sums ahead of position p in the
  // judged word and in the word after it.
  localparam int FINAL_LEVELS = 2;

  logic [31:0] score_hit;

  for (genvar position = 0; position < 32; position++) begin : g_final
    /* verilator lint_off UNUSEDSIGNAL */
    logic [FINAL_LEVELS:0][3:0][10:0] rows;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [10:0] total;

    assign rows[0][0] = score_part[position][0];
    assign rows[0][1] = score_part[position][1];
    if (position == 0) begin : g_first
      assign rows[0][2] = '0;
      assign rows[0][3] = '1;
    end else begin : g_later
      assign rows[0][2] = 11'(prefix_before[position-1]);
      assign rows[0][3] = ~11'(prefix[position-1]);
    end

    for (genvar level = 0; level < FINAL_LEVELS; level++) begin : g_level
      localparam int COUNT   = rows_at(4, level);
      localparam int NEXT    = rows_at(4, level + 1);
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

      for (genvar unused = NEXT; unused < 4; unused++) begin : g_unused
        assign rows[level+1][unused] = '0;
      end
    end

    // Two levels from true rows leave them true
    assign total               = rows[FINAL_LEVELS][0] + rows[FINAL_LEVELS][1];
    assign score_hit[position] = ~total[10];
  end

  // ==========================================================================
  // Stage 4: first hit
  // ==========================================================================

  logic        stage1_valid;
  logic        stage1_last;
  logic [2:0]  stage1_word;
  logic        stage2_valid;
  logic        stage2_last;
  logic [2:0]  stage2_word;
  logic        stage3_valid;
  logic        stage3_last;
  logic [2:0]  stage3_word;
  logic [31:0] hits;
  logic        lost;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= judge;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end

    stage1_last <= index == window;
    stage1_word <= 3'(index - 4'd1);
    stage2_last <= stage1_last;
    stage2_word <= stage1_word;
    stage3_last <= stage2_last;
    stage3_word <= stage2_word;
    hits        <= score_hit;
  end

  // Lowest hit position, found in groups of eight
  logic [3:0]      group_hit;
  logic [3:0][2:0] group_position;
  logic [1:0]      first_group;
  logic [4:0]      first_position;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_hit[group]      = |hits[8*group +: 8];
      group_position[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (hits[8*group+bit_index]) group_position[group] = 3'(bit_index);
      end
    end

    first_group = 2'd3;
    for (int group = 2; group >= 0; group--) begin
      if (group_hit[group]) first_group = 2'(group);
    end
    first_position = {first_group, group_position[first_group]};
  end

  always_ff @(posedge clk) begin
    if (reset || clear || (word_valid && word_first)) begin
      found <= 1'b0;
      lost  <= 1'b0;
    end else if (stage3_valid && !found && !lost) begin
      if (|hits) begin
        found       <= 1'b1;
        found_word  <= stage3_word;
      end else if (stage3_last) begin
        lost <= 1'b1;
      end
    end

    if (stage3_valid && !found && !lost && |hits) begin
      found_position <= first_position;
    end
  end

  assign flag_lost = stage3_valid & ~found & ~lost & ~|hits & stage3_last;

endmodule
