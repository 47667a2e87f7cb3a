.. ==========================================================================
.. 021_top_rebuild.rst   Top rebuilt on run 020's partition views
.. ==========================================================================

==========================================================
Run 021: the top on run 020's views, band at 52%
==========================================================

Run 020 routed the partition again (runs/020_lane_shift_hold.rst), so its
Liberty views changed and the top is built again from synthesis on them,
with the views' 320 ps input slew limit of run 019. The run also carries
these flow changes, each from a report of an earlier run:

- the band is sized so that the expected routed utilization reaches 52%
  (commit cd69625; run 018 routed at 51.1% with 115 rows);
- the global route stage's incremental calls allow congestion and run two
  congestion iterations, given to each call (commits f519b90 and
  8f08f12);
- the ECO repairs hold to 10 ps and setup to 5 ps (commits 4a57911 and
  8cd266d), which this run has not reached.

The top was built with ``make top-grt-repair THREADS=6
TOP_BUILD=build/gloxinia_brx_021 LANE_VIEWS=build/brx_lane`` on the flow
of commit 8f08f12, and detailed routing was started at 14 threads.

Floorplan, placement and tree
=============================

The floorplan stage gives the band 112 rows instead of 115, and a die of
261.306 x 292.140 um (76,337.9 um2), with 12,662.9 um2 of placement area
and 52.1% expected routed utilization::

    band rows for tracks                       51
    band rows for utilization                 112
    top placement area (um2)              12662.9
    utilization expected routed (%)          52.1

=================================  ==============  ==============
Figure                             Run 019         Run 021
=================================  ==============  ==============
placement area (um2)               12,874.6        12,662.9
first repair at placement          2,666 buffers   2,637 buffers
                                   in 902 nets     in 882 nets
setup at placement, SS (ps)        +0.8            +0.7
setup after the tree, SS (ps)      +0.1            +0.4
hold after the tree, FF (ps)       +8.9            +7.4
core_clk spread after the tree,    68.2            63.8
SS (ps)
utilization after the tree (%)     50.2            51.0
=================================  ==============  ==============

Flat timing at placement (``make flat-timing STA_STAGE=place``, this
run's placed top with run 020's signed-off partition, ideal clocks, func
at SS) reads +0.7 ps of setup on ``core_clk``, the same as the top's own
figure, and no ``core_clk`` path into a partition misses.

Global routing
==============

The first global route ended with one overflowing gcell (limit 40),
642,343 um of wire. On its wires, before repair, setup read -116.6 ps at
SS (457 ends) and hold -16.7 ps at FF. Repair found 261 slew violations
and inserted 470 buffers in 261 nets, and the legalization after it,
with its incremental reroute, ended in minutes without overflow::

    global_route: 1 overflowing gcells left
    [INFO RSZ-0034] Found 261 slew violations.
    [INFO RSZ-0038] Inserted 470 buffers in 261 nets.
    total displacement      12999.5 u
    global_route: 0 overflowing gcells left after repair_design

A first attempt of the stage, with congestion allowed but without the
iteration count on the incremental calls, was stopped after 8 minutes in
the same reroute (FastRouteCore::mazeRouteMSMD under
GlobalRouter::updateDirtyRoutes, read from the running process): the
router resets the iterations to 50 on every call that does not give them,
so the stage's earlier ``grt::set_congestion_iterations 2`` held for none
of its incremental calls. A trial of a full global route in place of the
incremental one, on run 019's repaired database, took 49 minutes.

Setup and hold repair followed, each with its legalization and
incremental reroute, and the stage ended at 19:46 (started 18:24), 0
overflowing gcells. The next stage, repair on the saved routes inside
incremental mode, took two minutes. Figures on the global routes:

=================================  ==============  ==============
Figure                             Run 017         Run 021
=================================  ==============  ==============
setup before repair, SS (ps)       -269.9          -116.6
hold before repair, FF (ps)        not recorded    -16.7
setup after both repair stages,    +0.2            -0.2 (1 end)
SS (ps)
hold after both repair stages,     +10.0           +10.0
FF (ps)
overflow after repair              0               0
top cell area (um2)                not recorded    6,622.0
utilization (%)                    51.1 (routed)   52.3
=================================  ==============  ==============

The global route stage inserted 470 slew buffers and 449 hold buffers.
No partition pin is over the slew limit on the global routes (the report
listed none among 170 pins over 320 ps, 38 of them on the ``scan_en``
nets, which are constant in func and which the ECO's last round repairs
in shift); the worst functional pin is ``place10860/A`` at 948 ps. The ECO
repairs slew again on the extracted wires.

Detailed routing started at 19:48 at 14 threads and was stopped 12
minutes later, before its first iteration ended, since it could not end
within this working session; the next run of ``make top-route`` starts
it again from the saved global routes.

What was not run: a whole detailed route, the ECO, fill, GDS, sign-off
and the flat scripts of this run.

The picture shows the placed top after both repair stages, drawn from
its database by ``flow/scripts/write_def.tcl`` and
``flow/scripts/image.py``: the four partitions, the notch (lower left),
the six replay SRAMs and the tap store in the corner, the band over
``u_lane0`` and ``u_lane1``, and the port buffer fences in the channel
and the gap.

.. image:: 021_top_grt.png
   :width: 60%
