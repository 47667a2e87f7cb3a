{
  "top": "brx_lane",
  "files": [
    "rtl/brx_pkg.sv",
    "rtl/brx_sync.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_clock_mux.sv",
    "rtl/brx_lane_capture.sv",
    "rtl/brx_descrambler.sv",
    "rtl/brx_marker_lock.sv",
    "rtl/brx_flush_handshake.sv",
    "rtl/brx_elastic_buffer.sv",
    "rtl/brx_read_side.sv",
    "rtl/brx_ffe.sv",
    "rtl/brx_slicer.sv",
    "rtl/brx_lms.sv",
    "rtl/brx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lane_rclk", "period_ns": 1.286, "target_ns": 1.286}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "lane_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gloxinia_brx_tb",
    "files": [
      "rtl/brx_burst_pkg.sv",
      "rtl/brx_context_fifo.sv",
      "rtl/brx_correlator.sv",
      "rtl/brx_descriptor_fifo.sv",
      "rtl/brx_deskew.sv",
      "rtl/brx_issue.sv",
      "rtl/brx_mac_input.sv",
      "rtl/brx_output_formatter.sv",
      "rtl/brx_packet_parser.sv",
      "rtl/brx_replay_buffer.sv",
      "rtl/brx_reset_sync.sv",
      "rtl/brx_scheduler.sv",
      "rtl/brx_tap_store.sv",
      "rtl/brx_tap_update.sv",
      "rtl/brx_word_strobe.sv",
      "rtl/gloxinia_brx.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/macros/fakeram_256x64.sv",
      "tb/gloxinia_brx_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload", "+test=bursts", "+test=lane_reset", "+test=reset_phase", "+test=lane_faults", "+test=random_start", "+test=core_reset_marker", "+test=before_release"]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/brx_lane/settings.tcl",
    "sdc": ["constraints/brx_lane/brx_lane.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
