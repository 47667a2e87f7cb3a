.. ==========================================================================
.. integration.rst   Notes for chip integration
.. ==========================================================================

=================================
Gloxinia-BRX integration notes
=================================

1. Block
========

Gloxinia-BRX is one hard block with an L-shaped outline around the ADC link
PHY, which sits in the lower-left notch. Signals route on M1 to M7 and power
on an M8 and M9 mesh, fed from bump points on the M9 straps at no more than
one per 40 x 40 um.

2. Notch and PHY placement
==========================

2.1 Outline
-----------

The block's database is a rectangle with the notch blocked for placement
and on every metal layer. The notch is two partitions and one channel wide
and high (2 x 81.648 um + 12 um = 175.3 um), rounded down to the 0.054 um
site in x and the 0.27 um row in y. The outline of the run 021 floorplan is
given below. Coordinates are in um from the block origin, which is the
lower-left corner of the bounding box and of the notch.

==============  ==================  ===================
Shape           Size (um)           Lower-left (um)
==============  ==================  ===================
Bounding box    261.306 x 292.140   0, 0
Notch           175.284 x 175.500   0, 0
East arm        86.022 x 175.500    175.284, 0
North arm       261.306 x 116.640   0, 175.500
==============  ==================  ===================

LEF cannot give a macro an L-shaped SIZE. The ASAP7 technology LEF leaves
its OVERLAP layer commented out, so the outline cannot be drawn as an
OVERLAP polygon either. The hand-off LEF therefore gives the bounding box as
SIZE and draws the obstruction of every layer as the two arms, which leaves
the notch open. A placement check that compares bounding boxes will report
the PHY inside the block, and that overlap is intended at the notch.

2.2 PHY placement
-----------------

The PHY fills the notch. Its abstract (``brx_phy``, section 6) is 175.284 by
175.500 um and is placed with its origin on the block origin and in the
block's orientation. Each PHY pin mirrors a block pin across the notch edge
on the same layer, so that the two abut and need no routing.

The block's lane pins are 0.024 um wide and reach 0.240 um into the block
from the notch edge. Lanes 0 and 1 sit on M5 in the mouth of the channel
between ``u_lane0`` and ``u_lane1``, two tracks (0.096 um) apart. Lanes 2
and 3 sit on M4 on the east edge, each pin level with the partition pin
that it drives. No other port lies on the notch edges.

2.3 Lane pin order
------------------

The pin of every lane port on the notch edges is listed below, lane by lane
in order along its edge. The offset is the centre of the pin from the block
origin, along x on the north edge and along y on the east edge. The table is
generated from the placed top by ``flow/handoff/phy_views.tcl``
(``make pin-order-table``), and ``make check-pin-order`` compares it with
the database. The table below is from the placement of run 014, and the
check passes on run 016's placement, whose notch is the same.

.. pin order table begin, written by flow/handoff/phy_views.tcl

====  ===========  ===  =====  =====  ===========
Lane  Pin          Bit  Layer  Edge   Offset (um)
====  ===========  ===  =====  =====  ===========
0     lane_data0   0    M5     north  82.908
0     lane_data0   1    M5     north  83.004
0     lane_data0   2    M5     north  83.100
0     lane_data0   3    M5     north  83.196
0     lane_data0   4    M5     north  83.292
0     lane_data0   5    M5     north  83.388
0     lane_data0   6    M5     north  83.484
0     lane_data0   7    M5     north  83.580
0     lane_data0   8    M5     north  83.676
0     lane_data0   9    M5     north  83.772
0     lane_data0   10   M5     north  83.868
0     lane_data0   11   M5     north  83.964
0     lane_data0   12   M5     north  84.060
0     lane_data0   13   M5     north  84.156
0     lane_data0   14   M5     north  84.252
0     lane_data0   15   M5     north  84.348
0     lane_data0   16   M5     north  84.444
0     lane_data0   17   M5     north  84.540
0     lane_data0   18   M5     north  84.636
0     lane_data0   19   M5     north  84.732
0     lane_data0   20   M5     north  84.828
0     lane_data0   21   M5     north  84.924
0     lane_data0   22   M5     north  85.020
0     lane_data0   23   M5     north  85.116
0     lane_data0   24   M5     north  85.212
0     lane_data0   25   M5     north  85.308
0     lane_data0   26   M5     north  85.404
0     lane_data0   27   M5     north  85.500
0     lane_data0   28   M5     north  85.596
0     lane_data0   29   M5     north  85.692
0     lane_data0   30   M5     north  85.788
0     lane_data0   31   M5     north  85.884
0     lane_data0   32   M5     north  85.980
0     lane_data0   33   M5     north  86.076
0     lane_data0   34   M5     north  86.172
0     lane_data0   35   M5     north  86.268
0     lane_data0   36   M5     north  86.364
0     lane_data0   37   M5     north  86.460
0     lane_data0   38   M5     north  86.556
0     lane_data0   39   M5     north  86.652
0     lane_data0   40   M5     north  86.748
0     lane_data0   41   M5     north  86.844
0     lane_data0   42   M5     north  86.940
0     lane_data0   43   M5     north  87.036
0     lane_data0   44   M5     north  87.132
0     lane_data0   45   M5     north  87.228
0     lane_data0   46   M5     north  87.324
0     lane_data0   47   M5     north  87.420
0     lane_rclk0   -    M5     north  87.516
0     lane_rst_n0  -    M5     north  87.612
1     lane_data1   0    M5     north  87.708
1     lane_data1   1    M5     north  87.804
1     lane_data1   2    M5     north  87.900
1     lane_data1   3    M5     north  87.996
1     lane_data1   4    M5     north  88.092
1     lane_data1   5    M5     north  88.188
1     lane_data1   6    M5     north  88.284
1     lane_data1   7    M5     north  88.380
1     lane_data1   8    M5     north  88.476
1     lane_data1   9    M5     north  88.572
1     lane_data1   10   M5     north  88.668
1     lane_data1   11   M5     north  88.764
1     lane_data1   12   M5     north  88.860
1     lane_data1   13   M5     north  88.956
1     lane_data1   14   M5     north  89.052
1     lane_data1   15   M5     north  89.148
1     lane_data1   16   M5     north  89.244
1     lane_data1   17   M5     north  89.340
1     lane_data1   18   M5     north  89.436
1     lane_data1   19   M5     north  89.532
1     lane_data1   20   M5     north  89.628
1     lane_data1   21   M5     north  89.724
1     lane_data1   22   M5     north  89.820
1     lane_data1   23   M5     north  89.916
1     lane_data1   24   M5     north  90.012
1     lane_data1   25   M5     north  90.108
1     lane_data1   26   M5     north  90.204
1     lane_data1   27   M5     north  90.300
1     lane_data1   28   M5     north  90.396
1     lane_data1   29   M5     north  90.492
1     lane_data1   30   M5     north  90.588
1     lane_data1   31   M5     north  90.684
1     lane_data1   32   M5     north  90.780
1     lane_data1   33   M5     north  90.876
1     lane_data1   34   M5     north  90.972
1     lane_data1   35   M5     north  91.068
1     lane_data1   36   M5     north  91.164
1     lane_data1   37   M5     north  91.260
1     lane_data1   38   M5     north  91.356
1     lane_data1   39   M5     north  91.452
1     lane_data1   40   M5     north  91.548
1     lane_data1   41   M5     north  91.644
1     lane_data1   42   M5     north  91.740
1     lane_data1   43   M5     north  91.836
1     lane_data1   44   M5     north  91.932
1     lane_data1   45   M5     north  92.028
1     lane_data1   46   M5     north  92.124
1     lane_data1   47   M5     north  92.220
1     lane_rclk1   -    M5     north  92.316
1     lane_rst_n1  -    M5     north  92.412
2     lane_data2   0    M4     east   1.356
2     lane_data2   1    M4     east   1.548
2     lane_data2   2    M4     east   1.740
2     lane_data2   3    M4     east   1.932
2     lane_data2   4    M4     east   2.124
2     lane_data2   5    M4     east   2.316
2     lane_data2   6    M4     east   2.508
2     lane_data2   7    M4     east   2.700
2     lane_data2   8    M4     east   2.892
2     lane_data2   9    M4     east   3.084
2     lane_data2   10   M4     east   3.276
2     lane_data2   11   M4     east   3.468
2     lane_data2   12   M4     east   3.660
2     lane_data2   13   M4     east   3.852
2     lane_data2   14   M4     east   4.044
2     lane_data2   15   M4     east   4.236
2     lane_data2   16   M4     east   4.428
2     lane_data2   17   M4     east   4.620
2     lane_data2   18   M4     east   4.812
2     lane_data2   19   M4     east   5.004
2     lane_data2   20   M4     east   5.196
2     lane_data2   21   M4     east   5.388
2     lane_data2   22   M4     east   5.580
2     lane_data2   23   M4     east   5.772
2     lane_data2   24   M4     east   5.964
2     lane_data2   25   M4     east   6.156
2     lane_data2   26   M4     east   6.348
2     lane_data2   27   M4     east   6.540
2     lane_data2   28   M4     east   6.732
2     lane_data2   29   M4     east   6.924
2     lane_data2   30   M4     east   7.116
2     lane_data2   31   M4     east   7.308
2     lane_data2   32   M4     east   7.500
2     lane_data2   33   M4     east   7.692
2     lane_data2   34   M4     east   7.884
2     lane_data2   35   M4     east   8.076
2     lane_data2   36   M4     east   8.268
2     lane_data2   37   M4     east   8.460
2     lane_data2   38   M4     east   8.652
2     lane_data2   39   M4     east   8.844
2     lane_data2   40   M4     east   9.036
2     lane_data2   41   M4     east   9.228
2     lane_data2   42   M4     east   9.420
2     lane_data2   43   M4     east   9.612
2     lane_data2   44   M4     east   9.804
2     lane_data2   45   M4     east   9.996
2     lane_data2   46   M4     east   10.188
2     lane_data2   47   M4     east   10.380
2     lane_rclk2   -    M4     east   10.572
2     lane_rst_n2  -    M4     east   10.764
3     lane_data3   0    M4     east   95.004
3     lane_data3   1    M4     east   95.196
3     lane_data3   2    M4     east   95.388
3     lane_data3   3    M4     east   95.580
3     lane_data3   4    M4     east   95.772
3     lane_data3   5    M4     east   95.964
3     lane_data3   6    M4     east   96.156
3     lane_data3   7    M4     east   96.348
3     lane_data3   8    M4     east   96.540
3     lane_data3   9    M4     east   96.732
3     lane_data3   10   M4     east   96.924
3     lane_data3   11   M4     east   97.116
3     lane_data3   12   M4     east   97.308
3     lane_data3   13   M4     east   97.500
3     lane_data3   14   M4     east   97.692
3     lane_data3   15   M4     east   97.884
3     lane_data3   16   M4     east   98.076
3     lane_data3   17   M4     east   98.268
3     lane_data3   18   M4     east   98.460
3     lane_data3   19   M4     east   98.652
3     lane_data3   20   M4     east   98.844
3     lane_data3   21   M4     east   99.036
3     lane_data3   22   M4     east   99.228
3     lane_data3   23   M4     east   99.420
3     lane_data3   24   M4     east   99.612
3     lane_data3   25   M4     east   99.804
3     lane_data3   26   M4     east   99.996
3     lane_data3   27   M4     east   100.188
3     lane_data3   28   M4     east   100.380
3     lane_data3   29   M4     east   100.572
3     lane_data3   30   M4     east   100.764
3     lane_data3   31   M4     east   100.956
3     lane_data3   32   M4     east   101.148
3     lane_data3   33   M4     east   101.340
3     lane_data3   34   M4     east   101.532
3     lane_data3   35   M4     east   101.724
3     lane_data3   36   M4     east   101.916
3     lane_data3   37   M4     east   102.108
3     lane_data3   38   M4     east   102.300
3     lane_data3   39   M4     east   102.492
3     lane_data3   40   M4     east   102.684
3     lane_data3   41   M4     east   102.876
3     lane_data3   42   M4     east   103.068
3     lane_data3   43   M4     east   103.260
3     lane_data3   44   M4     east   103.452
3     lane_data3   45   M4     east   103.644
3     lane_data3   46   M4     east   103.836
3     lane_data3   47   M4     east   104.028
3     lane_rclk3   -    M4     east   104.220
3     lane_rst_n3  -    M4     east   104.412
====  ===========  ===  =====  =====  ===========

.. pin order table end

3. Clocks, resets and test
==========================

3.1 Clocks
----------

The block has three clock inputs, which are listed below. The
uncertainties are those that the block is closed with, on top of 5% OCV
derates on cells and wires (10% on the SRAMs, whose views are typical
only).

==============  ==============  ==========  ===========  ===============  =========  =====
Clock           Source          Frequency   Period (ps)  Setup/hold (ps)  Pin        Mode
==============  ==============  ==========  ===========  ===============  =========  =====
``core_clk``    chip PLL        1.0 GHz     1,000        30 / 8           north, M5  func
``lane_rclkK``  CDR of lane K   777.6 MHz   1,286        40 / 8           notch      func
``scan_clk``    tester          100 MHz     10,000       100 / 8          north, M5  shift
==============  ==============  ==========  ===========  ===============  =========  =====

The lane clocks run at 486/625 of ``core_clk`` but are asynchronous to it
and to each other, so the chip needs no phase relation between any two of
them. Each lane clock reaches only its own partition, which holds every
crossing between that clock and ``core_clk``. No clock is divided or
generated inside the block.

``scan_clk`` reaches the registers only when ``test_mode`` is 1. The clock
mux at the ``core_clk`` root then passes it to the top's registers and to
every partition's ``core_clk`` pin, and each partition's lane root mux
passes it on to the lane domain.

With the partitions flat on the sign-off netlists of run 022 (top) and
run 020 (partition), ``core_clk`` reaches its 12,091 sinks between 454.5
and 526.0 ps after the pin at SS (71.5 ps of skew against 100 ps), and
between 275.1 and 340.7 ps at FF (65.6 ps). Each lane clock reaches its
partition's flip-flops at most 253.8 ps after the block's pin at SS, with
at most 32.1 ps of skew (``make clock-tree`` on run 022's sign-off
outputs). Run 013's spread of 195.7 ps is gone with the branch to each
partition's pin.

3.2 Resets
----------

The reset inputs are asynchronous and active low, and each is
synchronized inside the block on its own clock. They are listed below.

=================  ============================================  =====================
Reset              Synchronizer                                  Minimum low time
=================  ============================================  =====================
``core_rst_n``     two flip-flops on ``core_clk`` at the top,    16 cycles (16 ns)
                   then distribution registers to the top and
                   the four partitions
``lane_rst_nK``    two flip-flops on ``lane_rclkK`` inside       16 cycles (20.6 ns)
                   ``u_laneK``, wired through the top
=================  ============================================  =====================

The minimum applies to every pulse, including a reset that is asserted
again soon after it ends, and comes from the flush handshake of the
elastic buffers as well as from the synchronizer (Gloxinia-BRX design
specification, section 2.2). At power-up all resets must be asserted
together. ``core_clk`` and every lane clock must keep running while a
reset is asserted, because the elastic buffer pointers are zeroed by a
flush handshake between the two clocks and not by the reset.

The effect of each reset asserted alone in mid-traffic is given below.

=================  ===========================================================
Reset              Effect
=================  ===========================================================
``core_rst_n``     Every core register of the top and the partitions that
                   has a reset takes its reset value. The configuration
                   registers return to their defaults, the descriptor FIFO
                   and ``sts_flags`` are cleared, and the partitions flush
                   their elastic buffers.
                   Lane lock and the tap store contents are kept, and the
                   replay buffer contents are not used again.
``lane_rst_nK``    Lane K stops writing, drops its lock and flushes its
                   elastic buffer, and deskew restarts for all four lanes.
                   ``sts_aligned`` falls and ``sym_valid`` stops within 10
                   core cycles after ``lane_rst_nK`` falls or after a lane
                   presents its third missed slot word.
                   A burst being sent ends with ``sym_valid`` low, trained
                   contexts are dropped and ``sts_flags`` bit 0 is set.
                   Queued descriptors and the tap store are kept.
=================  ===========================================================

The top's internal core reset is asserted on the fourth ``core_clk`` edge
after ``core_rst_n`` falls and ends on the fourth edge after it rises.
``mac_ready`` is low while it is asserted. The handling of MAC beats around
it is given in the Gloxinia-BRX interface, section 5. After a core reset
the MAC must write again every register that it needs away from its
default, and descriptors queued before the reset are lost. ``sym_valid``
stays low during and after either reset until a burst is sent. A lane word
presented during a lane reset is not written, and ``sts_aligned`` stays low
until the lanes are released again.

3.3 Modes
---------

The block is timed in two modes, which ``test_mode`` selects. They are
listed below with the hand-off SDC of each (section 6).

=====  =============  ============================  ==============================  ====================================
Mode   ``test_mode``  ``scan_en``                   Registers clocked by            SDC
=====  =============  ============================  ==============================  ====================================
func   0              0 by case analysis            ``core_clk``, ``lane_rclkK``    ``gloxinia_brx_func.sdc``
shift  1              timed input on ``scan_clk``   ``scan_clk``                    ``gloxinia_brx_shift.sdc``
=====  =============  ============================  ==============================  ====================================

``test_mode`` is static in each mode. In ``func`` the case analysis on
``scan_en`` keeps every scan flop on its D input, so ``scan_en`` must be
held at 0 in functional operation. In ``shift`` the lane clocks reach no register and are held at
0 by case analysis. ``scan_en`` is timed there like ``scan_in``, with the
tester's 4 ns of the 10 ns cycle at the block's pin, so the change from
shift to capture and the capture cycle itself are timed on ``scan_clk``.
No mode times a capture at the functional clock rates.

These ``scan_en`` constraints came after run 013, whose sign-off held
``scan_en`` at 1 in ``shift`` and bounded it by 700 ps in ``func``. At the
top no run has timed them yet. On the partition's run 007 database the
slack, constrained, sdc and exceptions checks passed with them (setup
+5.0 ps, hold +7.0 ps).

3.4 Scan chains
---------------

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``,
listed below with their lengths in the netlists of run 013. No chain mixes
clock trees, and a core chain holds at most 1,000 flip-flops.

================  ===============  ============  ==============================
Bits              Level            Clock tree    Flip-flops
================  ===============  ============  ==============================
0 to 7            top              ``core_clk``  6,485 over the eight chains
8 + 3K            ``u_laneK``      lane root     1,023, the whole lane domain
9 + 3K, 10 + 3K   ``u_laneK``      ``core_clk``  700 each
================  ===============  ============  ==============================

The chains hold 16,177 flip-flops in all. The longest is a lane chain, so
one load takes 1,023 ``scan_clk`` cycles. The chains are stitched by
location after global placement, and the RTL drives every ``scan_out`` bit
low. A shift simulation through all 20 chains of the routed netlists of
run 013 passed (``make scan-shift-top``). The top's chains of later RTL
(about 6,390 flip-flops after the correlator change) have not been
stitched in a routed run.

4. Interfaces
=============

4.1 Lane connections
--------------------

Lanes 0 and 1 enter through the mouth of the channel between ``u_lane0``
and ``u_lane1`` on the notch's north edge, and lanes 2 and 3 on the notch's
east edge beside their partitions (section 2.3). Every lane port is wired
through the top to its partition pin with no buffer, since the top has no
rows between them. The partition captures ``lane_dataK`` on the falling
edge of ``lane_rclkK``, and the PHY must meet the data window of the port
budgets below at the block's pin.

4.2 Decoder output
------------------

The decoder output is placed on M4 on the east edge of the corner, north of
the MAC stream and the status outputs. Its ports are listed below. Every
one is driven by a register on ``core_clk``.

==============  =====  ========================================================
Port            Bits   Content
==============  =====  ========================================================
``sym_data``    128    32 soft symbols of 4 bits, symbol 0 in bits [3:0]
``sym_valid``   1      a payload word is present
``sym_start``   1      first payload word of a burst
``sym_onu``     8      ONU ID of the burst
==============  =====  ========================================================

Outside the cycles in which ``sym_valid`` is high all four outputs are
zero. The output has no backpressure, so the decoder must take a word in
every cycle in which ``sym_valid`` is high (Gloxinia-BRX design
specification, section 7). Words leave at the word rate, on 486 of every
625 cycles, and ``sym_valid`` can be high in consecutive cycles. A burst's
first payload word leaves at a fixed latency after the marker, given in
section 5.

4.3 Status outputs
------------------

The status outputs lie on the east edge between the MAC stream and the
decoder output. They are registered on ``core_clk`` and are listed below.

=================  =====  ====================================================
Output             Bits   Content
=================  =====  ====================================================
``sts_aligned``    1      deskew in RUN, rises on the release edge
``sts_align_seq``  16     marker number of the last release, changes on a
                          release edge, and is 0 after a core reset
``sts_lane_ok``    4      ``lane_ok`` of each partition, one edge late
``sts_flags``      8      sticky flags, cleared by a ``STATUS_CLEAR`` write or
                          a core reset
=================  =====  ====================================================

The meaning of each ``sts_flags`` bit is given in the Gloxinia-BRX design
specification, section 9.3.

4.4 Port budgets
----------------

The budget of every port in each mode is listed below, as the SDC of the
mode and the sign-off configuration set it. The figure of an input is the
delay outside the block before the pin, and that of an output is the time
that the receiver needs after the pin. The ``core_clk`` and ``scan_clk``
budgets count from the block's register nearest the mean clock arrival,
which the hand-off SDC names as the reference pin (section 6.2), so the
neighbours are referred to the block's own clock arrival and not to its
clock pin. The lane window counts from the lane clock at the block's pin.
In both modes the SDC assumes a BUFx4_ASAP7_75t_R driving every input and a
10 fF load on every output.

=====  ======================================  ============  ========  ========  =========================
Mode   Ports                                   Clock         Max (ps)  Min (ps)  Counted from
=====  ======================================  ============  ========  ========  =========================
func   ``lane_dataK`` in                       lane_rclkK    450       60        lane clock at the pin
func   ``mac_data``, ``mac_valid``,            core_clk      550       0         mean register arrival
       ``mac_last`` in
func   ``mac_ready`` out                       core_clk      550       0         mean register arrival
func   ``sym_*``, ``sts_*`` out                core_clk      500       0         mean register arrival
func   ``core_rst_n``, ``lane_rst_nK`` in      none          700       no hold   pin to first flip-flop
func   ``scan_in`` in                          none          700       no hold   pin to first flip-flop
func   ``scan_out`` out                        none          700       no hold   last flip-flop to pin
func   ``test_mode``, ``scan_en`` in           none          held 0    held 0    case analysis
shift  ``scan_en``, ``scan_in`` in             scan_clk      4,000     40        mean register arrival
shift  ``scan_out`` out                        scan_clk      4,000     0         mean register arrival
shift  ``mac_data``, ``mac_valid``,            scan_clk      4,000     40        mean register arrival
       ``mac_last``, ``lane_data*`` in
shift  ``mac_ready``, ``sym_*``, ``sts_*``     scan_clk      4,000     0         mean register arrival
       out
shift  ``core_rst_n``, ``lane_rst_nK`` in      none          700       no hold   pin to first flip-flop
shift  ``test_mode`` in                        none          held 1    held 1    case analysis
shift  ``lane_rclkK`` in                       none          held 0    held 0    case analysis
=====  ======================================  ============  ========  ========  =========================

The 700 ps bounds apply without clock latency and carry no hold check,
because these ports are asynchronous or move only in test. In ``shift`` the
functional ports keep the tester's budget so that no path through them is
left unchecked. Each partition's own core ports take 700 ps of the cycle at
the top and 300 ps inside the partition.

5. Latency
==========

The marker-to-output latency is 788 ``core_clk`` cycles, which is 788 ns at
1.0 GHz. It took that value in each of 21 measurements, at power-up and
after 20 resets, with a spread of 0 cycles.

The count starts at c0, the first ``core_clk`` rising edge after the
``lane_rclk`` edge that writes the release marker into the elastic buffer
of the earliest lane. That write is the third rising lane edge after the
edge on which the PHY presents the marker (specification, section 8). The
count ends at the ``core_clk`` edge that presents the burst's first payload
word on ``sym_data`` with ``sym_start`` high. The burst of the measurement
starts 300 words after the release marker, with a preamble of 64 words, a
search window of one word, one pass and the delimiter at symbol 8 of the
window.

The testbench makes the count itself. It records the time at which each
lane presents each marker, adds three lane periods to find each lane's
write, takes the first core edge after the earliest write as c0 and counts
core edges up to the first cycle with ``sym_start`` high. It also checks
that the release comes on edge c0+13 in every measurement. Each of the 20
resets takes the core and all four lanes together for 16 cycles, after
which every lane gets a new random phase, with up to six words (7.7 ns) of
skew between the earliest and the latest lane.

The measurements are listed below. Each comes from the ``latency`` run
(``+test=latency``) of the testbench in zero-delay simulation of the RTL,
as ``signoff run signoff/gloxinia_brx.toml --only bench`` runs it
(figures ``bench_marker_latency_cycles`` and
``bench_latency_spread_cycles``). The row of commit 476fc1f is the
measurement made at RTL freeze.

=============  ==========  ========  ================
RTL commit     Latency     Spread    Release after c0
=============  ==========  ========  ================
476fc1f        788 cycles  0 cycles  13 cycles
b467d83        788 cycles  0 cycles  13 cycles
6b9e1ec        788 cycles  0 cycles  13 cycles
=============  ==========  ========  ================

The latency depends on the position of the burst. A burst that starts
later after the marker, or has a longer preamble, or has its delimiter in
a later word of the search window, has another fixed latency, later by
625/486 cycles per word on average. For a given position the latency
changes only with the design's own depths: the hold window of 10 cycles,
the output lag R of 224 words, the word strobe and the register stages of
the specification (section 11). Lane phase and lane skew up to six words
do not change it, since release follows the earliest lane's write by a
fixed count.

The MAC input stage of commit b467d83 registers ``mac_data``,
``mac_valid`` and ``mac_last`` before the parser, so a descriptor reaches
the descriptor FIFO one edge later. This is on the descriptor path only.
A descriptor waits in the FIFO until its burst's first word is written,
so the stage moves the latest time at which the MAC may send it
(Gloxinia-BRX interface, section 3) and not the marker-to-output latency,
which is 788 cycles before and after the stage.

On a netlist the latency run is one of the runs of the sign-off's
gate-level check (``signoff run signoff/gloxinia_brx.toml --only
gatesim``). On the top's synthesized netlist of commit 6b9e1ec (37,640
cells, with the partitions as RTL) it gave 788 cycles with a spread of 0
from each of three random flip-flop states and from all ones. On the
final netlist of run 022, the signed-off top (RTL of commit 6b9e1ec,
slew stage of commit 2969418), the sign-off's gate-level check ran it
from the same four start states, with the partitions as RTL, and each
gave 788 cycles with a spread of 0.

Release 1.0 is run 023, whose final database is run 022's byte for byte.
The top's sign-off in that run ran the latency run on its final netlist
from the same four start states (three random flip-flop states and all
ones), with the partitions as RTL, and each gave 788 cycles with a
spread of 0. The latency given above is therefore measured on the RTL
and on the final netlist of the released database.

Every figure here is from zero-delay simulation, in which each synchronizer
resolves on its first edge. A write pointer synchronizer of the earliest
lane that resolves one edge late in silicon can start the hold window,
and with it the release and the output, one cycle later.

6. Hand-off views
=================

6.1 Contents
------------

``make handoff`` writes the views of both levels and of the PHY into
``build/handoff/``. It reads the databases and GDS that ``make signoff``
builds and checks (``build/brx_lane/final.odb`` and
``build/gloxinia_brx/final.odb``); ``make signoff`` runs it as its last
step. The files of each level are listed below (LEVEL is ``brx_lane`` or
``gloxinia_brx``).

===========================  ================================================
File                         Content
===========================  ================================================
``LEVEL.gds``                layout, copied from the level's final GDS
``LEVEL.lef``                abstract with pins, power pins and obstructions
``LEVEL.v``                  netlist without fill, tap or other physical cells
``LEVEL_physical.v``         netlist with every cell and the supply pins
``LEVEL_SS.lib``             timing model at SS, functional mode
``LEVEL_TT.lib``             timing model at TT, functional mode
``LEVEL_FF.lib``             timing model at FF, functional mode
``LEVEL_SS.spef``            extracted wires, one file per corner
``LEVEL_func.sdc``           constraints of the functional mode
``LEVEL_shift.sdc``          constraints of the scan shift mode
===========================  ================================================

The PHY's views are written from the placed top by the same script as the
pin order table. They are listed below.

===========================  ================================================
File                         Content
===========================  ================================================
``brx_phy.v``                Verilog black box with the lane ports
``brx_phy.lef``              abstract of the notch with pins facing the block
``brx_phy_late.lib``         lane data 450 ps after the rising lane clock
``brx_phy_early.lib``        lane data 60 ps after the rising lane clock
``pin_order.rst``            the table of section 2.3
===========================  ================================================

6.2 How the views are made
--------------------------

Each Liberty model is written by ``write_timing_model`` in an OpenROAD
session that loads only its own corner, because with several corners loaded
every model takes the slow clock-to-output. The session reads the level's
extracted SPEF and a copy of the functional SDC without
``set_driving_cell``, so that the model holds the block alone and the
integrator's drivers are added at the chip. The top is modelled with the
partition views of its own flow and sign-off (``build/brx_lane``) and the
SRAMs' typical views at every corner.

The abstract LEF comes from ``write_abstract_lef -bloat_occupied_layers``,
after which the obstruction of every layer is redrawn as the level's
outline. The tool leaves strips along the edges of ``brx_lane`` without
obstruction where the layout has shapes, which the top's floorplan had to
block itself, and it covers the notch of the top.

The SPEF comes from one OpenRCX extraction of the final database. The kit
has one extraction model, so the three corner files hold the same wires.
The SDC of each mode is the project's SDC read on the extracted database
and written back by ``write_sdc``. The port budgets count from the register
nearest the mean clock arrival, which the written SDC names as the
reference pin of each input and output delay. These names follow the
hand-off netlist.

The PHY's lane data window does not depend on the corner, and its two
libraries serve every corner. A Liberty arc holds one delay, and OpenSTA
keeps only one of two parallel arcs, so the late and the early edge are two
libraries of the same cell. In OpenSTA they are read as follows::

    read_liberty -max brx_phy_late.lib
    read_liberty -min brx_phy_early.lib

The chip's SDC creates each lane clock on the PHY's ``lane_rclkK`` pin.
OpenSTA reads the data arcs with warning 1214 (timing group from an output
port) and times them. The outputs drive like the BUFx4_ASAP7_75t_R that the
block's SDC assumes on its inputs, with that cell's SS output transition at
a 20 ps input transition. The resets carry no arc, since the block treats
them as asynchronous. The PHY's power pins are not known and are left out.

6.3 Checks
----------

The checks run on the views of run 022's top and run 020's partition
(``make handoff THREADS=4`` in the working build folder, 13 min 54 s) are
listed first, then those run on the views of the run 013 top and the run
007 partition, which have not been repeated. Release 1.0's ``make
signoff`` (run 023) ran ``make check-pin-order`` again on its own top:
200 rows, 200 ports on the notch edges, pass.

==============================================  ==================================
Check (views of runs 022 and 020)               Result
==============================================  ==================================
``make check-pin-order``                        200 rows match 200 ports
``make test-check-pin-order`` (swapped pins)    rejected, bits 0 and 1 of lane 2
Top netlist, SS SPEF, func SDC and the          ``core_clk`` setup +7.3 ps (the
partition's hand-off SS model, read in          sign-off's figure); worst of all
OpenSTA                                         groups +2.3 ps, on the 700 ps
                                                bound to ``scan_out[15]``
                                                (sign-off, with the flow's
                                                partition view: +15.7 ps); hold
                                                at SS +27.5 ps
==============================================  ==================================

==============================================  ==================================
Check (views of runs 013 and 007)               Result
==============================================  ==================================
PHY LEF against the top's LEF                   200 of 200 pins abut, same layer
Top netlist, SS SPEF and func SDC, worst setup  -88.3 ps (sign-off of run 013)
PHY models with the top's SS model, lane 0      setup +337.9 ps, hold +502.9 ps
``make handoff`` run a second time              no step rerun
==============================================  ==================================

The TT and FF models and the shift SDC were written but not read back, and
no tool other than OpenROAD and OpenSTA has read the views. The OpenSTA
session that read run 022's views back (the kit's SS cell libraries, the
SRAMs' views, the partition's hand-off SS model, then the top's netlist,
SS SPEF and func SDC) is not a committed script.

6.4 Limits
----------

The views that ``make handoff`` builds in the working build folder come
from the signed-off databases of run 020 (partition) and run 022 (top).
Release 1.0 (run 023) built them again from a clean checkout; its
netlists, LEF, Liberty, SDC and PHY views are byte for byte those of
runs 020 and 022, and its SPEF and GDS differ only in the dates of their
headers.
Timing through the SRAMs rests on their typical views, derated by 10%,
and is an estimate at SS and FF. The functional mode alone has Liberty
models, and the shift mode is given by its SDC.

The partition views that the top reads, written by ``make lane-abstract``,
carry the partition's own extracted wires (the script writes the SPEF of
OpenRCX and reads it back, since OpenRCX does not annotate the timer).
The views of runs 007 to 013 did not, and gave 0.52 fF on
``lane_data[47]`` where the partition's wires give 0.75 fF, and 171 ps
where they give 200 ps for the rising clock tree path at SS.

6.5 Spare cells and metal-only ECOs
-----------------------------------

Both levels carry islands of spare cells (specification section 12.4),
so that a change after hand-off can be made in the metal layers alone.
Each island holds the cells listed there and one TIELO, whose net
``spare_<island>_lo`` ties every spare input low, the flip-flops' CLK, SE
and SI included. The spare outputs are open. A metal-only ECO on a
released database works as follows.

- The spares for the change are taken from the islands nearest to it.
  Every cell in the block lies within 20 um of a spare cell, except the
  lane port buffers and ``core_clk`` drivers in the channel and gap
  fences.
- The chosen spares' inputs are taken off the tie net and joined to the
  changed logic, and their outputs connected. The tie net keeps every
  input that stays unused. The dont_touch mark on a used combinational
  spare is cleared before the edit.
- A used spare is renamed without the ``spare_`` prefix, so that the
  floorplan and scan check and the scan shift simulation count it as
  logic, and the unused ones are still checked apart. A spare flip-flop
  that comes into use is joined to the clock net of a nearby leaf and to
  ``scan_en``; it stays outside the chains unless the chains are
  stitched again, which changes no base layer.
- Only the nets that changed lose their wires and are routed again, by
  incremental global routing and detailed routing. The flow's own first
  ECO round routes every net again, because incremental routes stopped on
  DRT-1231 at pins of untouched cells near changed ones in runs 017, 018,
  021, 025, 026 and 027, and that cause is still to be found. Its last
  round routes only the nets that it changed, and every net again when
  that leaves router violations (run 027: 1,605, then 0).
- No cell may be added, removed, resized, moved or flipped, fill and taps
  included, and the die, rows and pins stay as they are. The sign-off
  command's ``frozen`` check with ``keep = ["base_layers"]`` against the
  released database states that, and the block is then signed off and
  timed flat again with new extraction and views.

7. Power
========

7.1 Feed points
---------------

The block has one supply (VDD) and one ground (VSS). Its supply pins are
the M9 straps of the top's mesh, and the chip's bumps land on them. Each
rail takes one feed point in every 40 x 40 um bump cell, on the M9 strap
nearest the cell's centre among those inside the cell, and a cell whose
centre lies over the notch has none. The partitions are fed through the
top's M7 straps, which cross their M6 supply pins, so the chip connects to
M9 only.

The M8 and M9 straps are 1.92 um wide at a 5.84 um pitch, and the bump
cells are aligned on the replay SRAM row, so that two columns of points
stand over it. The feed points are listed below, as the power grid stage
writes them and the sign-off reads them as its sources, 28 for each rail.
Coordinates are in um from the block origin of section 2.1.

========================  ============================================  ============================================
y (um)                    VDD x (um)                                    VSS x (um)
========================  ============================================  ============================================
2.496, 42.496, 82.496,    197.720, 238.600                              194.800, 235.680
122.496, 162.496
202.496, 242.496,         40.040, 75.080, 115.960, 156.840, 197.720,    37.120, 78.000, 118.880, 159.760, 194.800,
282.496                   238.600                                       235.680
========================  ============================================  ============================================

7.2 Static IR drop
------------------

The static drop limit is 3% per rail at SS. The partition's own drop adds
to the drop of the top's mesh at the partition's pins, so the limit is
shared out between the levels as given below, with the measured figures.

==================  =======  =================================  =====  ===========
Level               Share    Measured at SS                     Run    Basis
==================  =======  =================================  =====  ===========
``brx_lane``        0.5%     0.22% VDD, 0.25% VSS               014    sign-off
``gloxinia_brx``    2.5%     7.32% VDD, 6.15% VSS               013    estimate
``gloxinia_brx``    2.5%     1.48% VDD, 1.56% VSS               013    PSM estimate
``gloxinia_brx``    2.5%     1.93% (worst rail)                 018    estimate
``gloxinia_brx``    2.5%     1.88% VDD, 1.64% VSS               021    estimate
``gloxinia_brx``    2.5%     1.88% VDD, 1.64% VSS               022    estimate
``gloxinia_brx``    2.5%     1.81% VDD, 1.63% VSS               027    estimate
==================  =======  =================================  =====  ===========

The top's figure is an estimate. The SRAMs have a typical-only model, and
their power is taken as 4 mW for each replay macro and 2 mW for the tap
store. The partitions enter the top's analysis as abstracts. The worst
drop of run 013 lies at a replay SRAM, most of it in the sparse M8 and M9
mesh. The third row is a PSM estimate on run 013's routed database with
the grid of run 014: denser M8 and M9 straps, M5 to M7 straps of the
SRAMs' own and the feed points above, with the SRAM loads that sign-off
assumes. The fourth row is the sign-off command's figure on run 018's
routed top with that grid, and the fifth and sixth its figures on runs
021 and 022 (release 1.0's top), which rest on the same SRAM loads. The
seventh is its figure on run 027's top (the repaired layout), fed at the
28 points a rail of section 7.1. The
top's sign-off puts the block's power at 98.0 mW at SS (run 013), which
rests on the same SRAM figures and partition abstracts and is an estimate
as well.

8. Sign-off state
=================

Both levels are signed off by the sign-off command: ``brx_lane`` on run
020's database (SIGNOFF PASS, 27 checks) and ``gloxinia_brx`` on run
022's (SIGNOFF PASS, 29 checks), with no row in the sign-off pending
list. Flat timing on run 022's sign-off outputs, with all four
placements of run 020's partition, passes in both modes at SS and FF
(setup +7.3 ps, hold +9.1 ps), as do ``core_clk`` skew and insertion
(71.5 ps and 526.0 ps at SS) and the Gray buses.

Release 1.0 is run 023: one ``make signoff`` from a clean checkout with
an empty build folder, built from commit aed1b56 and resumed from its
build folder in a second working session. It rebuilt both levels to GDS,
the ECO rounds included, and gave SIGNOFF PASS on ``brx_lane`` (28
checks) and ``gloxinia_brx`` (30 checks), with every own check passing;
``signoff run --release`` gave SIGNOFF PASS on both levels of that run.
Its views (section 6), built by its ``make handoff``, are byte for byte
those built from runs 020 and 022, but for the dates in the SPEF and GDS
headers. Release 1.0 is built from commit aed1b56 and recorded in commit
08546d8; releases are named by commit, since tags do not reach the landed
repository.

The repaired layout (the release marker rule of the specification,
section 6.1, in the RTL; the feed points of section 7.1) is run 026's
partition and run 027's top. ``brx_lane`` gives SIGNOFF PASS (28
checks, also under ``--release``) and ``gloxinia_brx`` SIGNOFF PASS (29
checks in a run with ``--record`` that wrote its figures, then 30 under
``--release``), with setup
+4.9 ps at SS and hold +8.5 ps at FF. Flat timing on those sign-off
outputs passes in both modes (func setup +3.3 ps at SS, hold +8.5 ps at
FF), as do ``core_clk`` skew and insertion (84.1 ps and 538.9 ps at SS),
the Gray buses and every other own check. It is not a release: run 027
was started three times in one build folder, with two flow stages added
between the starts.

The figures that rest on the SRAMs' typical-only model or on the
partition abstracts are estimates: timing through the SRAMs at SS and FF,
the static IR drop, and the block's power.
