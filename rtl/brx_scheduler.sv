// ============================================================================
// brx_scheduler.sv    Replay write, output job and training engine
// ============================================================================

module brx_scheduler
  import brx_pkg::*;
  import brx_burst_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // Deskew
  input  logic               run,
  input  logic               release_go,
  input  logic               restart,
  input  logic [15:0]        target,
  output logic               check_fail,

  // Words from the partitions
  input  logic               word_valid,
  input  logic [3:0][47:0]   rd_data,
  input  logic [3:0]         rd_marker,
  input  logic [3:0]         rd_pattern,

  // Replay buffer
  output logic               write_valid,
  output logic [7:0]         write_address,
  output logic [191:0]       write_data,
  output logic               read_valid,
  output logic [7:0]         read_address,
  output logic               read_train,
  output logic               read_first,
  output logic               read_erase,

  // Output burst
  output logic [8*TAPS-1:0]  out_taps,
  output logic [7:0]         out_onu,
  output logic [3:0]         out_window,
  output logic [15:0]        out_length,

  // FIFOs
  input  logic               desc_valid,
  input  descriptor_t        desc_head,
  input  logic               desc_more,
  input  descriptor_t        desc_next,
  input  descriptor_t        desc_push_data,
  output logic               desc_pop,
  input  logic               ctx_valid,
  input  context_t           ctx_head,
  input  logic               ctx_more,
  input  context_t           ctx_next,
  output logic               ctx_pop,
  output logic               ctx_push,
  output context_t           ctx_data,

  // Tap store and training taps
  output logic               store_read_request,
  input  logic               store_read_grant,
  output logic               writeback_request,
  input  logic               writeback_grant,
  output logic [7:0]         burst_onu,
  output logic               taps_load,
  input  logic [8*TAPS-1:0]  applied_taps,

  output logic               flag_dropped
);

  typedef enum logic [1:0] {IDLE, LOAD, TRAIN, DRAIN} state_t;

  state_t      state;
  word_time_t  burst_start;
  word_time_t  burst_first;
  logic [7:0]  burst_preamble;
  logic [3:0]  burst_window;
  logic [2:0]  burst_extra_passes;
  logic        burst_write_back;
  logic [15:0] burst_length;
  word_time_t  pointer;
  logic [7:0]  pass_index;
  logic [2:0]  pass_count;
  logic [9:0]  lag;
  logic [3:0]  drain_count;
  logic [1:0]  load_stage;

  // minuend - subtrahend with the upper half formed for either borrow of
  // the lower half, so that a 27-bit carry chain never follows the operand
  // muxes. The halves are joined by gates rather than a mux, which Yosys
  // would otherwise fold back into one subtractor.
  function automatic word_time_t difference(word_time_t minuend, word_time_t subtrahend);
    logic [14:0] low;
    logic [12:0] high;
    logic [12:0] high_less;
    low       = {1'b0, minuend[13:0]} - {1'b0, subtrahend[13:0]};
    high      = minuend[26:14] - subtrahend[26:14];
    high_less = minuend[26:14] + ~subtrahend[26:14];
    return {(high_less & {13{low[14]}}) | (high & {13{~low[14]}}), low[13:0]};
  endfunction

  // ==========================================================================
  // Write time and marker check
  // ==========================================================================

  word_time_t write_time;
  word_time_t write_ahead;
  word_time_t write_step;
  word_time_t output_time;
  word_time_t output_ahead;
  word_time_t output_step;
  word_time_t release_write;
  logic       marker_slot;
  logic [3:0] marker_good;

  assign marker_slot = write_time[10:0] == '0;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      marker_good[lane] = rd_marker[lane]
                        & rd_pattern[lane]
                        & (rd_data[lane][15:0] == write_time[26:11]);
    end
  end

  assign check_fail    = word_valid & (marker_slot ? ~&marker_good : |rd_marker);
  assign write_valid   = word_valid;
  assign write_address = write_time[7:0];
  assign write_data    = marker_slot ? '0 : rd_data;

  // output_time runs REPLAY_LAG words behind write_time
  assign release_write = {target, 11'd0};

  // The ahead copies hold the next word's times, so that the times after
  // this edge are a mux on word_valid rather than an increment.
  always_ff @(posedge clk) begin
    if (release_go) begin
      write_time   <= release_write;
      write_ahead  <= release_write + 27'd1;
      output_time  <= release_write - word_time_t'(REPLAY_LAG);
      output_ahead <= release_write - word_time_t'(REPLAY_LAG - 1);
    end else if (word_valid) begin
      write_time   <= write_ahead;
      write_ahead  <= write_ahead + 27'd1;
      output_time  <= output_ahead;
      output_ahead <= output_ahead + 27'd1;
    end
  end

  assign write_step  = word_valid ? write_ahead : write_time;
  assign output_step = word_valid ? output_ahead : output_time;

  // ==========================================================================
  // Output job
  // ==========================================================================

  // out_offset and out_span follow the head of the context FIFO, so that
  // the issue decision needs no 27-bit subtraction. A release comes only
  // after a reset or restart has emptied the FIFO, so it needs no reload.
  word_time_t  out_offset;
  logic [16:0] out_span;
  logic        out_issue;
  logic        out_first;
  logic        ctx_to_next;
  logic        ctx_to_pushed;

  assign out_issue  = word_valid & ctx_valid & ~|out_offset[26:17]
                    & (out_offset[16:0] <= out_span);
  assign out_first  = out_offset == '0;
  assign ctx_pop    = out_issue & (out_offset[16:0] == out_span);

  assign ctx_to_next   = ctx_pop & ctx_more;
  assign ctx_to_pushed = ctx_push & (~ctx_valid | (ctx_pop & ~ctx_more));

  always_ff @(posedge clk) begin
    if (ctx_to_next) begin
      out_offset <= difference(output_step, ctx_next.first);
      out_span   <= 17'(ctx_next.window) + 17'(ctx_next.length);
    end else if (ctx_to_pushed) begin
      out_offset <= difference(output_step, burst_first);
      out_span   <= 17'(burst_window) + 17'(burst_length);
    end else if (word_valid) begin
      out_offset <= out_offset + 27'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_issue) begin
      out_taps   <= ctx_head.taps;
      out_onu    <= ctx_head.onu;
      out_window <= ctx_head.window;
      out_length <= ctx_head.length;
    end
  end

  // ==========================================================================
  // Training engine
  // ==========================================================================

  // Head of the descriptor FIFO
  word_time_t head_age;
  /* verilator lint_off UNUSEDSIGNAL */
  word_time_t burst_late;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] head_margin;
  logic       head_waiting;
  logic       head_stale;
  logic       idle_active;
  logic       take;
  logic       desc_to_next;
  logic       desc_to_pushed;

  // head_age holds write_time - start of the head, kept as a counter for
  // timing. A pop needs RUN, so it never meets a release, and release_go
  // selects only after the subtractions because it arrives late.
  // The push data is loaded whenever the FIFO is empty or about to be, with
  // or without a push. The age of an empty FIFO is never read, and desc_push
  // comes from the MAC beat too late to select 27 bits.
  assign desc_to_next   = desc_pop & desc_more;
  assign desc_to_pushed = ~desc_valid | (desc_pop & ~desc_more);

  always_ff @(posedge clk) begin
    if (desc_to_next) begin
      head_age <= difference(write_step, desc_next.start);
    end else if (desc_to_pushed && release_go) begin
      head_age <= difference(release_write, desc_push_data.start);
    end else if (desc_to_pushed) begin
      head_age <= difference(write_step, desc_push_data.start);
    end else if (release_go) begin
      head_age <= difference(release_write, desc_head.start);
    end else if (word_valid) begin
      head_age <= head_age + 27'd1;
    end
  end

  // words_written counts the words written since the last release, up to
  // 256. It restarts and steps on the same edges as head_age, so a head
  // whose age exceeds it starts before the release marker: the rows of its
  // first words hold no word of this alignment, and the head is stale.
  logic [8:0] words_written;
  logic       head_unwritten;

  always_ff @(posedge clk) begin
    if (release_go) begin
      words_written <= '0;
    end else if (word_valid && !words_written[8]) begin
      words_written <= words_written + 9'd1;
    end
  end

  // The deadline lies P + DEADLINE_OFFSET words after the start. While the
  // head is not waiting its age is below 2^26, so it is stale when the age
  // exceeds 255, exceeds the words written since the release or reaches
  // that margin, and burst_late then starts as the age less the margin,
  // which is negative and above -2^9.
  assign head_margin    = 9'(desc_head.preamble) + 9'(DEADLINE_OFFSET);
  assign head_waiting   = head_age == '0 || head_age[26];
  assign head_unwritten = {1'b0, head_age[7:0]} > words_written;
  assign head_stale     = |head_age[25:8] || head_unwritten
                        || {1'b0, head_age[7:0]} >= head_margin;
  assign idle_active  = state == IDLE && run && !restart && desc_valid && !head_waiting;
  assign take         = idle_active && !head_stale;
  assign desc_pop     = idle_active;

  // Training issue
  logic       end_early;
  logic       unwritten;
  logic       train_issue;
  logic       pass_end;
  logic       last_pass;

  // burst_late is read only in TRAIN, which a release never meets
  always_ff @(posedge clk) begin
    if (take) begin
      burst_late <= 27'(signed'({2'b00, head_age[7:0]} + 10'(word_valid) - {1'b0, head_margin}));
    end else if (word_valid) begin
      burst_late <= burst_late + 27'd1;
    end
  end

  assign end_early   = !burst_late[26] || |lag[9:8]
                     || (pass_count != 3'd0 && desc_valid && !head_waiting);
  assign unwritten   = pass_count == 3'd0 && lag == '0;
  assign train_issue = state == TRAIN && !end_early && !unwritten && !out_issue;
  assign pass_end    = pass_index == burst_preamble - 8'd1;
  assign last_pass   = pass_count == burst_extra_passes;

  // Read port
  assign read_valid   = out_issue | train_issue;
  assign read_train   = ~out_issue;
  assign read_address = out_issue ? output_time[7:0] : pointer[7:0];
  assign read_first   = out_issue ? out_first : pass_index == 8'd0;
  assign read_erase   = out_issue ? output_time[10:0] == 11'd0 : pointer[10:0] == 11'd0;

  // Tap store
  assign store_read_request = state == LOAD && load_stage == 2'd0;
  assign taps_load          = state == LOAD && load_stage == 2'd2;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      state       <= IDLE;
      lag         <= '0;
      load_stage  <= '0;
      drain_count <= '0;
      pass_count  <= '0;
      pass_index  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state      <= LOAD;
            load_stage <= '0;
            lag        <= head_age[9:0] + 10'(word_valid);
          end
        end

        LOAD: begin
          lag <= lag + 10'(word_valid);
          if (load_stage != 2'd0 || store_read_grant) load_stage <= load_stage + 2'd1;
          if (taps_load) begin
            state      <= TRAIN;
            pass_count <= '0;
            pass_index <= '0;
          end
        end

        TRAIN: begin
          if (end_early) begin
            state       <= DRAIN;
            drain_count <= '0;
          end else if (train_issue) begin
            if (!pass_end) begin
              pass_index <= pass_index + 8'd1;
              lag        <= lag + 10'(word_valid) - 10'd1;
            end else if (last_pass) begin
              state       <= DRAIN;
              drain_count <= '0;
            end else begin
              pass_index <= '0;
              pass_count <= pass_count + 3'd1;
              lag        <= lag + 10'(word_valid) + 10'(burst_preamble) - 10'd1;
            end
          end else begin
            lag <= lag + 10'(word_valid);
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'd10) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Burst fields and pointer
  always_ff @(posedge clk) begin
    if (take) begin
      burst_start        <= desc_head.start;
      burst_preamble     <= desc_head.preamble;
      burst_window       <= desc_head.window;
      burst_extra_passes <= desc_head.extra_passes;
      burst_write_back   <= desc_head.write_back;
      burst_length       <= desc_head.length;
      burst_onu          <= desc_head.onu;
    end

    // burst_first is read only from the end of DRAIN on
    if (state == LOAD) begin
      pointer     <= burst_start;
      burst_first <= burst_start + 27'(burst_preamble);
    end else if (train_issue) begin
      pointer <= pass_end ? burst_start : pointer + 27'd1;
    end
  end

  // ==========================================================================
  // Context and write-back
  // ==========================================================================

  // A restart clears the context FIFO ahead of a push on the same edge, so
  // only the write-back has to be held back by it.
  assign ctx_push        = state == DRAIN && drain_count == 4'd10;
  assign ctx_data.taps   = applied_taps;
  assign ctx_data.onu    = burst_onu;
  assign ctx_data.first  = burst_first;
  assign ctx_data.window = burst_window;
  assign ctx_data.length = burst_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_request <= 1'b0;
    end else if (ctx_push && !restart && burst_write_back) begin
      writeback_request <= 1'b1;
    end else if (writeback_grant) begin
      writeback_request <= 1'b0;
    end
  end

  assign flag_dropped = (idle_active && head_stale) || (restart && (state != IDLE || ctx_valid));

endmodule
