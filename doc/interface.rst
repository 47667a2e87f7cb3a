.. ==========================================================================
.. interface.rst   Gloxinia-BRX ports, registers and request ordering
.. ==========================================================================

===========================
Gloxinia-BRX interface
===========================

1. Top-level ports
==================

The ports of ``gloxinia_brx`` are listed below. Directions are seen from the
block. Every output is driven by a register.

======================  =====  =====  =========  ============================================
Port                    Dir    Width  Clock      Description
======================  =====  =====  =========  ============================================
``core_clk``            in     1      -          core clock, 1.0 GHz
``core_rst_n``          in     1      async      core reset, active low, 16 cycles minimum
``scan_clk``            in     1      -          scan shift clock, 100 MHz
``test_mode``           in     1      static     1 selects ``scan_clk`` for every flip-flop
``scan_en``             in     1      scan_clk   scan shift enable
``scan_in``             in     16     scan_clk   chain inputs (section 2.3 of the specification)
``scan_out``            out    16     scan_clk   chain outputs
``lane_rclkK``          in     1      -          lane K recovered clock, 777.6 MHz (K = 0 to 3)
``lane_rst_nK``         in     1      async      lane K reset, active low, 16 cycles minimum
``lane_dataK``          in     48     lane_rclkK lane K word, valid 450 ps after the rising edge
``mac_data``            in     64     core_clk   MAC stream beat
``mac_valid``           in     1      core_clk   beat valid
``mac_last``            in     1      core_clk   last beat of a packet
``mac_ready``           out    1      core_clk   beat accepted when high with ``mac_valid``
``sym_data``            out    128    core_clk   32 soft symbols, symbol 0 in bits [3:0]
``sym_valid``           out    1      core_clk   payload word present
``sym_start``           out    1      core_clk   first payload word of a burst
``sym_onu``             out    8      core_clk   ONU ID of the burst
``sts_aligned``         out    1      core_clk   lanes aligned and words flowing
``sts_align_seq``       out    16     core_clk   marker number of the last release
``sts_lane_ok``         out    4      core_clk   ``lane_ok`` of each partition
``sts_flags``           out    8      core_clk   sticky status flags
======================  =====  =====  =========  ============================================

2. Partition ports
==================

The ports of ``brx_lane`` are listed below. Every core-domain port is
registered inside the partition, and every core-domain output is driven by a
register.

======================  =====  =============  =========  ============================================
Port                    Dir    Width          Clock      Description
======================  =====  =============  =========  ============================================
``lane_rclk``           in     1              -          lane recovered clock
``lane_rst_n``          in     1              async      lane reset, active low
``lane_data``           in     48             lane_rclk  lane word, captured on the falling edge
``lane_id``             in     2              static     lane index K, tied at the top
``core_clk``            in     1              -          core clock, ``scan_clk`` in shift mode
``core_rst_n``          in     1              core_clk   synchronous core reset from the top
``test_mode``           in     1              static     1 selects ``core_clk`` for the lane domain
``scan_en``             in     1              core_clk   scan shift enable
``scan_in``             in     3              core_clk   chain inputs, bit 0 the lane chain
``scan_out``            out    3              core_clk   chain outputs
``seek``                in     1              core_clk   deskew seeks ``target``
``target``              in     16             core_clk   marker number to hold on
``release``             in     1              core_clk   leave HOLD for RUN
``rd_strobe``           in     1              core_clk   read one word in RUN
``lane_ok``             out    1              core_clk   locked, not flushing, no underflow
``mk_valid``            out    1              core_clk   a marker was read in DISCARD or SEEK
``mk_seq``              out    16             core_clk   its sequence number
``hold``                out    1              core_clk   read side in HOLD
``rd_data``             out    48             core_clk   word read on a strobe
``rd_marker``           out    1              core_clk   marker flag of that word
``iss_valid``           in     1              core_clk   a word is issued to the FFE
``iss_erase``           in     1              core_clk   the issued word is a marker slot
``iss_window``          in     6 (8+TAPS-1)   core_clk   window samples, sample m in bits [6m+5:6m]
``iss_taps``            in     8 TAPS         core_clk   coefficients, c(j) in bits [8j+7:8j]
``cfg_amp``             in     15             core_clk   slicer amplitude A
``cfg_rel_shift``       in     4              core_clk   reliability shift
``ffe_valid``           out    1              core_clk   F4 holds a word
``ffe_sym``             out    32             core_clk   soft symbols, symbol i in bits [4i+3:4i]
``ffe_grad``            out    9 TAPS         core_clk   partial sums, g(j) in bits [9j+8:9j]
======================  =====  =============  =========  ============================================
