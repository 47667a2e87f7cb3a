// ============================================================================
// brx_issue.sv        Issue register, FFE windows and job tails
// ============================================================================

module brx_issue
  import brx_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      clear,

  input  logic                      read_valid,
  input  logic                      read_train,
  input  logic                      read_first,
  input  logic                      read_erase,
  input  logic [191:0]              read_data,
  input  logic [8*TAPS-1:0]         train_taps,
  input  logic [8*TAPS-1:0]         out_taps,

  output logic                      iss_valid,
  output logic                      iss_erase,
  output logic [3:0][6*WINDOW-1:0]  iss_window,
  output logic [8*TAPS-1:0]         iss_taps,

  output logic                      result_train,
  output logic                      result_output,
  output logic                      result_first
);

  localparam int TAIL = TAPS - 1;

  // ==========================================================================
  // Read pipeline tags
  // ==========================================================================

  logic [1:0] stage_valid;
  logic [1:0] stage_train;
  logic [1:0] stage_first;
  logic [1:0] stage_erase;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], read_valid};
    end
    stage_train <= {stage_train[0], read_train};
    stage_first <= {stage_first[0], read_first};
    stage_erase <= {stage_erase[0], read_erase};
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  logic [6*TAIL-1:0] train_tail;
  logic [6*TAIL-1:0] output_tail;
  logic [6*TAIL-1:0] tail;
  logic [6*(32+TAIL)-1:0] samples;
  logic                   iss_train;
  logic                   iss_first;

  always_comb begin
    if (stage_first[1]) tail = '0;
    else if (stage_train[1]) tail = train_tail;
    else tail = output_tail;
  end

  assign samples = {read_data, tail};

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= stage_valid[1];
    end

    iss_erase <= stage_erase[1];
    iss_train <= stage_train[1];
    iss_first <= stage_first[1];
    iss_taps  <= stage_train[1] ? train_taps : out_taps;
    for (int lane = 0; lane < 4; lane++) begin
      iss_window[lane] <= samples[6*8*lane +: 6*WINDOW];
    end

    if (stage_valid[1] && stage_train[1]) train_tail <= read_data[191 -: 6*TAIL];
    if (stage_valid[1] && !stage_train[1]) output_tail <= read_data[191 -: 6*TAIL];
  end

  // ==========================================================================
  // Result tags
  // ==========================================================================

  // F0 to F4 in the partition and the top input register
  localparam int RESULT_DEPTH = 6;

  logic [RESULT_DEPTH-1:0] pipe_train;
  logic [RESULT_DEPTH-1:0] pipe_output;
  logic [RESULT_DEPTH-1:0] pipe_first;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      pipe_train  <= '0;
      pipe_output <= '0;
    end else begin
      pipe_train  <= {pipe_train[RESULT_DEPTH-2:0], iss_valid & iss_train};
      pipe_output <= {pipe_output[RESULT_DEPTH-2:0], iss_valid & ~iss_train};
    end
    pipe_first <= {pipe_first[RESULT_DEPTH-2:0], iss_first};
  end

  assign result_train  = pipe_train[RESULT_DEPTH-1];
  assign result_output = pipe_output[RESULT_DEPTH-1];
  assign result_first  = pipe_first[RESULT_DEPTH-1];

endmodule
