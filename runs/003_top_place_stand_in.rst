.. ==========================================================================
.. 003_top_place_stand_in.rst   Top placed on a stand-in partition view
.. ==========================================================================

===========================================
Run 003: top placed on a stand-in partition
===========================================

The top was synthesized, scan-replaced and placed on its L floorplan with a
stand-in partition view (82.08 um square, the plan's first estimate, and
Liberty arcs at the budgeted 700 ps), because the placed partition's views
were not ready. The placement report reads:

.. code-block:: text

   die (um)                    260.442 x 292.950
   top cell area (um2)          7467.4
   placement area (um2)        12514.4
   top utilization (%)            59.7
   SLVT cells                    7705   12.7%
   clock          WNS (ps)     TNS (ps)    failing
   core_clk         -233.6    -190771.4       1643
   lane_rclk2        -38.7      -1318.7         48
   hold WNS at FF (ps)           -12.8

The top synthesized to 43,450 cells against the planned 15,000, and the
correlator alone to about 29,700 generic cells, about 70% of the top. The
rest of the top is close to the plan. The worst core path starts at the
``DELIMITER`` register and runs through about 20 XNOR, XOR and AND levels
into the correlator's first adder stage, arriving after 860 ps by its 16th
stage. The next paths run from the context FIFO's read pointer through the
head mux and a 27-bit subtraction into the scheduler's decisions. The
``scan_en`` bound failed by 87.7 ps, because repair built a serial chain of
14 BUFx16 to its 4,455 loads:

.. code-block:: text

   Startpoint: scan_en (input port)
   Endpoint: sym_data[59]$_SDFF_PP0_
    735.72   data arrival time
    647.98   data required time
    -87.74   slack (VIOLATED)

The fixes that followed are a carry-save correlator with full-adder
mapping, registered FIFO heads and running differences in the scheduler
(no cycle at the ports changes), and a fanout limit on ``scan_en``. The
results are in run 006.
