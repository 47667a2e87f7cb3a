.. ==========================================================================
.. 002_lane_place_taps5.rst   Partition placed at TAPS = 5
.. ==========================================================================

====================================
Run 002: partition placed, TAPS = 5
====================================

The partition went through the project flow (synthesis, scan replacement,
floorplan and pins, power grid, placement with repair) from an empty build
folder in 3 min 18 s on 8 threads. The report of the placement stage reads:

.. code-block:: text

   die (um)                     72.792 x 72.900
   core (um)                    70.632 x 70.740
   cells without taps            20283
   cell area (um2)              2863.6
   utilization (%)                57.3
   SLVT cells                      729    3.6%
   clock          WNS (ps)     TNS (ps)    failing
   core_clk           25.2          0.0          0
   lane_rclk          36.7          0.0          0
   hold WNS at FF (ps)            15.4

The core is sized from the scan netlist's area times 1.08 over 0.58, which
landed at 57.3% after repair. The worst core path runs from the F0 window
register through one 6 x 8 product into F1. The worst lane figure is the
``scan_en`` bound into lane flops, and the lane data inputs to the
falling-edge capture have 97.6 ps. Early sign-off on the placed database
passed lock, placement, constrained, exceptions and sdc.

Two faults were found. The lane scan chain holds 1,023 flip-flops
(16 x 49 buffer entries, three 48-bit pipeline words and 95 others), over
the floorplan check's first limit of 1,000. A placement without a fanout
limit buffered ``scan_en`` as a serial chain of about twelve buffers, and a
limit of 24 fixed it. Clock tree, hold repair and routing were not run.
