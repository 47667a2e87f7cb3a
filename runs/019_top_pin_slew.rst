.. ==========================================================================
.. 019_top_pin_slew.rst   Top rebuilt with slew limits on the partition pins
.. ==========================================================================

==============================================================
Run 019: the top with slew limits on the partition pins
==============================================================

Run 018's flat timing missed setup by 121.7 ps into ``u_lane0``'s FFE
taps (runs/018_top_eco_signoff.rst). The broadcast buses from the corner
to the four partitions were never buffered, since the partition's timing
views gave their input pins no slew limit: 301 of the 908 partition
inputs saw more than 320 ps at SS, up to 1.92 ns. From commit fddbe60 the
views carry the kit's ``default_max_transition`` of 320 ps. This run
writes the three views again from run 014's partition database with that
line (they differ from run 014's in nothing else), and builds the top
from synthesis with the flow of commit fddbe60 and six threads.

=================================  ==============  ==============
Figure                             Run 016/017     Run 019
=================================  ==============  ==============
first repair at placement          2,590 buffers   2,666 buffers
                                   in 841 nets     in 902 nets
setup at placement, SS (ps)        +1.4            +0.8
setup after the tree, SS (ps)      -0.2            +0.1
hold after the tree, FF (ps)       +5.4            +8.9
core_clk spread after the tree,    68.2            68.2
SS (ps)
=================================  ==============  ==============

The placement stage's first ``repair_design`` now buffers 61 more nets.
Its Steiner estimates are shorter than the routed wires, which detour
around the partitions, so whether every partition pin is under the limit
is known only once the top is routed and extracted.

Global routing ended without overflow after 34 extra congestion
iterations, with 631,861 um of wire (run 017: 645,966 um). Its first
``repair_design``, on the global routes, found 243 slew violations and
inserted 423 buffers in 243 nets (run 017: 288 violations, 291 buffers in
223 nets),
and 23 of them stood over a partition, an SRAM or a blockage before
legalization::

  [INFO GRT-0018] Total wirelength: 631861 um
  global_route: 0 overflowing gcells left
  [INFO RSZ-0034] Found 243 slew violations.
  [INFO RSZ-0038] Inserted 423 buffers in 243 nets.

The stage's legalization moved cells 11,434 um in all (run 017: 6,298 um),
and the incremental global route after it had run single-threaded for
more than 40 minutes when this record was written, so the stage's timing
figures are not yet known.

What was not run: detailed routing, the ECO, fill, GDS, sign-off and the
flat scripts of this run.
