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
  input  logic               desc_push,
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

  // ==========================================================================
  // Write time and marker check
  // ==========================================================================

  word_time_t write_time;
  word_time_t output_time;
  word_time_t release_write;
  logic       marker_slot;
  logic [3:0] marker_good;

  assign marker_slot = write_time[10:0] == '0;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      marker_good[lane] = rd_marker[lane]
                        & (rd_data[lane][47:16] == MARKER_PATTERN)
                        & (rd_data[lane][15:0] == write_time[26:11]);
    end
  end

  assign check_fail    = word_valid & (marker_slot ? ~&marker_good : |rd_marker);
  assign write_valid   = word_valid;
  assign write_address = write_time[7:0];
  assign write_data    = marker_slot ? '0 : rd_data;

  // output_time runs REPLAY_LAG words behind write_time
  assign release_write = {target, 11'd0};

  always_ff @(posedge clk) begin
    if (release_go) begin
      write_time  <= release_write;
      output_time <= release_write - word_time_t'(REPLAY_LAG);
    end else if (word_valid) begin
      write_time  <= write_time + 27'd1;
      output_time <= output_time + 27'd1;
    end
  end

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
      out_offset <= output_time + 27'(word_valid) - ctx_next.first;
      out_span   <= 17'(ctx_next.window) + 17'(ctx_next.length);
    end else if (ctx_to_pushed) begin
      out_offset <= output_time + 27'(word_valid) - burst_first;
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
  word_time_t head_late;
  word_time_t burst_late;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       head_waiting;
  logic       head_stale;
  logic       idle_active;
  logic       take;
  logic       desc_to_next;
  logic       desc_to_pushed;

  // head_age and head_late hold write_time - start and write_time - deadline
  // of the head, kept as counters for timing. A pop needs RUN, so it never
  // meets a release, and release_go selects only after the subtractions
  // because it arrives late.
  assign desc_to_next   = desc_pop & desc_more;
  assign desc_to_pushed = desc_push & (~desc_valid | (desc_pop & ~desc_more));

  always_ff @(posedge clk) begin
    if (desc_to_next) begin
      head_age  <= write_time + 27'(word_valid) - desc_next.start;
      head_late <= write_time + 27'(word_valid) - desc_next.deadline;
    end else if (desc_to_pushed && release_go) begin
      head_age  <= release_write - desc_push_data.start;
      head_late <= release_write - desc_push_data.deadline;
    end else if (desc_to_pushed) begin
      head_age  <= write_time + 27'(word_valid) - desc_push_data.start;
      head_late <= write_time + 27'(word_valid) - desc_push_data.deadline;
    end else if (release_go) begin
      head_age  <= release_write - desc_head.start;
      head_late <= release_write - desc_head.deadline;
    end else if (word_valid) begin
      head_age  <= head_age + 27'd1;
      head_late <= head_late + 27'd1;
    end
  end

  assign head_waiting = head_age == '0 || head_age[26];
  assign head_stale   = |head_age[25:8] || !head_late[26];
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
      burst_late <= head_late + 27'(word_valid);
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
      burst_first        <= desc_head.start + 27'(desc_head.preamble);
      burst_preamble     <= desc_head.preamble;
      burst_window       <= desc_head.window;
      burst_extra_passes <= desc_head.extra_passes;
      burst_write_back   <= desc_head.write_back;
      burst_length       <= desc_head.length;
      burst_onu          <= desc_head.onu;
    end

    if (state == LOAD) begin
      pointer <= burst_start;
    end else if (train_issue) begin
      pointer <= pass_end ? burst_start : pointer + 27'd1;
    end
  end

  // ==========================================================================
  // Context and write-back
  // ==========================================================================

  assign ctx_push        = state == DRAIN && drain_count == 4'd10 && !restart;
  assign ctx_data.taps   = applied_taps;
  assign ctx_data.onu    = burst_onu;
  assign ctx_data.first  = burst_first;
  assign ctx_data.window = burst_window;
  assign ctx_data.length = burst_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_request <= 1'b0;
    end else if (ctx_push && burst_write_back) begin
      writeback_request <= 1'b1;
    end else if (writeback_grant) begin
      writeback_request <= 1'b0;
    end
  end

  assign flag_dropped = (idle_active && head_stale) || (restart && (state != IDLE || ctx_valid));

endmodule
