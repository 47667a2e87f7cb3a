.. ==========================================================================
.. 001_lane_taps_sweep.rst   First synthesis of the partition and TAPS
.. ==========================================================================

===========================================
Run 001: first partition synthesis and TAPS
===========================================

The partition RTL was synthesized flat with Yosys for each TAPS from 3 to 7
(ASAP7 RVT SS libraries, ABC at a 1,000 ps delay target, the project's
dont-use list), and the project flow then took TAPS = 5 through placement
(run 002). The synthesized counts are listed below.

=====  ===========  ===========  ===========
TAPS   Cells        Area (um2)   Flip-flops
=====  ===========  ===========  ===========
3      13,488       1,852        1,978
4      16,018       2,191        2,123
5      19,121       2,568        2,276
6      21,972       2,919        2,421
7      24,467       3,260        2,566
=====  ===========  ===========  ===========

At TAPS = 5 the flow's own synthesis gave 19,190 cells and the placed
partition 20,283 cells without taps, 1.057 times the synthesized count.
Scaled by that ratio, TAPS = 6 gives about 23,300 placed cells and TAPS = 7
about 25,900, so TAPS = 6 comes nearest the planned 24,000 and was chosen.
Throughput does not depend on TAPS. The placed figures at TAPS = 6 are in
run 005.
