.. ==========================================================================
.. 012_top_frozen_rtl.rst   Top on the frozen RTL, first routed database
.. ==========================================================================

=====================================================
Run 012: top on the frozen RTL, first detailed route
=====================================================

The top was rebuilt from synthesis by ``make top-cts top-grt top-route
TOP_BUILD=build/gloxinia_brx_b`` on RTL 476fc1f, in which the parser
registers its register writes, with the views of the signed-off partition
(run 007). Synthesis and placement ran at six threads, global routing at
fourteen and detailed routing at fourteen. Besides the RTL, the run
differs from run 011 in the ``scan_en`` leaves (BUFx6f, sixteen loads)
and in cutting rebuffer chains before global routing.

The parser's register clock gates now meet their enable setup, but the
MAC input paths remain the worst of the top. The decode of a beat stands
beside the MAC pins at the corner's east edge, and the descriptor FIFO
that it writes stands in the band, 65 um away. The worst path after
global routing is given below, with the clock path left out.

.. code-block:: text

                        550.00  946.26 v input external delay
     1   13.40   51.53   29.09  975.35 v mac_data[28] (in)
     2    3.23   12.38   25.41 1000.76 v input13015/Y (BUFx12f_ASAP7_75t_SL)
     2    1.57   22.93   38.75 1040.39 v _45201_/Y (OR4x1_ASAP7_75t_SL)
     1    0.79   21.10   38.17 1078.77 v _45202_/Y (OR5x1_ASAP7_75t_SL)
     1    0.64   19.54   36.76 1115.63 v _45203_/Y (OR5x1_ASAP7_75t_SL)
     2    2.35   32.94   51.58 1167.26 v _45204_/Y (OR5x1_ASAP7_75t_SL)
     ...
     4   16.17   35.13   25.37 1331.33 ^ place10050/Y (BUFx6f_ASAP7_75t_SL)
     1    1.41   21.26   22.30 1368.15 ^ _45228_/Y (AO21x1_ASAP7_75t_SL)
     ...
     1    0.82   17.21   22.08 1441.74 ^ _63860_/Y (OA21x2_ASAP7_75t_SL)
                                -168.0   slack (VIOLATED)

The input budget of 550 ps counts from the registers' mean arrival
(396 ps), and the capturing register is clocked at 328 ps, 68 ps before
that mean, which adds to the miss. Repair at placement had left six BUFx3 in a row on this path
(100 ps); the global route stage now cuts such chains to their first
buffer, which gained little, since the logic and the wire to the band
remain.

The stages compare as follows at SS for setup and FF for hold.

==============================  ===========  ===========  ===========
Figure                          Placement    Tree         Global route
==============================  ===========  ===========  ===========
core_clk setup WNS (ps)         -94.1        -157.7       -168.0
core_clk setup failing ends     26           30           47
core_clk hold WNS (ps)          -16.9        -2.6         -11.0
all sinks, min to max (ps)      ideal        351.8-439.7  371.7-490.1
hold buffers                    -            529          591
top utilization (%)             46.2         49.3         49.8
==============================  ===========  ===========  ===========

Global routing closed with no overflow (28.1% of the capacity used), so
no congestion picture is given. The partition pins' spread grew from
46.6 ps at the tree stage to 108.0 ps after global routing: each
partition's clock driver stands beside the register leaf buffer nearest
to its pin, and the routed wire from there to the pin is long for
``u_lane2``, whose pin faces the channel under ``u_lane3``.

Detailed routing reached 13,058 violations after its first iteration,
54 after its fourth, 28 after its sixth and 21 after its 52nd. The first
50 minutes went into the first four iterations at fourteen threads.
From iteration 40 on, some iterations ran on one thread for 3 to 16
minutes, so the first attempt was stopped in its 55th iteration of 64,
before it had written a database. The route stage now ends after eight
iterations and leaves the remaining violations to an ECO, and the second
attempt below ran that way at fifteen threads.

The second attempt ended after eight iterations with 26 violations, all
on M6 within 1.6 um of ``u_lane1``'s east edge (x = 167.0 to 167.5 um):
24 shorts of top nets, mostly ``u_replay.write_word`` bits, against the
partition's M6 obstruction, one spacing and one end-of-line spacing
violation. The fill, extraction and GDS stages followed. The picture is
the final layout.

.. image:: 012_top_final.png
   :width: 60%

The extracted figures of the final stage (``final.rpt``) are:

.. code-block:: text

   core_clk     setup  SS       -151.1      -2849.6       58
   core_clk     hold   FF        -16.8       -906.7      126
   registers (6485)           SS      341.8    373.5    417.4     75.7
   srams (7)                  SS      348.9    376.3    400.4     51.4
   partitions (4)             SS      351.5    390.9    413.3     61.8
   all sinks                  SS      341.8             417.4     75.7
   top utilization (%)                49.8

The partition rows include the view latency, so these are the tree
report's figures and not flat timing. Scan shift through all 20 chains of
this run's placed netlist, with the signed-off partition netlists, passed
(16,177 flops).

Whole sign-off
==============

The first whole ``signoff run signoff/gloxinia_brx.toml`` of the top ran
on this run's final database and GDS at eight cores in 39 minutes. It
failed, with 21 checks passed. The failed checks are listed below with
their main figure.

============  ===============================================================
Check         Figure
============  ===============================================================
rtl           384 of 7,600 registers unmatched: the correlator's ``score_part``
              flops carry the name of the adder input wire that they feed
crossings     the four lane resets into the partitions had no entry
routing       the 26 router violations at ``u_lane1``'s east edge
lvs           one short, VDD to three top nets, the same place
ir            8.28% VDD and 7.31% VSS at SS at a replay SRAM (limit 2%),
              average drop 14.4 mV
slack         setup -160.3 ps at SS (59 ends, MAC inputs), hold -16.8 ps at FF
              (126 ends, partition outputs into the top's registers)
electrical    81 pins over the slew limit at SS (320 ps), the worst 493 ps at
              SE pins on one ``scan_en`` leaf; 196 lane ports reach their
              partition pins with no buffer
levels        the partition's sign-off was older than the parser's RTL
record        the top had no row in the run table yet
============  ===============================================================

The clocks, exceptions, sdc, constrained, equiv, bench, gatesim, mutants,
drc (145 of 725 windows drawn), power and macros checks passed. Power came
to 97.9 mW, of which 83.8 mW are the partitions and SRAMs. The partition's
sign-off was run again on the same database afterwards, on the current
RTL, and passed (``SIGNOFF PASS brx_lane``, 14 minutes at six cores).


Flat timing and clock scripts
=============================

The project's own scripts then ran on the sign-off outputs of this run,
with the partition's netlist and SPEF in all four places
(``make flat-timing clock-tree gray-bus STA_STAGE=signoff``). Their
failures are listed below.

==================================  ============  ==========  ==============
Figure                              Measured      Limit       Worst path
==================================  ============  ==========  ==============
func setup core_clk, SS             -202.9 ps     0           ``mac_data`` to
                                    (-173.5 ns)               the FIFO
func setup lane_rclk2, SS           -139.9 ps     0           ``scan_en`` into
                                    (-114.7 ns)               ``u_lane2``
func and shift hold, FF             -21.9 ps      0           issue taps into
                                    (-293.5 ns)               ``u_lane2``
core_clk skew over all sinks, SS    165.5 ps      100 ps      343.5 to 509.1
==================================  ============  ==========  ==============

The core_clk insertion (509.1 ps) and every lane clock meet their limits,
and the Gray pointer buses pass (179.5 ps delay and 46.3 ps skew at SS).
The latest sinks are the registers of ``u_lane2``, whose clock pin is fed
over a long wire from a driver beside the nearest register leaf. Its
latest registers are clocked about 90 ps after the top's latest (417.4 ps
in the tree report). That lengthens the ``scan_en`` paths into ``u_lane2``
and shortens the hold paths from the top's issue registers into it.

Scan shift through all 20 chains of the routed netlist of this run's
sign-off, with the partition's routed netlist in its four places, passed
(``make scan-shift-top`` with the sign-off ``final.v`` of both levels,
16,177 flops).
