// ============================================================================
// gloxinia_brx_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module gloxinia_brx_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] PATTERN       = 32'hF6A1_3C5D;
  localparam logic [30:0] SEED [4]      = '{31'h0A5F_3C21, 31'h1B64_7D32,
                                            31'h2C71_8E43, 31'h3D8E_9F54};
  localparam int          RESET_CYCLES  = 16;
  localparam int          RELEASE_DELAY = 13;
  localparam int          CASE_WORDS    = 8192;
  localparam int          CASE_PACKETS  = 1024;
  localparam int          RESTART_QUIET = 2;

  // The PHY switches lane data 250 ps after the rising edge, in the middle of
  // the 60 ps to 450 ps window in which it may change.
  localparam longint      DRIVE_PS      = 250;

  // Lane resets switch 100 ps after a lane edge, clear of data changes.
  localparam longint      LANE_RESET_PS = 100;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0]  scan_out;
  logic [3:0]  lane_rclk;
  logic [3:0]  lane_rst_n;
  logic [47:0] lane_data  [4];
  logic [63:0] mac_data;
  logic        mac_valid;
  logic        mac_last;
  wire          mac_ready;
  wire  [127:0] sym_data;
  wire          sym_valid;
  wire          sym_start;
  wire  [7:0]   sym_onu;
  wire          sts_aligned;
  wire  [15:0]  sts_align_seq;
  wire  [3:0]   sts_lane_ok;
  wire  [7:0]   sts_flags;

  gloxinia_brx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lane_rclk0    (lane_rclk[0]),
    .lane_rclk1    (lane_rclk[1]),
    .lane_rclk2    (lane_rclk[2]),
    .lane_rclk3    (lane_rclk[3]),
    .lane_rst_n0   (lane_rst_n[0]),
    .lane_rst_n1   (lane_rst_n[1]),
    .lane_rst_n2   (lane_rst_n[2]),
    .lane_rst_n3   (lane_rst_n[3]),
    .lane_data0    (lane_data[0]),
    .lane_data1    (lane_data[1]),
    .lane_data2    (lane_data[2]),
    .lane_data3    (lane_data[3]),
    .mac_data      (mac_data),
    .mac_valid     (mac_valid),
    .mac_last      (mac_last),
    .mac_ready     (mac_ready),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .sym_start     (sym_start),
    .sym_onu       (sym_onu),
    .sts_aligned   (sts_aligned),
    .sts_align_seq (sts_align_seq),
    .sts_lane_ok   (sts_lane_ok),
    .sts_flags     (sts_flags)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  string       case_name;
  string       case_root;
  int          error_count     = 0;
  int          watchdog_cycles = 400000;
  bit          setup_done      = 1'b0;
  int unsigned random_state    = 1;

  longint      core_ps      = 1000;
  longint      core_half_ps = 500;
  longint      lane_ps      = 1286;
  longint      core_edges   = 0;

  task automatic fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR at %.3f ns: %s", $realtime, message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic real ps_to_ns(longint value);
    return real'(value) / 1000.0;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    wait (setup_done);
    forever begin
      #(ps_to_ns(core_half_ps)) core_clk = 1'b1;
      #(ps_to_ns(core_ps - core_half_ps)) core_clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  always @(posedge core_clk) core_edges++;

  // Core edge j (the value of core_edges after it) is at core_half_ps +
  // (j - 1) core_ps, so every core edge falls on an even picosecond.
  function automatic longint first_core_edge_after(longint time_ps);
    return (time_ps - core_half_ps) / core_ps + 2;
  endfunction

  // ==========================================================================
  // Lane streams
  // ==========================================================================

  // Lane K presents word stream_base + slot on its edge at lag_K + slot x
  // lane_ps. Lags are odd, so no lane edge meets a core edge.
  logic [26:0] stream_base = '0;

  longint      lane_lag_ps   [4];
  logic [26:0] lane_word_now [4];
  longint      lane_edge_ps  [4];
  logic [47:0] scramble_mask [4][2047];

  longint      marker_edge_ps [4][256];
  logic [15:0] marker_number  [4][256];

  longint      lane_drift_ps  [4];
  int          fault_kind     [4];
  logic [15:0] fault_sequence [4];
  int          fault_left     [4];

  longint      hunt_from_ps   [4];
  bit          hunt_found     [4];
  bit          hunt_close     [4];
  logic [15:0] hunt_marker    [4];

  localparam int FAULT_NONE    = 0;
  localparam int FAULT_DROP    = 1;
  localparam int FAULT_CORRUPT = 2;

  // Scrambler masks
  initial begin
    logic [30:0] state;
    for (int lane = 0; lane < 4; lane++) begin
      state = SEED[lane];
      for (int word = 0; word < 2047; word++) begin
        for (int bit_index = 0; bit_index < 48; bit_index++) begin
          scramble_mask[lane][word][bit_index] = state[0];
          state = {state[0] ^ state[3], state[30:1]};
        end
      end
    end
  end

  function automatic longint lane_slot(int lane, longint edge_ps);
    longint distance = edge_ps - lane_lag_ps[lane];
    if (distance < 0)
      return -((-distance + lane_ps - 1) / lane_ps);
    return distance / lane_ps;
  endfunction

  function automatic longint align_up(int lane, longint time_ps);
    longint phase = lane_lag_ps[lane] % lane_ps;
    longint offset = ((phase - time_ps) % lane_ps + lane_ps) % lane_ps;
    return time_ps + offset;
  endfunction

  task automatic present_word(int lane, longint edge_ps);
    logic [26:0] word;
    logic [15:0] number;
    logic [47:0] value;

    word   = stream_base + 27'(lane_slot(lane, edge_ps));
    number = word[26:11];
    lane_word_now[lane] = word;
    lane_edge_ps[lane]  = edge_ps;

    if (word[10:0] == 11'd0) begin
      value = {PATTERN, number};
      if (fault_left[lane] > 0 && number == fault_sequence[lane]) begin
        if (fault_kind[lane] == FAULT_DROP)
          value = {~PATTERN, number};
        else
          value = {PATTERN, number ^ 16'h0081};
        fault_sequence[lane] = number + 16'd1;
        fault_left[lane]--;
      end
      marker_edge_ps[lane][number[7:0]] = edge_ps;
      marker_number[lane][number[7:0]]  = number;
      if (!hunt_found[lane] && value[47:16] == PATTERN && edge_ps >= hunt_from_ps[lane]) begin
        hunt_found[lane]  = 1'b1;
        hunt_marker[lane] = number;
        hunt_close[lane]  = edge_ps < hunt_from_ps[lane] + 8 * lane_ps;
      end
    end else begin
      value = lane_samples(lane, word) ^ scramble_mask[lane][word[10:0] - 11'd1];
    end
    lane_data[lane] = value;
  endtask

  // A lag change stretches the next period, so a lane period never shrinks.
  // A drift shortens (positive) or lengthens every period and moves the lag
  // with it, so the lane runs off frequency with an unbroken word count.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      longint edge_ps;
      longint next_ps;
      lane_rclk[lane] = 1'b0;
      lane_data[lane] = '0;
      wait (setup_done);
      edge_ps = align_up(lane, 1);
      #(ps_to_ns(edge_ps));
      forever begin
        lane_rclk[lane] = 1'b1;
        #(ps_to_ns(DRIVE_PS));
        present_word(lane, edge_ps);
        #(ps_to_ns(lane_ps / 2 - DRIVE_PS));
        lane_rclk[lane] = 1'b0;
        if (lane_drift_ps[lane] != 0) begin
          lane_lag_ps[lane] = lane_lag_ps[lane] - lane_drift_ps[lane];
          next_ps = edge_ps + lane_ps - lane_drift_ps[lane];
        end else begin
          next_ps = align_up(lane, edge_ps + lane_ps);
        end
        #(ps_to_ns(next_ps - edge_ps - lane_ps / 2));
        edge_ps = next_ps;
      end
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [191:0] case_words    [CASE_WORDS];
  logic [83:0]  case_packets  [CASE_PACKETS];
  logic [159:0] case_expected [CASE_WORDS];
  logic [63:0]  case_meta     [2];

  int          packet_count   = 0;
  int          expected_count = 0;
  int          window_length  = 0;
  logic [7:0]  expected_flags = '0;
  logic [7:0]  flags_mask     = '0;
  int          expected_beats = 0;
  int          queued_beats   = 0;
  int          loss_cycle     = 0;
  logic [15:0] loss_marker    = '0;

  task automatic load_case(string name);
    string path;
    case_name = name;
    path      = {case_root, "/", name, "/"};

    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i]    = '0;
      case_expected[i] = {16'hFFFF, 144'h0};
    end
    for (int i = 0; i < CASE_PACKETS; i++)
      case_packets[i] = {16'hFFFF, 68'h0};
    case_meta[0] = '0;
    case_meta[1] = '0;

    $readmemh({path, "words.hex"}, case_words);
    $readmemh({path, "packets.hex"}, case_packets);
    $readmemh({path, "expected.hex"}, case_expected);
    $readmemh({path, "meta.hex"}, case_meta);

    packet_count = 0;
    while (packet_count < CASE_PACKETS && case_packets[packet_count][83:68] != 16'hFFFF)
      packet_count++;
    expected_count = 0;
    while (expected_count < CASE_WORDS && case_expected[expected_count][159:144] != 16'hFFFF)
      expected_count++;
    window_length  = int'(case_meta[0][15:0]);
    expected_flags = case_meta[0][23:16];
    flags_mask     = case_meta[0][31:24];
    expected_beats = int'(case_meta[0][47:32]);
    queued_beats   = int'(case_meta[0][63:48]);
    loss_cycle     = int'(case_meta[1][15:0]);
    loss_marker    = case_meta[1][31:16];

    $display("case %s: window %0d cycles, %0d beats, %0d output words, flags %02h mask %02h",
             name, window_length, packet_count, expected_count, expected_flags, flags_mask);
    if (window_length == 0)
      fail({"case ", name, " has no window"});
  endtask

  // ==========================================================================
  // Case replay and checker
  // ==========================================================================

  logic [26:0] sample_origin = '0;
  bit          samples_on    = 1'b0;

  function automatic logic [47:0] lane_samples(int lane, logic [26:0] word);
    logic [26:0] index;
    if (!samples_on)
      return '0;
    index = word - sample_origin;
    if (index >= 27'(CASE_WORDS))
      return '0;
    return case_words[index[12:0]][48 * lane +: 48];
  endfunction

  bit          engine_on        = 1'b0;
  bit          aligned_seen     = 1'b0;
  bit          case_running     = 1'b0;
  bit          window_done      = 1'b0;
  bit          draining         = 1'b0;
  bit          loss_expected    = 1'b0;
  bit          record_trace     = 1'b0;
  int          case_cycle       = 0;
  logic [15:0] case_align_seq   = '0;
  int          release_count    = 0;
  int          loss_count       = 0;
  int          window_count     = 0;
  int          window_errors    = 0;
  int          interrupt_count  = 0;
  longint      release_edge     = 0;
  longint      first_start_edge = -1;
  int          packet_index     = 0;
  int          queued_sent      = 0;
  int          expected_index   = 0;
  int          beats_accepted   = 0;
  bit          in_packet        = 1'b0;

  bit          valid_trace [65536];

  logic [63:0] case_mac_data;
  logic        case_mac_valid;
  logic        case_mac_last;
  logic [63:0] probe_mac_data;
  logic        probe_mac_valid;
  logic        probe_mac_last;

  assign mac_valid = case_mac_valid | probe_mac_valid;
  assign mac_data  = case_mac_valid ? case_mac_data : probe_mac_data;
  assign mac_last  = case_mac_valid ? case_mac_last : probe_mac_last;

  task automatic start_case();
    case_running     = 1'b1;
    draining         = 1'b0;
    case_cycle       = 0;
    case_align_seq   = sts_align_seq;
    sample_origin    = {sts_align_seq, 11'd0};
    samples_on       = 1'b1;
    packet_index     = queued_sent;
    expected_index   = 0;
    beats_accepted   = queued_sent;
    queued_sent      = 0;
    in_packet        = 1'b0;
    window_errors    = error_count;
    first_start_edge = -1;
    window_done      = 1'b0;
    if (loss_cycle != 0)
      plan_loss();
  endtask

  // A case with a planned restart corrupts the sequence number of one
  // marker on one lane, which fails the write check in a known cycle.
  task automatic plan_loss();
    int lane = random_range(0, 3);
    fault_kind[lane]     = FAULT_CORRUPT;
    fault_sequence[lane] = case_align_seq + loss_marker;
    fault_left[lane]     = 1;
    $display("case %s: marker %04h corrupted on lane %0d, restart expected in cycle %0d",
             case_name, case_align_seq + loss_marker, lane, loss_cycle);
  endtask

  // A lane-only interruption leaves the packet parser running, so the packet
  // in flight is completed before the stream stops.
  task automatic stop_case(bit keep_packet);
    if (case_running && case_cycle <= window_length) begin
      interrupt_count++;
      $display("window of case %s stopped in cycle %0d, %0s", case_name, case_cycle,
               error_count == window_errors ? "clean so far" : "with mismatches");
    end
    case_running = 1'b0;
    samples_on   = 1'b0;
    draining     = keep_packet && in_packet;
    if (!keep_packet)
      in_packet = 1'b0;
    if (!draining)
      case_mac_valid = 1'b0;
  endtask

  task automatic check_cycle();
    logic [159:0] entry;
    bit           listed;

    if (case_cycle < window_length) begin
      listed = expected_index < expected_count &&
               int'(case_expected[expected_index][159:144]) == case_cycle;
      if (listed) begin
        entry = case_expected[expected_index];
        expected_index++;
        if (sym_valid !== 1'b1 || sym_start !== entry[128] || sym_onu !== entry[143:136] ||
            sym_data !== entry[127:0])
          fail({$sformatf("cycle %0d: expected valid 1 start %0d onu %02h data %032h,",
                          case_cycle, entry[128], entry[143:136], entry[127:0]),
                $sformatf(" got valid %0d start %0d onu %02h data %032h",
                          sym_valid, sym_start, sym_onu, sym_data)});
      end else if (sym_valid !== 1'b0 || sym_start !== 1'b0 || sym_onu !== 8'h00 ||
                   sym_data !== '0) begin
        fail($sformatf("cycle %0d: expected idle, got valid %0d start %0d onu %02h data %032h",
                       case_cycle, sym_valid, sym_start, sym_onu, sym_data));
      end
      if (sts_lane_ok !== 4'hF && !loss_expected)
        fail($sformatf("cycle %0d: sts_lane_ok %b in the window", case_cycle, sts_lane_ok));
      if (sym_start === 1'b1 && first_start_edge < 0)
        first_start_edge = core_edges;
      if (record_trace)
        valid_trace[case_cycle] = sym_valid;
    end

    if (case_cycle == window_length) begin
      if (((sts_flags ^ expected_flags) & flags_mask) != 8'h00)
        fail($sformatf("cycle %0d: sts_flags %02h, expected %02h under mask %02h",
                       case_cycle, sts_flags, expected_flags, flags_mask));
      if (beats_accepted != expected_beats)
        fail($sformatf("cycle %0d: %0d beats accepted, expected %0d",
                       case_cycle, beats_accepted, expected_beats));
      if (expected_index != expected_count)
        fail($sformatf("cycle %0d: %0d of %0d output words seen",
                       case_cycle, expected_index, expected_count));
      window_count++;
      window_done = 1'b1;
      $display("window %0d of case %s done at edge %0d (seq %04h), %0s",
               window_count, case_name, core_edges, case_align_seq,
               error_count == window_errors ? "clean" : "with mismatches");
    end
  endtask

  task automatic drive_mac();
    logic [83:0] entry;
    logic [63:0] data;
    bit          first_beat;

    if ((!case_running && !draining) || packet_index >= packet_count) begin
      case_mac_valid = 1'b0;
      draining       = 1'b0;
      return;
    end

    entry = case_packets[packet_index];
    if (!draining && int'(entry[83:68]) > case_cycle) begin
      case_mac_valid = 1'b0;
      return;
    end

    first_beat = packet_index == 0 || case_packets[packet_index - 1][64];
    data = entry[63:0];
    if (first_beat && data[63:56] == 8'h01)
      data[47:32] = data[47:32] + case_align_seq;
    case_mac_valid = 1'b1;
    case_mac_data  = data;
    case_mac_last  = entry[64];

    if (mac_ready === 1'b1) begin
      packet_index++;
      in_packet = !entry[64];
      if (case_running && case_cycle < window_length)
        beats_accepted++;
      if (draining && entry[64])
        draining = 1'b0;
    end
  endtask

  always @(negedge core_clk) begin
    if (engine_on) begin
      if (sts_aligned === 1'b1 && !aligned_seen) begin
        aligned_seen = 1'b1;
        release_count++;
        release_edge = core_edges;
        start_case();
        $display("release %0d at edge %0d, seq %04h", release_count, release_edge, sts_align_seq);
        check_target();
      end else if (sts_aligned !== 1'b1 && aligned_seen) begin
        aligned_seen = 1'b0;
        loss_count++;
        if (case_running && case_cycle <= window_length && loss_cycle != 0) begin
          // sts_aligned falls on the edge after the restart cycle
          if (case_cycle != loss_cycle + 1)
            fail($sformatf("alignment lost in cycle %0d of the window, planned in cycle %0d",
                           case_cycle - 1, loss_cycle));
        end else begin
          if (case_running && case_cycle <= window_length && !loss_expected)
            fail($sformatf("alignment lost in cycle %0d of the window", case_cycle));
          if (case_running)
            stop_case(1'b1);
        end
        arm_quiet_at(core_edges + RESTART_QUIET);
      end

      if (case_running)
        check_cycle();
      drive_mac();
      if (case_running)
        case_cycle++;
    end
  end

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  int          core_low_edges  = 0;
  longint      core_rise_edge  = 0;
  bit          rise_seen       = 1'b0;
  longint      quiet_from_edge = 0;
  bit          quiet_armed     = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0)
      core_low_edges++;
    else
      core_low_edges = 0;

    if (engine_on && core_low_edges >= 8) begin
      if (mac_ready !== 1'b0)
        fail("mac_ready high during core reset");
      if (sym_valid !== 1'b0)
        fail("sym_valid high during core reset");
    end
    if (engine_on && rise_seen && core_edges - core_rise_edge >= 1 &&
        core_edges - core_rise_edge <= 4 && mac_ready !== 1'b0)
      fail($sformatf("mac_ready high %0d edges after core_rst_n rose",
                     core_edges - core_rise_edge));

    if (aligned_seen)
      quiet_armed = 1'b0;
    if (quiet_armed && core_edges >= quiet_from_edge && sym_valid !== 1'b0)
      fail("sym_valid high between a reset and the next release");
  end

  task automatic arm_quiet();
    arm_quiet_at(core_edges + 32);
  endtask

  // The formatter is cleared by the restart, so sym_valid must be low soon
  // after sts_aligned falls, whatever the reset that caused it.
  task automatic arm_quiet_at(longint from_edge);
    if (!quiet_armed || from_edge < quiet_from_edge)
      quiet_from_edge = from_edge;
    quiet_armed = 1'b1;
  endtask

  // ==========================================================================
  // Release target
  // ==========================================================================

  // A lane that relocks finds marker M first and confirms on M+1, so the
  // last report that completes the deskew set carries M+1 and the target is
  // M+2. A marker presented just after the reset ends may be missed.
  logic [3:0]  relock_mask = '0;

  task automatic check_target();
    logic [15:0] latest;
    bit          close;
    bit          first;
    if (relock_mask == 4'h0)
      return;
    first  = 1'b1;
    latest = '0;
    close  = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!relock_mask[lane])
        continue;
      if (!hunt_found[lane]) begin
        fail($sformatf("release target: lane %0d found no marker after its reset", lane));
        relock_mask = '0;
        return;
      end
      if (first || (hunt_marker[lane] != latest && 16'(hunt_marker[lane] - latest) < 16'h8000)) begin
        latest = hunt_marker[lane];
        close  = hunt_close[lane];
      end else if (hunt_marker[lane] == latest) begin
        close = close | hunt_close[lane];
      end
      first = 1'b0;
    end
    if (sts_align_seq !== latest + 16'd2 && !(close && sts_align_seq === latest + 16'd3))
      fail($sformatf("release target %04h, expected %04h after the relock on marker %04h",
                     sts_align_seq, latest + 16'd2, latest));
    relock_mask = '0;
  endtask

  task automatic start_hunt(int lane);
    hunt_from_ps[lane] = now_ps();
    hunt_found[lane]   = 1'b0;
  endtask

  // ==========================================================================
  // Reset drivers
  // ==========================================================================

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    stop_case(1'b0);
    core_rst_n = 1'b0;
    arm_quiet();
    repeat (cycles) @(negedge core_clk);
    release_core();
  endtask

  task automatic release_core();
    if (engine_on && (sts_flags !== 8'h00 || sts_aligned !== 1'b0))
      fail($sformatf("core reset: sts_flags %02h, sts_aligned %0d at its end",
                     sts_flags, sts_aligned));
    core_rst_n     = 1'b1;
    core_rise_edge = core_edges;
    rise_seen      = 1'b1;
  endtask

  // Static event expressions keep the scheduler's trigger list short.
  task automatic lane_edge(int lane);
    case (lane)
      0:       @(posedge lane_rclk[0]);
      1:       @(posedge lane_rclk[1]);
      2:       @(posedge lane_rclk[2]);
      default: @(posedge lane_rclk[3]);
    endcase
  endtask

  task automatic lane_reset(int lane, int cycles);
    lane_edge(lane);
    #(ps_to_ns(LANE_RESET_PS));
    lane_rst_n[lane] = 1'b0;
    repeat (cycles) lane_edge(lane);
    #(ps_to_ns(LANE_RESET_PS));
    lane_rst_n[lane] = 1'b1;
    start_hunt(lane);
  endtask

  task automatic lanes_reset(logic [3:0] mask, int cycles);
    stop_case(1'b1);
    arm_quiet();
    fork
      if (mask[0]) lane_reset(0, cycles);
      if (mask[1]) lane_reset(1, cycles);
      if (mask[2]) lane_reset(2, cycles);
      if (mask[3]) lane_reset(3, cycles);
    join
  endtask

  // Random lags, odd and within six words
  task automatic new_lags();
    for (int lane = 0; lane < 4; lane++)
      lane_lag_ps[lane] = 1 + 2 * longint'(random_range(0, int'(3 * lane_ps) - 1));
  endtask

  // With every lane in reset the stream may jump, so the next marker reaches
  // the earliest lane a few words after the lane resets end.
  task automatic jump_stream(longint end_ps, int words_before);
    longint      earliest;
    logic [26:0] marker;
    earliest = lane_lag_ps[0];
    for (int lane = 1; lane < 4; lane++)
      if (lane_lag_ps[lane] < earliest)
        earliest = lane_lag_ps[lane];
    marker = {start_number(), 11'd0};
    stream_base = marker - 27'(words_before) - 27'((end_ps - earliest) / lane_ps);
  endtask

  // Random lags for the lanes in mask
  task automatic new_lags_for(logic [3:0] mask);
    longint low;
    longint high;
    if (mask == 4'hF) begin
      new_lags();
      return;
    end
    low  = 1;
    high = 6 * lane_ps - 1;
    for (int lane = 0; lane < 4; lane++)
      if (!mask[lane]) begin
        if (lane_lag_ps[lane] - (6 * lane_ps - 2) > low)
          low = lane_lag_ps[lane] - (6 * lane_ps - 2);
        if (lane_lag_ps[lane] + (6 * lane_ps - 2) < high)
          high = lane_lag_ps[lane] + (6 * lane_ps - 2);
      end
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane])
        lane_lag_ps[lane] = low + 2 * longint'(random_range(0, int'((high - low) / 2)));
  endtask

  // Earliest or latest lag inside the skew budget for one lane in reset
  task automatic edge_lag(int lane, bit earliest);
    longint low;
    longint high;
    low  = 1;
    high = 6 * lane_ps - 1;
    for (int other = 0; other < 4; other++)
      if (other != lane) begin
        if (lane_lag_ps[other] - (6 * lane_ps - 2) > low)
          low = lane_lag_ps[other] - (6 * lane_ps - 2);
        if (lane_lag_ps[other] + (6 * lane_ps - 2) < high)
          high = lane_lag_ps[other] + (6 * lane_ps - 2);
      end
    lane_lag_ps[lane] = earliest ? low : high;
  endtask

  // Start markers take turns between the top of the 16-bit range, so that
  // alignment and bursts cross the wrap, and random numbers with bit 7 clear
  // or set.
  int number_draws = 0;

  function automatic logic [15:0] start_number();
    logic [15:0] number = 16'(next_random());
    case (number_draws % 3)
      0:       number = 16'hFFFB + 16'(random_range(0, 4));
      1:       number[7] = 1'b0;
      default: number[7] = 1'b1;
    endcase
    number_draws++;
    return number;
  endfunction

  // Core and all lanes together. New lags and the stream jump are applied a
  // few cycles into the reset, once the lane synchronizers hold it.
  task automatic full_reset(bit probe);
    stop_case(1'b0);
    relock_mask = 4'hF;
    fork
      lanes_reset(4'hF, RESET_CYCLES);
      begin
        core_reset(RESET_CYCLES);
        if (probe)
          probe_after_core_reset();
      end
      begin
        wait_cycles(5);
        new_lags();
        jump_stream(now_ps() + longint'(RESET_CYCLES - 3) * lane_ps, 40);
      end
    join
  endtask

  // ==========================================================================
  // Access after reset
  // ==========================================================================

  // The probe writes CORR_THRESHOLD with its reset value, so the case that
  // follows sees the default.
  task automatic probe_after_core_reset();
    int waited;
    probe_mac_data  = {8'h02, 8'h04, 16'h0000, 32'd160};
    probe_mac_last  = 1'b1;
    probe_mac_valid = 1'b1;
    waited = 0;
    while (waited < 32) begin
      @(negedge core_clk);
      waited++;
      if (mac_ready === 1'b1)
        break;
    end
    if (mac_ready !== 1'b1)
      fail("probe beat not accepted within 32 cycles of the core reset");
    else
      $display("probe beat accepted %0d edges after core_rst_n rose", core_edges - core_rise_edge);
    if (core_edges - core_rise_edge <= 4)
      fail("probe beat accepted while the core is still in reset");
    @(negedge core_clk);
    probe_mac_valid = 1'b0;
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_release(int limit, string label);
    int start = release_count;
    int waited = 0;
    while (release_count == start && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (release_count == start)
      fail($sformatf("%s: no release within %0d cycles", label, limit));
  endtask

  task automatic wait_window(string label);
    while (case_running && !window_done)
      @(negedge core_clk);
    @(negedge core_clk);
    if (!window_done)
      fail($sformatf("%s: window interrupted in cycle %0d", label, case_cycle));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_case_cycle(int cycle);
    while (case_running && case_cycle < cycle)
      @(negedge core_clk);
  endtask

  task automatic expect_release(string label);
    wait_release(16000, label);
    wait_window(label);
  endtask

  // ==========================================================================
  // Latency
  // ==========================================================================

  int          latency_min   = 0;
  int          latency_max   = 0;
  int          latency_count = 0;

  function automatic longint target_write_ps(int lane, logic [15:0] number);
    if (marker_number[lane][number[7:0]] !== number)
      return -1;
    return marker_edge_ps[lane][number[7:0]] + 3 * lane_ps;
  endfunction

  function automatic longint earliest_write_ps(logic [15:0] number);
    longint earliest = -1;
    longint write_ps;
    for (int lane = 0; lane < 4; lane++) begin
      write_ps = target_write_ps(lane, number);
      if (write_ps >= 0 && (earliest < 0 || write_ps < earliest))
        earliest = write_ps;
    end
    return earliest;
  endfunction

  task automatic check_release_edge(string label);
    longint write_ps;
    longint c0;
    write_ps = earliest_write_ps(case_align_seq);
    if (write_ps < 0) begin
      fail($sformatf("%s: no record of marker %04h", label, case_align_seq));
      return;
    end
    c0 = first_core_edge_after(write_ps);
    if (release_edge - c0 != longint'(RELEASE_DELAY))
      fail($sformatf("%s: release at c0+%0d, expected c0+%0d",
                     label, release_edge - c0, RELEASE_DELAY));
  endtask

  task automatic measure_latency(string label);
    longint write_ps;
    longint c0;
    int     latency;
    write_ps = earliest_write_ps(case_align_seq);
    c0 = first_core_edge_after(write_ps);
    check_release_edge(label);
    if (first_start_edge < 0) begin
      fail($sformatf("%s: no sym_start in the window", label));
      return;
    end
    latency = int'(first_start_edge - c0);
    $display("%s: lags %0d %0d %0d %0d ps, c0 edge %0d, release c0+%0d, latency %0d",
             label, lane_lag_ps[0], lane_lag_ps[1], lane_lag_ps[2], lane_lag_ps[3],
             c0, release_edge - c0, latency);
    if (latency_count == 0 || latency < latency_min) latency_min = latency;
    if (latency_count == 0 || latency > latency_max) latency_max = latency;
    latency_count++;
  endtask

  // ==========================================================================
  // Word rate
  // ==========================================================================

  // The longest stretch with no two idle cycles in a row is taken as the
  // sustained stretch, and whole 625-cycle blocks from its start are counted.
  task automatic report_word_rate();
    int best_start = 0;
    int best_length = 0;
    int start = -1;
    int last = -1;
    int blocks;
    int count;
    for (int cycle = 0; cycle < window_length; cycle++) begin
      if (valid_trace[cycle]) begin
        if (start < 0 || cycle - last > 2)
          start = cycle;
        last = cycle;
        if (last - start + 1 > best_length) begin
          best_start  = start;
          best_length = last - start + 1;
        end
      end
    end
    blocks = best_length / 625;
    if (blocks == 0) begin
      fail("workload: no sustained stretch of 625 cycles");
      return;
    end
    for (int block = 0; block < blocks; block++) begin
      count = 0;
      for (int cycle = 0; cycle < 625; cycle++)
        count += int'(valid_trace[best_start + 625 * block + cycle]);
      if (count != 486)
        fail($sformatf("workload: block %0d from cycle %0d holds %0d words",
                       block, best_start + 625 * block, count));
    end
    count = 0;
    for (int cycle = 0; cycle < 625 * blocks; cycle++)
      count += int'(valid_trace[best_start + cycle]);
    $display("workload: sustained stretch from cycle %0d, %0d cycles, %0d blocks",
             best_start, best_length, blocks);
    $display("FIGURE words_per_625_cycles %0d", count / blocks);
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================

  // Every reset is low from time zero. The first marker reaches the earliest
  // lane a few words after the lane resets end.
  task automatic power_up(bit worst_phase);
    logic [15:0] number;
    longint      slot;
    longint      write_ps;
    longint      phase;
    int          early;
    int          late;

    // Stream and lags
    relock_mask = 4'hF;
    number      = start_number();
    stream_base = {number, 11'd0} - 27'd60;
    if (worst_phase) begin
      early = random_range(0, 3);
      late  = (early + random_range(1, 3)) % 4;
      slot  = 2 * 2048 + 60;
      write_ps = (slot + 3) * lane_ps;
      phase = ((core_half_ps - 1 - write_ps) % core_ps + core_ps) % core_ps;
      for (int lane = 0; lane < 4; lane++)
        lane_lag_ps[lane] = phase + 2 * longint'(random_range(0, int'(3 * lane_ps)));
      lane_lag_ps[early] = phase;
      lane_lag_ps[late]  = phase + 6 * lane_ps;
    end else begin
      new_lags();
      phase = lane_lag_ps[0];
      for (int lane = 1; lane < 4; lane++)
        if (lane_lag_ps[lane] < phase)
          phase = lane_lag_ps[lane];
      stream_base = stream_base + 27'(phase / lane_ps);
    end

    // Clocks on, resets released
    setup_done = 1'b1;
    fork
      begin
        wait_cycles(12);
        engine_on = 1'b1;
        wait_cycles(RESET_CYCLES);
        release_core();
      end
      release_lane(0, 20);
      release_lane(1, 20);
      release_lane(2, 20);
      release_lane(3, 20);
    join
  endtask

  task automatic release_lane(int lane, int edges);
    repeat (edges) lane_edge(lane);
    #(ps_to_ns(LANE_RESET_PS));
    lane_rst_n[lane] = 1'b1;
    start_hunt(lane);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_single(string label);
    power_up(1'b0);
    expect_release(label);
  endtask

  task automatic run_workload();
    record_trace = 1'b1;
    power_up(1'b0);
    expect_release("workload");
    record_trace = 1'b0;
    report_word_rate();
    $display("FIGURE cycles %0d", window_length);
  endtask

  task automatic run_latency();
    power_up(1'b0);
    wait_release(16000, "latency power-up");
    wait_window("latency power-up");
    measure_latency("latency power-up");
    for (int trial = 1; trial <= 20; trial++) begin
      full_reset(1'b0);
      wait_release(16000, $sformatf("latency reset %0d", trial));
      wait_window($sformatf("latency reset %0d", trial));
      measure_latency($sformatf("latency reset %0d", trial));
    end
    if (latency_count == 0)
      return;
    $display("FIGURE marker_latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    if (latency_max != latency_min)
      fail($sformatf("latency ranges from %0d to %0d", latency_min, latency_max));
  endtask

  // Resets land while the last bursts of the case are still being sent, so
  // each window is checked up to that point and the last one in full.
  function automatic int traffic_cycle();
    if (expected_count > 1)
      return int'(case_expected[expected_count - 2][159:144]);
    return window_length / 2;
  endfunction

  task automatic check_flag_zero_set(string label);
    wait_cycles(48);
    if (sts_flags[0] !== 1'b1)
      fail({label, ": sts_flags bit 0 not set after the alignment was lost"});
  endtask

  task automatic run_lane_reset();
    power_up(1'b0);
    wait_release(16000, "lane_reset power-up");

    // Lanes 0 and 2 are reset while a burst is sent, lanes 1 and 3 once the
    // window is over and everything is idle. An idle restart must add bit 0
    // and nothing else, since the engine is in IDLE and the context FIFO empty.
    // Lanes 1 and 2 come back as the earliest lane and lanes 0 and 3 as the
    // latest, so the report that completes the deskew set is the first or
    // the last of its marker.
    for (int lane = 0; lane < 4; lane++) begin
      if (lane % 2 == 0)
        wait_case_cycle(traffic_cycle());
      else
        wait_window($sformatf("lane %0d idle", lane));
      relock_mask = 4'b0001 << lane;
      fork
        lanes_reset(4'b0001 << lane, RESET_CYCLES);
        begin
          wait_cycles(5);
          edge_lag(lane, lane == 1 || lane == 2);
        end
      join
      check_flag_zero_set($sformatf("lane %0d reset", lane));
      if (lane % 2 == 1 && sts_flags !== (expected_flags | 8'h01))
        fail($sformatf("lane %0d idle reset: sts_flags %02h, expected %02h",
                       lane, sts_flags, expected_flags | 8'h01));
      wait_release(16000, $sformatf("lane %0d reset", lane));
    end

    reset_after_marker(2);
    wait_release(16000, "lane 2 reset after a marker");

    wait_case_cycle(traffic_cycle());
    relock_mask = 4'hF;
    lanes_reset(4'hF, RESET_CYCLES);
    check_flag_zero_set("all lanes reset");
    wait_release(16000, "all lanes reset");

    wait_case_cycle(traffic_cycle());
    core_reset(RESET_CYCLES);
    probe_after_core_reset();
    wait_release(16000, "core reset");

    wait_case_cycle(traffic_cycle());
    full_reset(1'b1);
    expect_release("core and lane reset");

    keep_queued_descriptor(0);
  endtask

  // ==========================================================================
  // Lane reset on the strobe after a marker
  // ==========================================================================

  // The core side of a lane stops reading from the second core edge after
  // the lane request rises, and the request rises on the third lane edge
  // after the reset pin falls. The reset is placed so that the first strobe
  // it blocks is the one after a marker, which makes the lane_ok restart
  // fall into that word's write cycle. A strobe that cannot read leaves
  // rd_marker on the marker just read, so the write check at offset 1 fails
  // too and bit 7 is set beside bit 0.
  function automatic longint strobe_edge(longint word);
    return (625 * word + 485) / 486;
  endfunction

  function automatic longint core_edge_ps(longint number);
    return core_half_ps + (number - 1) * core_ps;
  endfunction

  task automatic reset_after_marker(int lane);
    longint stop_edge;
    longint request_ps;
    bit     placed;

    // First marker after the release with a lane edge in the right core cycle
    placed = 1'b0;
    for (int marker = 1; marker <= 8 && !placed; marker++) begin
      stop_edge  = release_edge + strobe_edge(2048 * marker + 1) + 1;
      request_ps = align_up(lane, core_edge_ps(stop_edge - 2) + 1);
      placed     = request_ps < core_edge_ps(stop_edge - 1) &&
                   request_ps - 3 * lane_ps > now_ps() + lane_ps;
    end
    if (!placed) begin
      fail($sformatf("reset after a marker: lane %0d has no edge to start from", lane));
      return;
    end
    if (sts_flags[7] !== 1'b0)
      fail($sformatf("reset after a marker: sts_flags %02h before the reset", sts_flags));

    stop_case(1'b1);
    relock_mask = 4'b0001 << lane;
    #(ps_to_ns(request_ps - 3 * lane_ps + LANE_RESET_PS - now_ps()));
    lane_rst_n[lane] = 1'b0;
    arm_quiet();
    repeat (RESET_CYCLES) lane_edge(lane);
    #(ps_to_ns(LANE_RESET_PS));
    lane_rst_n[lane] = 1'b1;
    start_hunt(lane);

    wait_cycles(32);
    $display("lane %0d reset after a marker: reads stop at edge %0d, sts_flags %02h",
             lane, stop_edge, sts_flags);
    if (sts_flags[0] !== 1'b1 || sts_flags[7] !== 1'b1)
      fail($sformatf("reset after a marker: sts_flags %02h, bits 0 and 7 expected", sts_flags));
  endtask

  // ==========================================================================
  // Descriptor queued across a restart
  // ==========================================================================

  // The first beats of the kept case go out while the engine is idle, with
  // the target of the release that a reset of one lane will bring, and the
  // rest after that release. The reset ends about 120 words before the next
  // marker M, which the lane then finds, so the target is M + 2.
  task automatic keep_queued_descriptor(int lane);
    logic [15:0] target;
    logic [7:0]  flags_before;

    stop_case(1'b0);
    load_case("kept");
    while (lane_word_now[lane][10:0] < 11'd1900 || lane_word_now[lane][10:0] > 11'd1910)
      @(negedge core_clk);
    target = lane_word_now[lane][26:11] + 16'd3;
    send_queued(target);
    flags_before = sts_flags;

    relock_mask = 4'b0001 << lane;
    lanes_reset(4'b0001 << lane, RESET_CYCLES);
    check_flag_zero_set("queued descriptor");
    wait_release(16000, "queued descriptor");
    if (sts_align_seq !== target)
      fail($sformatf("queued descriptor: release target %04h, the descriptor was sent for %04h",
                     sts_align_seq, target));

    // The clear in the case comes at cycle 24
    wait_case_cycle(16);
    if (sts_flags !== (flags_before | 8'h01))
      fail($sformatf("queued descriptor: sts_flags %02h after the release, expected %02h",
                     sts_flags, flags_before | 8'h01));
    wait_window("queued descriptor");
  endtask

  task automatic send_queued(logic [15:0] target);
    send_case_beats(0, queued_beats, target);
  endtask

  // Case beats first to stop - 1 on the probe inputs
  task automatic send_case_beats(int first, int stop, logic [15:0] target);
    logic [83:0] entry;
    logic [63:0] data;
    int          index;
    index = first;
    while (index < stop) begin
      @(negedge core_clk);
      entry = case_packets[index];
      data  = entry[63:0];
      if ((index == 0 || case_packets[index - 1][64]) && data[63:56] == 8'h01)
        data[47:32] = data[47:32] + target;
      probe_mac_data  = data;
      probe_mac_last  = entry[64];
      probe_mac_valid = 1'b1;
      if (mac_ready === 1'b1)
        index++;
    end
    @(negedge core_clk);
    probe_mac_valid = 1'b0;
    queued_sent     = stop;
  endtask

  // ==========================================================================
  // Burst that starts before the release marker
  // ==========================================================================

  // The first packet of the case, ONU 40's tap store entry, goes out while
  // the lanes are aligned and the engine is idle. Lane 3 is then reset about
  // 120 words before the next marker M, which makes M + 2 the target, and
  // the descriptor whose first word lies 20 words before the target marker
  // goes out while the lane relocks. The case's words are presented from
  // the target marker on, since the lanes send them before the release.
  localparam int EARLY_LANE = 3;

  task automatic run_before_release();
    logic [64:0] clear [] = new[1];
    logic [15:0] target;
    int          first_packet;
    int          next_cycle;
    int          cycle;
    int          early_words;
    int          errors_before;

    clear[0] = register_beat(8'h05, 32'h0000_00FF);
    if (!setup_done) begin
      power_up(1'b0);
      expect_release("before_release power-up");
    end
    stop_case(1'b0);
    load_case("before_release");
    first_packet = 1;
    while (first_packet < queued_beats && !case_packets[first_packet - 1][64])
      first_packet++;
    next_cycle = int'(case_expected[0][159:144]);

    // Entry written, flags clear
    send_packet(clear, 1);
    while (lane_word_now[EARLY_LANE][10:0] < 11'd1900 ||
           lane_word_now[EARLY_LANE][10:0] > 11'd1910)
      @(negedge core_clk);
    target = lane_word_now[EARLY_LANE][26:11] + 16'd3;
    send_case_beats(0, first_packet, target);
    if (sts_flags !== 8'h00 || sts_aligned !== 1'b1)
      fail($sformatf("before_release: sts_flags %02h, sts_aligned %0d before the lane reset",
                     sts_flags, sts_aligned));

    // Lane reset while idle
    relock_mask = 4'b0001 << EARLY_LANE;
    lanes_reset(relock_mask, RESET_CYCLES);
    check_flag_zero_set("before_release");
    if (sts_flags !== 8'h01)
      fail($sformatf("before_release: sts_flags %02h after the idle lane reset", sts_flags));

    // Descriptor accepted while the lane relocks
    sample_origin = {target, 11'd0};
    samples_on    = 1'b1;
    send_case_beats(first_packet, queued_beats, target);
    wait_cycles(3);
    $display("before_release: descriptor for %04h:%0d accepted by edge %0d, target %04h",
             case_packets[first_packet][47:32] + target, case_packets[first_packet][26:16],
             core_edges, target);
    if (sts_flags !== 8'h01 || sts_aligned !== 1'b0)
      fail($sformatf("before_release: sts_flags %02h, sts_aligned %0d after the descriptor",
                     sts_flags, sts_aligned));

    // Release, drop and the next burst of ONU 40
    wait_release(16000, "before_release");
    if (sts_align_seq !== target)
      fail($sformatf("before_release: release target %04h, the descriptor was sent for %04h",
                     sts_align_seq, target));
    early_words = 0;
    do begin
      @(negedge core_clk);
      cycle = int'(core_edges - release_edge);
      if (cycle == 8 && sts_flags[5] !== 1'b1)
        fail($sformatf("before_release: sts_flags %02h 8 cycles after the release, bit 5 expected",
                       sts_flags));
      if (cycle < next_cycle && (sym_valid === 1'b1 || sym_start === 1'b1))
        early_words++;
    end while (cycle < next_cycle - 1);
    if (early_words != 0)
      fail($sformatf("before_release: %0d words sent for the burst that starts before the release marker",
                     early_words));
    errors_before = error_count;
    wait_window("before_release");
    $display("before_release: next burst of ONU 40 from cycle %0d, %0s", next_cycle,
             error_count == errors_before ? "as equalized by the entry written before the reset"
                                          : "with mismatches");
    if (error_count != errors_before)
      fail("before_release: the next burst of ONU 40 does not start from the entry written before the reset");
  endtask

  // Core resets step over the core cycles that follow one lane edge, and
  // lane resets over the lane cycles that follow one core edge. Core reset
  // edges avoid core edges and lane reset edges fall on even picoseconds, so
  // neither meets an edge of the clock that samples it.
  task automatic run_reset_phase();
    longint start_ps;
    int     lane;
    power_up(1'b0);
    wait_release(16000, "reset_phase power-up");

    for (int step = 0; step < 5; step++) begin
      wait_case_cycle(random_range(1, window_length - 1));
      lane = random_range(0, 3);
      lane_edge(lane);
      start_ps = now_ps() + 3 * lane_ps + step * core_ps + 1 + 2 * step * 97;
      if ((start_ps % 500) == 0)
        start_ps += 2;
      stop_case(1'b0);
      #(ps_to_ns(start_ps - now_ps()));
      core_rst_n = 1'b0;
      arm_quiet();
      #(ps_to_ns(RESET_CYCLES * core_ps));
      release_core();
      wait_release(16000, $sformatf("core reset step %0d", step));
    end

    for (int step = 0; step < 4; step++) begin
      wait_case_cycle(random_range(1, window_length - 1));
      lane = step;
      @(posedge core_clk);
      start_ps = now_ps() + step * lane_ps + 2 * step * 71 + 2;
      stop_case(1'b1);
      #(ps_to_ns(start_ps - now_ps()));
      lane_rst_n[lane] = 1'b0;
      arm_quiet();
      #(ps_to_ns(RESET_CYCLES * lane_ps));
      lane_rst_n[lane] = 1'b1;
      if (step < 3)
        wait_release(16000, $sformatf("lane %0d reset step %0d", lane, step));
      else
        expect_release($sformatf("lane %0d reset step %0d", lane, step));
    end
  endtask

  task automatic run_lane_faults();
    longint      write_ps;
    longint      c0;
    int          lane;

    // Six words of skew at the worst phase
    power_up(1'b1);
    wait_release(16000, "six-word skew");
    write_ps = earliest_write_ps(case_align_seq);
    c0 = first_core_edge_after(write_ps);
    $display("FIGURE skew_write_to_c0_ps %0d", (c0 - 1) * core_ps + core_half_ps - write_ps);
    check_release_edge("six-word skew");

    // Two markers in a row dropped on every lane, inside the checked window
    for (int lane = 0; lane < 4; lane++) begin
      fault_kind[lane]     = FAULT_DROP;
      fault_sequence[lane] = case_align_seq + 16'd1;
      fault_left[lane]     = 2;
    end
    wait_window("six-word skew");
    for (int lane = 0; lane < 4; lane++)
      if (fault_left[lane] != 0)
        fail($sformatf("dropped markers: lane %0d not done inside the window", lane));
    if (loss_count != 0 || sts_flags[0] !== 1'b0 || sts_aligned !== 1'b1 ||
        sts_align_seq !== case_align_seq)
      fail("six-word skew and two dropped markers: alignment lost");
    $display("dropped markers %04h and %04h on every lane kept the alignment",
             case_align_seq + 16'd1, case_align_seq + 16'd2);

    // The bursts case does not clear sts_flags, so the windows after a
    // restart replay cases that do.
    stop_case(1'b1);
    load_case("restart");

    // Corrupted marker
    lane = random_range(0, 3);
    fault_kind[lane]     = FAULT_CORRUPT;
    fault_sequence[lane] = lane_word_now[lane][26:11] + 16'd1;
    fault_left[lane]     = 1;
    loss_expected        = 1'b1;
    while (fault_left[lane] != 0)
      @(negedge core_clk);
    wait_cycles(100);
    if (aligned_seen)
      fail("corrupted marker: alignment kept");
    if (sts_flags[0] !== 1'b1 || sts_flags[7] !== 1'b1)
      fail($sformatf("corrupted marker: sts_flags %02h, bits 0 and 7 expected", sts_flags));
    loss_expected = 1'b0;
    expect_release("corrupted marker");

    // The restart case loses the alignment inside its own window
    stop_case(1'b1);
    load_case("resets");
    expect_release("planned restart");

    // Three dropped markers
    lane = random_range(0, 3);
    fault_kind[lane]     = FAULT_DROP;
    fault_sequence[lane] = lane_word_now[lane][26:11] + 16'd1;
    fault_left[lane]     = 3;
    loss_expected        = 1'b1;
    while (fault_left[lane] != 1)
      @(negedge core_clk);
    wait_cycles(100);
    if (!aligned_seen)
      fail("two dropped markers: alignment lost");
    while (fault_left[lane] != 0)
      @(negedge core_clk);
    wait_cycles(100);
    if (aligned_seen)
      fail("three dropped markers: alignment kept");
    if (sts_flags[0] !== 1'b1)
      fail("three dropped markers: sts_flags bit 0 not set");
    loss_expected = 1'b0;
    wait_release(24000, "relock");
    wait_window("relock");

    // Off-frequency lane
    lane_off_frequency(random_range(0, 3), 40, 1'b0, "overflow");
    lane_off_frequency(random_range(0, 3), -40, 1'b1, "underflow");
  endtask

  // A lane 40 ps fast overflows its buffer, and one 40 ps slow underflows it.
  // Either ends the alignment through the buffer's flag: an overflow makes
  // the core side flush (specification section 3.5) and an underflow sets
  // the read side's flag (section 3.6), and either takes lane_ok low. The
  // drift starts just after the lane presents a marker, and the alignment
  // must be lost before it presents the next one: a buffer that drops its
  // writes without the flag would show only when a marker is read, which
  // is after the marker reaches the pins. At 40 ps a word the lane gains or
  // loses a word every 31 words, so 16 words of the buffer take about 500
  // of the 2,048 words of a marker period. The lane is then reset onto the
  // nominal frequency with a lag inside the skew budget. With miss_confirm
  // the first slot after the marker that the lane finds in HUNT is dropped,
  // so CONFIRM fails once.
  task automatic lane_off_frequency(int lane, longint drift_ps, bit miss_confirm, string label);
    int          waited = 0;
    logic [15:0] period;
    logic [10:0] first;
    while (lane_word_now[lane][10:0] < 11'd16 || lane_word_now[lane][10:0] > 11'd64)
      @(negedge core_clk);
    period              = lane_word_now[lane][26:11];
    first               = lane_word_now[lane][10:0];
    loss_expected       = 1'b1;
    lane_drift_ps[lane] = drift_ps;
    while (aligned_seen && waited < 5000) begin
      @(negedge core_clk);
      waited++;
    end
    lane_drift_ps[lane] = 0;
    if (aligned_seen)
      fail($sformatf("%s: lane %0d %0d ps off kept the alignment for %0d cycles",
                     label, lane, drift_ps, waited));
    else
      $display("%s: lane %0d %0d ps off from word %0d after marker %04h lost the alignment after %0d cycles, at word %0d after marker %04h",
               label, lane, drift_ps, first, period, waited,
               lane_word_now[lane][10:0], lane_word_now[lane][26:11]);
    if (!aligned_seen && lane_word_now[lane][26:11] != period)
      fail($sformatf("%s: lane %0d lost the alignment only after it presented marker %04h",
                     label, lane, period + 16'd1));
    wait_cycles(4);
    $display("%s: sts_flags %02h", label, sts_flags);
    if (sts_flags[0] !== 1'b1)
      fail({label, ": sts_flags bit 0 not set"});
    if (miss_confirm) begin
      while (lane_word_now[lane][10:0] > 11'd1800)
        @(negedge core_clk);
      fault_kind[lane]     = FAULT_DROP;
      fault_sequence[lane] = lane_word_now[lane][26:11] + 16'd2;
      fault_left[lane]     = 1;
    end
    fork
      lanes_reset(4'b0001 << lane, RESET_CYCLES);
      begin
        wait_cycles(5);
        new_lags_for(4'b0001 << lane);
      end
    join
    loss_expected = 1'b0;
    expect_release(label);
    if (fault_left[lane] != 0)
      fail({label, ": confirm slot not dropped"});
  endtask

  task automatic run_random_start();
    int         kind;
    logic [3:0] mask;
    power_up(1'b0);
    wait_release(16000, "random_start power-up");

    for (int trial = 0; trial < 4; trial++) begin
      wait_cycles(random_range(1, window_length + 2000));
      kind = random_range(0, 2);
      mask = 4'(random_range(1, 15));
      $display("random reset %0d: kind %0d lanes %b", trial, kind, kind == 0 ? 4'h0 : mask);
      if (kind == 0) begin
        core_reset(random_range(RESET_CYCLES, 40));
      end else begin
        relock_mask = mask;
        fork
          if (kind == 2)
            core_reset(random_range(RESET_CYCLES, 40));
          lanes_reset(mask, random_range(RESET_CYCLES, 40));
          begin
            wait_cycles(5);
            new_lags_for(mask);
          end
        join
      end
      if (trial < 3)
        wait_release(16000, $sformatf("random reset %0d", trial));
      else
        expect_release($sformatf("random reset %0d", trial));
    end
  endtask

  // ==========================================================================
  // MAC port
  // ==========================================================================

  // The port stream repeats a group of two packets: a tap store write whose
  // header has a reserved bit set, which sets sts_flags bit 1 on its first
  // beat, and a STATUS_CLEAR of bit 1. Each beat's effect on bit 1 reaches
  // sts_flags two edges after the port accepts it.
  localparam int          GROUP_BEATS = 3;
  localparam int          FLAG_DELAY  = 2;
  localparam logic [64:0] GROUP [GROUP_BEATS] = '{
    {1'b0, 8'h03, 8'h21, 48'h0000_0000_0001},
    {1'b1, 64'h0123_4567_89AB_CDEF},
    {1'b1, 8'h02, 8'h05, 16'h0000, 32'h0000_0002}
  };
  // Bit 1 after each beat, -1 where the beat leaves it
  localparam int          GROUP_EFFECT [GROUP_BEATS] = '{1, -1, 0};

  bit          port_checking   = 1'b0;
  int          group_beat      = 0;
  int          port_accepted   = 0;
  int          port_seen       = 0;
  logic        expected_bit    = 1'b0;
  longint      port_start_edge = -1;
  longint      port_stop_edge  = -1;
  longint      port_close_edge = -1;
  longint      port_open_edge  = -1;
  longint      port_clear_edge = -1;
  longint      accept_edge [$];
  longint      due_edge    [$];
  int          due_effect  [$];

  // A beat offered at a falling edge with mac_ready high is accepted on the
  // next rising edge. After a core reset the stream starts again with the
  // first beat of a group, as the packet in flight was cut.
  always @(negedge core_clk) begin
    if (port_checking) begin
      while (due_edge.size() > 0 && due_edge[0] <= core_edges) begin
        if (due_effect[0] >= 0)
          expected_bit = due_effect[0] == 1;
        if (due_edge[0] != port_clear_edge)
          port_seen++;
        void'(due_edge.pop_front());
        void'(due_effect.pop_front());
      end
      if (core_edges == port_clear_edge)
        expected_bit = 1'b0;
      if (sts_flags[1] !== expected_bit)
        fail($sformatf("port stream: sts_flags bit 1 is %b after edge %0d, expected %b",
                       sts_flags[1], core_edges, expected_bit));
      if (core_edges >= port_close_edge && core_edges < port_open_edge && mac_ready !== 1'b0)
        fail($sformatf("port stream: mac_ready high after edge %0d of a core reset", core_edges));
      if (core_edges >= port_close_edge && core_edges < port_open_edge)
        group_beat = 0;

      if (core_edges >= port_start_edge && core_edges < port_stop_edge) begin
        probe_mac_data  = GROUP[group_beat][63:0];
        probe_mac_last  = GROUP[group_beat][64];
        probe_mac_valid = 1'b1;
        if (mac_ready === 1'b1) begin
          port_accepted++;
          accept_edge.push_back(core_edges + 1);
          due_edge.push_back(core_edges + 1 + FLAG_DELAY);
          due_effect.push_back(GROUP_EFFECT[group_beat]);
          group_beat = (group_beat + 1) % GROUP_BEATS;
        end
      end else begin
        probe_mac_valid = 1'b0;
      end
    end
  end

  // The pin falls after edge base, so the top's reset is asserted on edge
  // base + 4 and the MAC logic's on base + 5, which clears sts_flags on
  // base + 6. The stream starts so that the last beat accepted before the
  // reset is beat offset of the stream. Its effect on sts_flags is cleared
  // with the reset, and the assertion in the port register shows that it
  // reached the parser.
  task automatic mac_reset_at(int offset);
    longint base;
    int     early_count;
    int     rise_edges;

    @(negedge core_clk);
    base            = core_edges + 8;
    port_start_edge = base + 3 - offset;
    port_stop_edge  = base + 64;
    port_close_edge = base + 4;
    port_open_edge  = base + 64;
    port_clear_edge = base + 6;
    group_beat      = 0;
    accept_edge.delete();

    while (core_edges < base)
      @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    release_core();
    port_open_edge = core_edges + 1;
    rise_edges = 0;
    while (mac_ready !== 1'b1 && rise_edges < 16) begin
      @(negedge core_clk);
      rise_edges++;
    end
    if (rise_edges != 5)
      fail($sformatf("port stream: mac_ready rose %0d edges after core_rst_n", rise_edges));
    port_stop_edge = core_edges + 10;
    wait_cycles(10 + FLAG_DELAY + 2);

    early_count = 0;
    foreach (accept_edge[index])
      if (accept_edge[index] <= port_close_edge)
        early_count++;
    if (early_count != offset + 1 || accept_edge[0] != port_start_edge + 1)
      fail($sformatf("port stream: offset %0d, %0d beats accepted from edge %0d before the reset",
                     offset, early_count, accept_edge[0]));
    $display("port reset at offset %0d: %0d beats before the reset, %0d in all, %0d effects seen",
             offset, early_count, port_accepted, port_seen);
  endtask

  // Sends one packet on the probe inputs and returns after its last beat
  task automatic send_packet(logic [64:0] beats [], int count);
    int index = 0;
    while (index < count) begin
      @(negedge core_clk);
      probe_mac_data  = beats[index][63:0];
      probe_mac_last  = beats[index][64];
      probe_mac_valid = 1'b1;
      if (mac_ready === 1'b1)
        index++;
    end
    @(negedge core_clk);
    probe_mac_valid = 1'b0;
  endtask

  // Descriptor with P = 32, W = 1, N = 1 and L = 1, so bursts 34 words long
  function automatic logic [64:0] descriptor_beat(logic [26:0] start, bit second);
    if (second)
      return {1'b1, 64'd1};
    return {1'b0, 8'h01, 8'h30, start[26:11], 5'd0, start[10:0], 8'd32, 4'd1, 4'd0};
  endfunction

  task automatic send_descriptor(logic [26:0] start);
    logic [64:0] beats [] = new[2];
    beats[0] = descriptor_beat(start, 1'b0);
    beats[1] = descriptor_beat(start, 1'b1);
    send_packet(beats, 2);
  endtask

  task automatic expect_bit_four(logic value, string label);
    wait_cycles(FLAG_DELAY + 1);
    $display("%s: sts_flags %02h", label, sts_flags);
    if (sts_flags[4] !== value || sts_flags[3:2] !== 2'b00)
      fail($sformatf("%s: sts_flags %02h, bit 4 expected %b", label, sts_flags, value));
  endtask

  // First words 59 and then 60 words apart, across the 2^27 wrap
  task automatic check_start_spacing();
    logic [64:0] clear [] = new[1];
    logic [26:0] start;
    clear[0] = {1'b1, 8'h02, 8'h05, 16'h0000, 32'h0000_0010};

    start = 27'h7FF_FFF8;
    send_descriptor(start);
    expect_bit_four(1'b0, "first descriptor");
    start = start + 27'd59;
    send_descriptor(start);
    expect_bit_four(1'b1, "first word 59 words later");
    send_packet(clear, 1);
    expect_bit_four(1'b0, "bit 4 cleared");
    start = start + 27'd60;
    send_descriptor(start);
    expect_bit_four(1'b0, "first word 60 words later");
  endtask

  // Lanes stay in reset, so no release starts a case during the run.
  task automatic run_mac_port();
    setup_done = 1'b1;
    wait_cycles(12);
    engine_on = 1'b1;
    wait_cycles(RESET_CYCLES);
    release_core();
    wait_cycles(8);

    port_checking = 1'b1;
    for (int offset = 0; offset < 2 * GROUP_BEATS; offset++)
      mac_reset_at(offset);
    port_checking = 1'b0;

    core_reset(RESET_CYCLES);
    wait_cycles(8);
    check_start_spacing();

    full_rate(40);
    spacing_after_reset_and_drop();
    for (int offset = 0; offset < 6; offset++)
      stall_sweep(offset);
    full_fifo_reset();
  endtask

  // ==========================================================================
  // MAC port stalls
  // ==========================================================================

  logic [64:0] stream_beats [$];

  function automatic logic [64:0] tap_beat(logic [7:0] onu, bit second);
    if (second)
      return {1'b1, 56'h00_0000_0000_0000, onu};
    return {1'b0, 8'h03, onu, 48'h0000_0000_0000};
  endfunction

  function automatic logic [64:0] register_beat(logic [7:0] address, logic [31:0] data);
    return {1'b1, 8'h02, address, 16'h0000, data};
  endfunction

  // Offers the queued beats back to back
  task automatic send_stream(int limit);
    int waited = 0;
    while (stream_beats.size() > 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
      probe_mac_data  = stream_beats[0][63:0];
      probe_mac_last  = stream_beats[0][64];
      probe_mac_valid = 1'b1;
      if (mac_ready === 1'b1)
        void'(stream_beats.pop_front());
    end
    @(negedge core_clk);
    probe_mac_valid = 1'b0;
  endtask

  // The pin falls after edge base, so the top's reset is asserted on edge
  // base + 4 and the port register's on base + 5.
  task automatic reset_during_stream(longint base, int cycles);
    while (core_edges < base)
      @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    release_core();
  endtask

  // Tap store writes, each followed by a register write, with the core reset
  // swept over the packets. Each tap store write stalls the parser for one
  // cycle, and at one offset the stall starts on the edge that asserts the
  // top's reset. A beat then left in the port register when its reset acts
  // stops the run at the port register's assertion.
  task automatic stall_sweep(int offset);
    longint base;
    @(negedge core_clk);
    base = core_edges + 8;
    stream_beats.delete();
    for (int group = 0; group < 6; group++) begin
      stream_beats.push_back(tap_beat(8'(group), 1'b0));
      stream_beats.push_back(tap_beat(8'(group), 1'b1));
      stream_beats.push_back(register_beat(8'h04, 32'd160));
    end
    while (core_edges < base - 6 + offset)
      @(negedge core_clk);
    $display("sweep offset %0d: reset pin falls after edge %0d", offset, base);
    fork
      send_stream(200);
      reset_during_stream(base, RESET_CYCLES);
    join
    wait_cycles(8);
  endtask

  // Five descriptors fill the FIFO, since the lanes stay in reset and no
  // burst is taken, and the fifth waits. The beat after it waits in the port
  // register when the core reset comes.
  task automatic full_fifo_reset();
    logic [26:0] start = 27'h000_1000;
    stream_beats.delete();
    for (int index = 0; index < 5; index++) begin
      stream_beats.push_back(descriptor_beat(start, 1'b0));
      stream_beats.push_back(descriptor_beat(start, 1'b1));
      start = start + 27'd100;
    end
    stream_beats.push_back(register_beat(8'h04, 32'd160));
    send_stream(40);
    $display("full FIFO: %0d beats not taken, mac_ready %b after edge %0d",
             stream_beats.size(), mac_ready, core_edges);
    core_reset(RESET_CYCLES);
    wait_cycles(8);
  endtask

  // A run of register writes with no gap is taken one beat an edge
  task automatic full_rate(int beats);
    longint first_edge = -1;
    longint last_edge  = -1;
    int     taken      = 0;
    probe_mac_data  = register_beat(8'h04, 32'd160);
    probe_mac_last  = 1'b1;
    probe_mac_valid = 1'b1;
    while (taken < beats) begin
      @(negedge core_clk);
      if (mac_ready === 1'b1) begin
        if (first_edge < 0)
          first_edge = core_edges + 1;
        last_edge = core_edges + 1;
        taken++;
      end
    end
    @(negedge core_clk);
    probe_mac_valid = 1'b0;
    $display("full rate: %0d beats on edges %0d to %0d", beats, first_edge, last_edge);
    if (last_edge - first_edge != beats - 1)
      fail("full rate: the port skipped an edge");
  endtask

  // First word checks against the last kept descriptor
  task automatic spacing_after_reset_and_drop();
    logic [26:0] start = 27'h020_0000;
    logic [64:0] clear [] = new[1];
    clear[0] = register_beat(8'h05, 32'h0000_00FF);

    send_descriptor(start);
    core_reset(RESET_CYCLES);
    wait_cycles(8);
    send_descriptor(start + 27'd10);
    expect_bit_four(1'b0, "first descriptor after a reset, 10 words after one before it");
    send_packet(clear, 1);

    start = start + 27'd1000;
    send_descriptor(start);
    send_descriptor(start + 27'd10);
    wait_cycles(FLAG_DELAY + 1);
    $display("overlapping descriptor: sts_flags %02h", sts_flags);
    if (sts_flags !== 8'h04)
      fail($sformatf("overlapping descriptor: sts_flags %02h", sts_flags));
    send_packet(clear, 1);
    send_descriptor(start + 27'd59);
    expect_bit_four(1'b1, "59 words after the last kept descriptor, one dropped between");
    send_packet(clear, 1);
  endtask

  // ==========================================================================
  // Reset edges
  // ==========================================================================

  // Lane edge on which the lane presents the marker with this number
  function automatic longint marker_edge_at(int lane, logic [15:0] number);
    return lane_lag_ps[lane] + longint'(27'({number, 11'd0} - stream_base)) * lane_ps;
  endfunction

  // A second core reset of the minimum length in each core cycle of the
  // flush handshake that the first one started. Lane lock is kept through a
  // core reset, so every lane_ok must come back once both flushes are done.
  task automatic core_reset_twice(int gap, output int returned);
    core_reset(RESET_CYCLES);
    wait_cycles(gap);
    core_reset(RESET_CYCLES);
    returned = 0;
    while (sts_lane_ok !== 4'hF && returned < 64) begin
      @(negedge core_clk);
      returned++;
    end
    if (sts_lane_ok !== 4'hF)
      fail($sformatf("core reset twice, gap %0d: sts_lane_ok %b 64 cycles after the second",
                     gap, sts_lane_ok));
  endtask

  task automatic lane_reset_twice(int lane, int gap);
    lane_reset(lane, RESET_CYCLES);
    repeat (gap) lane_edge(lane);
    lane_reset(lane, RESET_CYCLES);
  endtask

  // Every lane at once, lane K again gap_base + K lane cycles after its first
  // reset ends. While all four are in reset the stream skips ahead to the
  // next marker but one. It must never step back, because the parser keeps
  // its last descriptor through lane resets and would drop the next case's
  // bursts as overlapping.
  task automatic lanes_reset_twice(int gap_base);
    longint      end_ps;
    longint      earliest;
    logic [26:0] marker;

    stop_case(1'b1);
    arm_quiet();
    relock_mask = 4'hF;
    fork
      lane_reset_twice(0, gap_base);
      lane_reset_twice(1, gap_base + 1);
      lane_reset_twice(2, gap_base + 2);
      lane_reset_twice(3, gap_base + 3);
      begin
        wait_cycles(5);
        end_ps   = now_ps() + longint'(2 * RESET_CYCLES + gap_base + 6) * lane_ps;
        earliest = lane_lag_ps[0];
        for (int lane = 1; lane < 4; lane++)
          if (lane_lag_ps[lane] < earliest)
            earliest = lane_lag_ps[lane];
        marker      = {lane_word_now[0][26:11] + 16'd2, 11'd0};
        stream_base = marker - 27'd40 - 27'((end_ps - earliest) / lane_ps);
      end
    join
  endtask

  // Each lane reset pin rises 100 ps after the lane edge that presents
  // marker M on that lane (after = 0), or one lane edge earlier (after = 1).
  // Marker lock reads a word two edges after it is presented, and the
  // synchronizer holds the reset for two edges after the pin, so only the
  // second marker is found. A lane that finds marker M locks on the slot of
  // M + 1, and the release target is then M + 2.
  task automatic lane_reset_ending(int lane, longint last_ps);
    #(ps_to_ns(last_ps - longint'(RESET_CYCLES) * lane_ps + LANE_RESET_PS - now_ps()));
    lane_rst_n[lane] = 1'b0;
    #(ps_to_ns(longint'(RESET_CYCLES) * lane_ps));
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic markers_at_reset_end(bit after, string label);
    logic [15:0] number;
    logic [15:0] slot;
    longint      last_ps [4];
    longint      lock_ps [4];
    longint      rise_ps;
    logic [3:0]  seen;
    int          waited;

    number = lane_word_now[0][26:11] + 16'd1;
    for (int lane = 0; lane < 4; lane++)
      if (marker_edge_at(lane, number) - longint'(RESET_CYCLES + 2) * lane_ps < now_ps())
        number = lane_word_now[0][26:11] + 16'd2;
    for (int lane = 0; lane < 4; lane++)
      last_ps[lane] = marker_edge_at(lane, number) - (after ? lane_ps : 0);

    stop_case(1'b1);
    relock_mask = '0;
    fork
      lane_reset_ending(0, last_ps[0]);
      lane_reset_ending(1, last_ps[1]);
      lane_reset_ending(2, last_ps[2]);
      lane_reset_ending(3, last_ps[3]);
      begin
        while (lane_rst_n !== 4'h0)
          @(negedge core_clk);
        arm_quiet();
      end
    join

    // Each lane_ok must rise after the slot word of its own lane
    slot = number + (after ? 16'd1 : 16'd2);
    seen = '0;
    waited = 0;
    while (seen != 4'hF && waited < 8000) begin
      @(negedge core_clk);
      waited++;
      for (int lane = 0; lane < 4; lane++)
        if (!seen[lane] && sts_lane_ok[lane] === 1'b1) begin
          seen[lane] = 1'b1;
          rise_ps = core_edge_ps(core_edges);
          lock_ps[lane] = rise_ps - marker_edge_at(lane, slot);
        end
    end
    for (int lane = 0; lane < 4; lane++)
      if (!seen[lane] || lock_ps[lane] < 0 || lock_ps[lane] > 16 * lane_ps)
        fail($sformatf("%s: lane %0d lane_ok %0s, expected after the slot of marker %04h",
                       label, lane, seen[lane] ? $sformatf("rose %0d ps from it", lock_ps[lane])
                                               : "never rose", slot));
    $display("%s: marker %04h, lane_ok rose %0d %0d %0d %0d ps after the slot of %04h",
             label, number, lock_ps[0], lock_ps[1], lock_ps[2], lock_ps[3], slot);

    wait_release(16000, label);
    if (sts_align_seq !== slot + 16'd1)
      fail($sformatf("%s: release target %04h, expected %04h", label, sts_align_seq, slot + 16'd1));
    wait_window(label);
  endtask

  // A lane reset pin that falls 100 ps after lane edge edge_ps raises the
  // lane request three lane edges later. The core side sees it two core
  // edges after that and zeroes its pointer on the next edge.
  function automatic longint zeroing_edge(longint edge_ps);
    return first_core_edge_after(edge_ps + 3 * lane_ps) + 2;
  endfunction

  // Lane reset whose flush reaches the core side near the edge that releases
  // the target, step lane edges after the last one that zeroes two core
  // edges ahead of it. A release that happens must be lost again with
  // sts_flags bit 0, and one that does not must leave bit 0 clear.
  task automatic reset_at_release(int lane, int step, logic [15:0] target);
    logic [64:0] clear [] = new[1];
    longint      write_ps;
    longint      release_at;
    longint      edge_ps;
    int          actual;
    bit          rose;
    int          high_cycles;
    int          releases;

    clear[0] = {1'b1, 8'h02, 8'h05, 16'h0000, 32'h0000_00FF};
    send_packet(clear, 1);
    wait_cycles(4);

    write_ps = -1;
    for (int other = 0; other < 4; other++)
      if (write_ps < 0 || marker_edge_at(other, target) < write_ps)
        write_ps = marker_edge_at(other, target);
    write_ps   = write_ps + 3 * lane_ps;
    release_at = first_core_edge_after(write_ps) + RELEASE_DELAY;
    edge_ps    = marker_edge_at(lane, target) - 16 * lane_ps;
    while (zeroing_edge(edge_ps + lane_ps) <= release_at - 2)
      edge_ps = edge_ps + lane_ps;
    edge_ps  = edge_ps + step * lane_ps;
    actual   = int'(zeroing_edge(edge_ps) - release_at);
    releases = release_count;

    #(ps_to_ns(edge_ps + LANE_RESET_PS - now_ps()));
    lane_rst_n[lane] = 1'b0;
    rose             = 1'b0;
    high_cycles      = 0;
    fork
      begin
        #(ps_to_ns(longint'(RESET_CYCLES) * lane_ps));
        lane_rst_n[lane] = 1'b1;
        start_hunt(lane);
      end
      while (core_edges < release_at + 40) begin
        @(negedge core_clk);
        if (sts_aligned === 1'b1 && sts_align_seq === target) begin
          rose = 1'b1;
          high_cycles++;
        end
      end
    join
    arm_quiet();

    if (rose)
      $display("lane %0d reset, zeroing %0d edges from the release of %04h: released for %0d cycles, sts_flags %02h",
               lane, actual, target, high_cycles, sts_flags);
    else
      $display("lane %0d reset, zeroing %0d edges from the release of %04h: no release, sts_flags %02h",
               lane, actual, target, sts_flags);
    if (release_count - releases != int'(rose))
      fail($sformatf("lane %0d reset near the release of %04h: %0d releases, seq %04h",
                     lane, target, release_count - releases, sts_align_seq));
    if (rose && (high_cycles > 16 || sts_flags[0] !== 1'b1))
      fail($sformatf("lane %0d reset %0d edges from the release: aligned %0d cycles, flags %02h",
                     lane, actual, high_cycles, sts_flags));
    if (!rose && sts_flags[0] !== 1'b0)
      fail($sformatf("lane %0d reset %0d edges from the release: no release, flags %02h",
                     lane, actual, sts_flags));
  endtask

  // A lane reset near the release of marker T relocks on T + 1, so the next
  // step's target is T + 3.
  task automatic resets_at_release();
    logic [15:0] number;
    logic [15:0] target;

    number = lane_word_now[0][26:11] + 16'd2;
    stop_case(1'b1);
    loss_expected = 1'b1;
    relock_mask   = '0;
    lane_reset_ending(0, marker_edge_at(0, number) - lane_ps);
    arm_quiet();
    target = number + 16'd2;

    for (int step = 0; step < 5; step++) begin
      reset_at_release(1 + step % 3, step, target);
      target = target + 16'd3;
    end

    loss_expected = 1'b0;
    wait_release(16000, "resets at the release edge");
    if (sts_align_seq !== target)
      fail($sformatf("resets at the release edge: release target %04h, expected %04h",
                     sts_align_seq, target));
    wait_window("resets at the release edge");
  endtask

  task automatic run_reset_edges();
    int returned;
    int slowest;

    if (!setup_done) begin
      power_up(1'b0);
      wait_release(16000, "reset_edges power-up");
    end
    stop_case(1'b0);
    load_case("resets");

    // Core reset again inside its own handshake
    slowest = 0;
    for (int gap = 0; gap < 24; gap++) begin
      core_reset_twice(gap, returned);
      if (returned > slowest)
        slowest = returned;
    end
    $display("core reset twice: lane_ok back within %0d cycles for gaps 0 to 23", slowest);
    wait_release(16000, "core reset twice");

    // Core and lanes together at a random cycle of the window
    wait_case_cycle(random_range(1, window_length - 1));
    full_reset(1'b1);
    expect_release("core and lane reset at a random cycle");

    // Lane resets again inside their own handshakes
    for (int gap_base = 0; gap_base < 12; gap_base += 4) begin
      lanes_reset_twice(gap_base);
      expect_release($sformatf("lane resets twice, gaps %0d to %0d", gap_base, gap_base + 3));
    end

    // Markers at the end of every lane reset
    markers_at_reset_end(1'b0, "marker on the last edge in reset");
    markers_at_reset_end(1'b1, "marker on the first edge after reset");

    // Lane reset flushes that meet the release edge
    resets_at_release();
  endtask

  // ==========================================================================
  // Core reset around a marker
  // ==========================================================================

  // The pin rises before edge e1, the partitions leave reset after e1+3 and
  // the core requester drops its request on e1+4. Each lane sees that on its
  // second edge after e1+4 and drops its acknowledgement on the third, so the
  // first word it writes is the one presented on its first edge after e1+4.
  // The reset is placed so that on the chosen lane that word is marker M
  // (place 0) or the word before it (place 1). The core side is then still
  // in WAIT when M is written, and the release must not move.
  task automatic core_reset_at_marker(int chosen, int place);
    string       label;
    logic [15:0] number;
    logic [15:0] first_marker [4];
    logic [15:0] latest;
    logic [15:0] target;
    longint      first_ps;
    longint      drop_edge;
    longint      rise_edge;

    label     = $sformatf("core reset, lane %0d place %0d", chosen, place);
    number    = lane_word_now[chosen][26:11] + 16'd2;
    drop_edge = first_core_edge_after(marker_edge_at(chosen, number) - (place + 1) * lane_ps);
    rise_edge = drop_edge - 4;

    // First marker written on each lane
    for (int lane = 0; lane < 4; lane++) begin
      first_ps           = align_up(lane, core_edge_ps(drop_edge));
      first_marker[lane] = marker_edge_at(lane, number) >= first_ps ? number : number + 16'd1;
    end
    latest = first_marker[0];
    for (int lane = 1; lane < 4; lane++)
      if (first_marker[lane] != latest && 16'(first_marker[lane] - latest) < 16'h8000)
        latest = first_marker[lane];
    target = latest + 16'd1;

    // Reset of 16 cycles ending before e1
    while (core_edges < rise_edge - 1 - RESET_CYCLES)
      @(negedge core_clk);
    stop_case(1'b0);
    core_rst_n = 1'b0;
    arm_quiet();
    repeat (RESET_CYCLES) @(negedge core_clk);
    release_core();

    wait_release(16000, label);
    if (sts_align_seq !== target)
      fail($sformatf("%s: release target %04h, expected %04h", label, sts_align_seq, target));
    check_release_edge(label);
    $display("%s: first markers %04h %04h %04h %04h, target %04h, release c0+%0d",
             label, first_marker[0], first_marker[1], first_marker[2], first_marker[3],
             sts_align_seq, release_edge - first_core_edge_after(earliest_write_ps(sts_align_seq)));
  endtask

  task automatic run_core_reset_marker();
    power_up(1'b0);
    wait_release(16000, "core_reset_marker power-up");
    for (int step = 0; step < 8; step++)
      core_reset_at_marker(step % 4, step / 4);
    wait_window("core_reset_marker");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real period_ns;
    int  seed;

    // Pins at rest
    core_rst_n      = 1'b0;
    lane_rst_n      = 4'h0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    case_mac_valid  = 1'b0;
    case_mac_data   = '0;
    case_mac_last   = 1'b0;
    probe_mac_valid = 1'b0;
    probe_mac_data  = '0;
    probe_mac_last  = 1'b0;

    // Lane records
    for (int lane = 0; lane < 4; lane++) begin
      lane_drift_ps[lane]  = 0;
      fault_kind[lane]     = FAULT_NONE;
      fault_left[lane]     = 0;
      fault_sequence[lane] = '0;
      lane_word_now[lane]  = '0;
      hunt_from_ps[lane]   = 0;
      hunt_found[lane]     = 1'b0;
      hunt_close[lane]     = 1'b0;
      hunt_marker[lane]    = '0;
      for (int slot = 0; slot < 256; slot++) begin
        marker_edge_ps[lane][slot] = 0;
        marker_number[lane][slot]  = ~16'(slot);
      end
    end

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case_root=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "lane_reset", "reset_phase", "random_start",
        "reset_edges", "core_reset_marker",
        "before_release":                            case_name = "resets";
        "lane_faults":                               case_name = "bursts";
        "mac_port":                                  case_name = "smoke";
        default:                                     case_name = test_name;
      endcase
    end

    // Periods and seed
    core_ps      = longint'(period_ns * 1000.0);
    core_half_ps = core_ps / 2;
    lane_ps      = (core_ps * 1286 / 1000) & ~longint'(1);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    foreach (test_name[i])
      random_state = random_state * 31 + 32'(test_name[i]);
    if (random_state == 0)
      random_state = 1;
    number_draws = int'(random_state % 3);
    $display("test %s, case %s, seed %0d, core %0d ps, lane %0d ps",
             test_name, case_name, seed, core_ps, lane_ps);

    // Run
    load_case(case_name);
    case (test_name)
      "workload":          run_workload();
      "latency":           run_latency();
      "lane_reset":        begin
                             run_lane_reset();
                             run_reset_edges();
                             run_before_release();
                           end
      "reset_edges":       run_reset_edges();
      "reset_phase":       run_reset_phase();
      "lane_faults":       run_lane_faults();
      "random_start":      run_random_start();
      "core_reset_marker": run_core_reset_marker();
      "before_release":    run_before_release();
      "mac_port":          run_mac_port();
      default:             run_single(test_name);
    endcase

    finish_run();
  end

  task automatic finish_run();
    $display("releases %0d, windows %0d, interrupted %0d, simulated %0d core cycles",
             release_count, window_count, interrupt_count, core_edges);
    $display("FIGURE simulated_cycles %0d", core_edges);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches)", error_count);
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge core_clk) begin
    if (core_edges > longint'(watchdog_cycles)) begin
      fail($sformatf("watchdog: %0d core cycles", watchdog_cycles));
      finish_run();
    end
  end

endmodule
