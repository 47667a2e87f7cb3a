// ============================================================================
// brx_burst_pkg.sv    Descriptor and context records of the top
// ============================================================================

package brx_burst_pkg;

  import brx_pkg::*;

  typedef logic [26:0] word_time_t;

  // Descriptor FIFO entry
  typedef struct packed {
    logic [7:0]  onu;
    word_time_t  start;
    word_time_t  deadline;
    logic [7:0]  preamble;
    logic [3:0]  window;
    logic [2:0]  extra_passes;
    logic        write_back;
    logic [15:0] length;
  } descriptor_t;

  // Context FIFO entry
  typedef struct packed {
    logic [8*TAPS-1:0] taps;
    logic [7:0]        onu;
    word_time_t        first;
    logic [3:0]        window;
    logic [15:0]       length;
  } context_t;

  // The training deadline sits this many words after the first search word.
  localparam int DEADLINE_OFFSET = REPLAY_LAG - 16;

endpackage
