{
  "top": "gloxinia_brx",
  "files": [
    "rtl/brx_pkg.sv",
    "rtl/brx_burst_pkg.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_clock_mux.sv",
    "rtl/brx_context_fifo.sv",
    "rtl/brx_correlator.sv",
    "rtl/brx_descrambler.sv",
    "rtl/brx_descriptor_fifo.sv",
    "rtl/brx_deskew.sv",
    "rtl/brx_elastic_buffer.sv",
    "rtl/brx_ffe.sv",
    "rtl/brx_flush_handshake.sv",
    "rtl/brx_issue.sv",
    "rtl/brx_lane.sv",
    "rtl/brx_lane_capture.sv",
    "rtl/brx_lms.sv",
    "rtl/brx_mac_input.sv",
    "rtl/brx_marker_lock.sv",
    "rtl/brx_output_formatter.sv",
    "rtl/brx_packet_parser.sv",
    "rtl/brx_read_side.sv",
    "rtl/brx_replay_buffer.sv",
    "rtl/brx_reset_sync.sv",
    "rtl/brx_scheduler.sv",
    "rtl/brx_slicer.sv",
    "rtl/brx_sync.sv",
    "rtl/brx_tap_store.sv",
    "rtl/brx_tap_update.sv",
    "rtl/brx_word_strobe.sv",
    "rtl/gloxinia_brx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lane_rclk0", "period_ns": 1.286, "target_ns": 1.286},
    {"port": "lane_rclk1", "period_ns": 1.286, "target_ns": 1.286},
    {"port": "lane_rclk2", "period_ns": 1.286, "target_ns": 1.286},
    {"port": "lane_rclk3", "period_ns": 1.286, "target_ns": 1.286},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n0", "active": "low", "sync": false},
    {"port": "lane_rst_n1", "active": "low", "sync": false},
    {"port": "lane_rst_n2", "active": "low", "sync": false},
    {"port": "lane_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gloxinia_brx_tb",
    "files": ["tb/gloxinia_brx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 19,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=latency",
      "+test=bursts",
      "+test=delimiter",
      "+test=config",
      "+test=lane_reset",
      "+test=reset_phase",
      "+test=lane_faults",
      "+test=random_start",
      "+test=threshold",
      "+test=mac_port"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brx_model.py",
  "macros": ["brx_lane", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
