.. ==========================================================================
.. 017_top_routed.rst   Repair on the global routes, routing and the ECO
.. ==========================================================================

=====================================================================
Run 017: repair on the global routes, detailed routing and the ECO
=====================================================================

Run 016's floorplan and clock tree (runs/016_top_fences.rst) routed
globally without overflow, but its repair failed three times to legalize
the same two buffers. This run starts from run 016's clock tree database
(the flow files of run 016 up to ``cts.tcl`` are unchanged) and takes the
top through global routing, repair, detailed routing and the ECO, at eight
threads for global routing and 14 for detailed routing and the ECO.

Why run 016's repair failed
===========================

The error came from inside ``repair_design``, not from the stage's own
legalization, which is why run 016 left no ``global_route_failed.odb``::

  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  [INFO DPL-0035]  wire14966
  [INFO DPL-0035]  wire14956
  [ERROR DPL-0036] Detailed placement failed.
  Error: global_route.tcl, 114 DPL-0036

Line 114 is ``repair_design``. Inside the router's incremental mode it
legalizes its own buffers with the default window of 500 sites and 100
rows (27 um each way). Run 017 repairs outside incremental mode and lists
the repair cells that stand over a partition, an SRAM or a placement
blockage before it legalizes. It found 30, among them::

  repair_design: wire15035 at (48.762, 216.540) on u_lane0, 32.910 um from its edge
  repair_design: wire15037 at (62.424, 224.370) on u_lane0, 19.248 um from its edge
  repair_design: wire14956 at (89.802, 186.840) on blockage, 0.000 um from its edge
  repair_design: 30 repair cells over a partition, an SRAM or a blockage

``repair_design`` puts long-wire buffers on the straight line between
driver and load, here in the middle of ``u_lane0``, further from its edge
than the default window reaches. The stage's own legalization, whose
window covers the die, placed all of them; the farthest moved 92.9 um.

Repair on the routes
====================

Outside incremental mode, repair times the nets that it creates on
estimated wires until the last reroute. ``repair_timing`` ended at
+0.241 ps, and the stage's report on the rerouted database gave -67.1 ps
(124 ends). The worst path ran through ``wire15005`` and ``wire15004``,
182 um apart, with 75.6 ps of wire and a 227 ps slew between them. A new
stage, ``global_route_repair.tcl``, reads ``global_route.odb`` with its
routes and repairs setup and hold again inside incremental mode, where a
changed net is rerouted before it is timed.

=======================================  =====================  =====================
Figure                                   Global route stage     Repair stage
=======================================  =====================  =====================
setup WNS before repair, SS (ps)         -269.9 (511 ends)      -67.1 (122 ends)
repair_design                            291 buffers, 93 sized  -
setup repair                             34 buffers, 169 sized  5 buffers, 33 sized
hold buffers                             383                    23
setup WNS after, SS (ps)                 -67.1 (124 ends)       +0.2
hold WNS after, FF (ps)                  +7.9                   +10.0
overflow after (gcells)                  0                      0
time                                     44 min routing, 12     6 min
                                         min repair
=======================================  =====================  =====================

Detailed routing
================

Eight iterations at 14 threads took 1 h 34 min (peak 20.6 GB)::

  [INFO DRT-0199]   Number of violations = 19815.
  [INFO DRT-0199]   Number of violations = 3116.
  [INFO DRT-0199]   Number of violations = 2386.
  [INFO DRT-0199]   Number of violations = 116.
  [INFO DRT-0199]   Number of violations = 22.
  [INFO DRT-0199]   Number of violations = 1.
  route: 1 router violations, 0 antenna nets

The one violation is an M6 spacing between ``iss_window[126]`` and
``u_lane3``'s obstruction at its west edge (175.284, 95.104). Run 013 had
19 after its ECO, in the blocked strip beside ``u_lane1``.

core_clk on the routed wires
============================

The tree stage balanced the partition branches on placement wires. On the
extracted wires the branch to ``u_lane2``, which crosses ``u_lane3``
(M1 to M6 blocked), reached its pin at 332.0 ps at SS, against 240.2 ps
after the tree, and the flat spread over all sinks was 142.6 ps at SS. The
ECO's new first session (``eco_clock.tcl``) read this and added stages::

  eco_clock: clkbuf_branch_u_lane2_3 is fed over 26.5 um, so u_lane2 takes no stage
  eco_clock: spread 142.6 ps, estimated 83.3 ps with 9 stages added

=======  ======  ========  =========  ===============  ==============
Sinks    Corner  Pin (ps)  Slew (ps)  Flat range (ps)  Stages added
=======  ======  ========  =========  ===============  ==============
top      SS      -         -          405.0 to 481.6   3 (trunk)
u_lane0  SS      277.0     22.5       461.8 to 491.2   1
u_lane1  SS      237.4     22.1       422.1 to 451.5   3
u_lane2  SS      332.0     27.7       518.3 to 547.6   0
u_lane3  SS      241.6     22.2       426.4 to 455.8   2
top      FF      -         -          249.7 to 301.9
u_lane0  FF      180.5     13.5       288.6 to 305.3
u_lane1  FF      144.3     13.2       252.4 to 269.1
u_lane2  FF      231.0     16.9       339.9 to 356.5
u_lane3  FF      150.7     13.3       258.8 to 275.5
=======  ======  ========  =========  ===============  ==============

One stage is 19.8 ps at SS and 12.0 ps at FF (the trunk's stages). The
estimate of 83.3 ps is the session's own, before the new stages are
routed; the figure on the final wires is below.

ECO
===

===================  ==========  ==========
Figure               Before      After
===================  ==========  ==========
func setup, SS (ps)  -19.8 (10)  +0.3
func hold, SS (ps)   +23.3       +23.3
func setup, FF (ps)  +130.6      +138.7
func hold, FF (ps)   +3.1        +5.7
shift hold, SS (ps)  -22.4 (3)   +20.8
shift hold, FF (ps)  +2.7        +5.7
===================  ==========  ==========

The func step inserted 73 buffers and resized 58 cells for 189 slew
misses, resized 12 cells for setup and added 4 hold buffers; its
legalization moved one new cell 84.9 um. The shift step changed 5 cells.
The route step removed the wires of 322 nets and routed them again.

Its first detailed routing stopped 15 minutes into the first iteration::

  [ERROR DRT-1231] Pin u_correlator.g_final\[7\].g_level\[0\].g_adder\[0\].b\[2\]$_DFF_P_/SE does not have access point
  Error: eco.tcl, 355 DRT-1231

That net was not one the ECO touched. The route step now routes the nets
of the pins that DRT-1231 names again and runs the router again, at most
three times (commit 0a4536a). The route step was then run again on its
own, on this run's func and shift databases, since the code of those steps
did not change. Its second attempt got through the first two iterations
(8,963 and 2,318 violations) and stopped in the third on another pin::

  eco: detailed routing attempt 1 stopped on 1 pins without access, and their nets scan_en_leaf_396_net_4 are routed again
  [INFO DRT-0199]   Number of violations = 8963.
  [INFO DRT-0199]   Number of violations = 2318.
  [ERROR DRT-1231] Pin mk_seq\[5\]$_DFF_P_/D does not have access point
  eco: detailed routing attempt 2 stopped on 1 pins without access, and their nets net11044 are routed again

The third attempt was stopped after its start, because it could not end
before this record had to be committed. Each attempt costs 15 to 30
minutes, and a new pin came up each time, so routing the named nets again
one attempt at a time is not a fix. Why these pins, on nets that the ECO
did not touch, lose their access points was not found: the first is the
SE pin of a scan flop in ``u_correlator``, the second the D pin of
``mk_seq[5]``. A look at the ECO's shift database found no new, resized or moved ECO
cell within 0.5 um across or 0.3 um up and down of either flop: the first
stands at (103.518, 290.520) in the top row of the band, under the die's
north edge at 292.950 um, the second at (136.512, 266.220). No new cell
abuts them, so what takes their access points is not known, and whether
removing every wire and keeping the guides, as a full detailed route from
the ECO's guides, avoids it, is not yet tried.

What was not run: the ECO has no routed database, so there is no final
stage, GDS, sign-off or flat timing of this run. Its setup and hold
figures are the ECO's estimates on the extracted wires of the routed
database, with the ECO's new nets not yet extracted, and its clock spread
of 83.3 ps is the estimate of the clock session, not a measured figure.

The layout picture is the routed database before the ECO: the SRAM corner
and band along the north edge, the four partitions, the channel and the
east gap.

.. image:: 017_top_route.png
   :width: 60%
