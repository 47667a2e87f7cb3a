.. ==========================================================================
.. 005_lane_place_taps6.rst   Partition placed at TAPS = 6
.. ==========================================================================

====================================
Run 005: partition placed, TAPS = 6
====================================

After TAPS moved from 5 to 6 (run 001) the partition was rebuilt from an
empty build folder by ``make lane-place lane-abstract THREADS=8``. The
placement report reads:

.. code-block:: text

   die (um)                     77.220 x 77.220
   core (um)                    75.060 x 75.060
   cells without taps            24465
   cell area (um2)              3331.2
   utilization (%)                59.1
   SLVT cells                      966    3.9%
   clock          WNS (ps)     TNS (ps)    failing
   core_clk           25.1          0.0          0
   lane_rclk          97.4          0.0          0
   hold WNS at FF (ps)            15.4

The figures before and after the change of TAPS are compared below.

=====================  ===========  ===========
Figure                 TAPS = 5     TAPS = 6
=====================  ===========  ===========
placed cells           20,283       24,465
die (um)               72.8 x 72.9  77.2 x 77.2
utilization (%)        57.3         59.1
core_clk WNS (ps)      +25.2        +25.1
lane_rclk WNS (ps)     +36.7        +97.4
SLVT share (%)         3.6          3.9
=====================  ===========  ===========

The placed count is 2% above the planned 24,000. Utilization came out at
59.1% against the 58% target, because repair grew the cell area by more
than the 8% that the core sizing allows for. Setup at SS is met on both
clocks with ideal clocks. Clock tree, hold repair and routing were not run.
The layout picture of the placed partition is ``005_lane_place.png``.
