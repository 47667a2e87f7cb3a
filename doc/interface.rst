.. ==========================================================================
.. interface.rst   Gloxinia-BRX ports, registers and request ordering
.. ==========================================================================

===========================
Gloxinia-BRX interface
===========================

1. Top-level ports
==================

Gloxinia-BRX takes four ADC link lanes on their recovered clocks, a MAC
stream of burst descriptors and configuration packets, and sends soft
symbols to the LDPC decoder on ``core_clk``. Its ports are listed below.
Directions are seen from the block. Every output except ``scan_out`` is
driven by a register, and ``scan_out`` is driven by the last flip-flop of
each chain once the chains are stitched.

======================  =====  =====  ===========  ============================================
Port                    Dir    Width  Clock        Description
======================  =====  =====  ===========  ============================================
``core_clk``            in     1      -            core clock, 1.0 GHz
``core_rst_n``          in     1      async        core reset, active low, 16 cycles minimum
``scan_clk``            in     1      -            scan shift clock, 100 MHz
``test_mode``           in     1      static       1 selects ``scan_clk`` for every flip-flop
``scan_en``             in     1      scan_clk     scan shift enable
``scan_in``             in     20     scan_clk     chain inputs (section 2.3 of the specification)
``scan_out``            out    20     scan_clk     chain outputs
``lane_rclkK``          in     1      -            lane K recovered clock, 777.6 MHz (K = 0 to 3)
``lane_rst_nK``         in     1      async        lane K reset, active low, 16 cycles minimum
``lane_dataK``          in     48     lane_rclkK   lane K word, valid 450 ps after the rising edge
``mac_data``            in     64     core_clk     MAC stream beat
``mac_valid``           in     1      core_clk     beat valid
``mac_last``            in     1      core_clk     last beat of a packet
``mac_ready``           out    1      core_clk     beat accepted when high with ``mac_valid``
``sym_data``            out    128    core_clk     32 soft symbols, symbol 0 in bits [3:0]
``sym_valid``           out    1      core_clk     payload word present
``sym_start``           out    1      core_clk     first payload word of a burst
``sym_onu``             out    8      core_clk     ONU ID of the burst
``sts_aligned``         out    1      core_clk     lanes aligned and words flowing
``sts_align_seq``       out    16     core_clk     marker number of the last release
``sts_lane_ok``         out    4      core_clk     ``lane_ok`` of each partition
``sts_flags``           out    8      core_clk     sticky status flags
======================  =====  =====  ===========  ============================================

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

3. MAC stream
=============

A beat is transferred on a rising edge of ``core_clk`` at which
``mac_valid`` and ``mac_ready`` are both high. ``mac_ready`` does not depend
on ``mac_valid`` in the same cycle. The block registers the beat at the port
and the parser takes it from there on the next edge, or later while the
parser stalls. A beat can be transferred on every edge while the parser
takes them. The packet formats and their checks are those of the
specification (section 9.1).

The edges from the edge a that accepts a beat at the port to each of its
effects are listed below.

==========================================================  ============================
Effect                                                      Edge
==========================================================  ============================
parser takes the beat (no stall)                            a+1
descriptor pushed into the FIFO (FIFO not full)             a+1
tap store write requested and ``mac_ready`` low             a+1
flag set by the packet visible on ``sts_flags``             a+2 of the beat that sets it
``STATUS_CLEAR`` bits cleared on ``sts_flags``              a+2
register holds the new value                                a+2
partition copies of ``TARGET_AMP`` and ``REL_SHIFT``        a+3
==========================================================  ============================

The MAC must keep to the rules below.

- Descriptors are sent in order of their first word S, and every burst
  starts after the previous one's last word E.
- A descriptor must be accepted at least two cycles before its burst's
  first word S is written, which is about R + 14 core cycles after that
  word enters the block. A later one is taken or dropped as section 5
  gives.
- Each burst's first word must be at least 60 words after the previous
  burst's first word. A closer one is kept and flagged with ``sts_flags``
  bit 4.
- Each ONU's tap store entry must be written before its first burst.
- No delimiter position may overlap a marker slot (words V to V+W must not
  hold an offset of 0).
- Registers are written while no burst is being trained or sent.

4. Registers
============

The registers written by type 0x02 packets are listed below. None can be
read back. Their values reach the datapath as described in the
specification (section 9.2).

=======  ==================  =====  ============  ========================================
Address  Name                Bits   Reset         Description
=======  ==================  =====  ============  ========================================
0x00     ``MU_SHIFT``        3:0    4             arithmetic right shift of the tap step
0x01     ``TARGET_AMP``      14:0   1024          slicer target amplitude A
0x02     ``REL_SHIFT``       3:0    7             right shift from abs(y) to reliability
0x03     ``DELIMITER``       31:0   0x1E3A6CB5    delimiter, bit k is symbol k, 1 positive
0x04     ``CORR_THRESHOLD``  7:0    160           minimum correlation for a delimiter
0x05     ``STATUS_CLEAR``    7:0    -             each 1 clears that ``sts_flags`` bit
=======  ==================  =====  ============  ========================================

The status outputs are listed below.

=================  =====  ==================================================
Output             Bits   Meaning
=================  =====  ==================================================
``sts_aligned``    1      deskew in RUN, rises on the release edge
``sts_align_seq``  16     marker number of the last release
``sts_lane_ok``    4      ``lane_ok`` of each partition, one edge late
``sts_flags``      8      sticky flags (specification section 9.3)
=================  =====  ==================================================

5. Requests that meet
=====================

The outcome of each pair of requests that can meet on one address or
resource is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Tap store write-back, burst read and configuration write in one cycle
     - One is served per cycle in the order write-back, burst read,
       configuration write. A losing request waits and is served in a later
       cycle. A burst read of an ONU whose write-back is served in the same
       or an earlier cycle returns the written-back taps. A configuration
       write that waits holds ``mac_ready`` low.
   * - Configuration write of an ONU's entry and that ONU's burst read
     - The read is served first when both wait in one cycle, so the burst
       starts from the old entry. A configuration write accepted earlier
       is in the entry before a later read.
   * - Write-back and a later configuration write of the same entry
     - The configuration write is served after the write-back and is the
       value that stays.
   * - Replay write and read of one address on one edge
     - Never made. The scheduler reads word x only while the write time w
       satisfies w - 255 <= x <= w - 1. The memory model returns the old
       data if it were made.
   * - Descriptor arrival against its burst's first word
     - A descriptor in the FIFO is taken in the first IDLE cycle after its
       first word is written. One that arrives later is still taken while
       its first word is within 255 words of the write time and not before
       the release marker, and its deadline has not passed, and is
       otherwise dropped with bit 5.
   * - Output job and training job in one cycle
     - The output job issues. Training issues in every other cycle.
   * - Flag set and ``STATUS_CLEAR`` on one edge
     - The flag stays set.
   * - MAC beat around the assertion of ``core_rst_n``
     - The top's internal reset is asserted on the fourth ``core_clk`` edge
       after the pin falls, and ``mac_ready`` is low from that edge on. The
       reset of the port register and the parser is asserted one edge
       later, so the beat accepted on the fourth edge is taken by the
       parser on the fifth, also while the parser stalls. The reset then
       clears the packet in progress, the descriptor FIFO and the flags.
       ``sym_*``, ``sts_aligned`` and ``sts_align_seq`` take their reset
       values on the fifth edge after the pin falls, and ``sts_flags`` is
       cleared on the sixth, so a flag set by a packet that the parser
       takes on the fourth edge shows on the fifth. At power-up
       ``mac_ready`` is undefined until the internal reset is asserted on
       the fourth edge, and the MAC must not present a beat before then.
   * - Tap store write around the assertion of ``core_rst_n``
     - A configuration write is made when it is granted before the internal
       reset is asserted. One whose last beat is accepted on the third or
       fourth edge after the pin falls is not made, and no flag shows it.
       The MAC can count a write as made once ``mac_ready`` has risen again
       after the low that its last beat causes, with no fall of
       ``core_rst_n`` in between, and must send any other write again after
       the reset. The tap store keeps its contents over a core reset.
   * - MAC beat in the first cycles after reset ends
     - The internal reset ends on the fourth edge after the pin rises and
       ``mac_ready`` rises on the fifth, so the first beat is accepted on
       the sixth. A beat presented earlier waits with ``mac_valid`` high.
   * - MAC beat while the parser stalls
     - ``mac_ready`` falls on the edge on which the parser takes a
       descriptor that must wait or a tap store write. The beat accepted on
       that edge waits in the port register and is taken on the edge after
       ``mac_ready`` rises again.
   * - Lane word during a lane reset
     - Not written. The lane relocks after the reset and its flush.
