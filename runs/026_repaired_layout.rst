.. ==========================================================================
.. 026_repaired_layout.rst   Repaired layout after release 1.1's run
.. ==========================================================================

=====================================================================
Run 026: repaired layout, both levels rebuilt
=====================================================================

Run 026 lays out the block once more for three repairs: the training
engine drops a descriptor whose first word precedes the release marker
(scheduler RTL), the top's IR sign-off takes no feed point in a bump cell
centred over the notch (grid stage and sign-off sources), and the CI
constraint check no longer waives shift-mode endpoints (flow script,
which no layout stage reads). The ECO rounds also route only the nets
that they change, and the ECO's clock step may delay the earlier
branches when the latest sink already stands past its cap.

Tree and sessions
=================

The run was made in the working tree on a new machine, with an empty
build folder, at 14 threads. The partition was built from 14:52 UTC on
2026-12-27, before any change of this session was committed; none of
the session's commits touches an input of its stages (its RTL, flow,
settings and constraints), so it was built from the same inputs as
commit HEAD_COMMIT. The top was built from 15:39 on with the RTL and
flow of commit c4a3e5c, which equal those of commit HEAD_COMMIT. The
stages ran as ``make lane-gds lane-abstract`` and ``make top-gds``, and
each ``signoff run`` and own check was started by hand in its own output
folder, so this is not one ``make signoff`` run and makes no release.
Other jobs ran beside the top at times (the partition's sign-off, its
``--release`` run and one CI run on a clean clone), so the stage times
are a little long.

======================  ===================================================
Time (UTC)              Step
======================  ===================================================
14:52 to 15:38:54       partition synthesis to views (46.5 minutes),
                        detailed routing 15:05 to 15:32
15:39 to 16:03:37       top synthesis (3.6 minutes), scan, floorplan, grid,
                        placement (11.5 minutes) and clock tree (7 minutes)
16:03 to 16:31:00       global route (25 minutes) and its repair (2.4), 0
                        overflow
16:31 to 17:35          detailed routing (64 minutes), 2 router violations
17:36 to 17:45          first ECO round: clock stages (8 added), func
                        repair (243 cells), readback, shift hold (5 cells)
17:45 to                first ECO round's incremental reroute of 958 nets,
                        446 of them ``scan_en`` leaf nets near changed cells
======================  ===================================================

Partition ``brx_lane``
======================

The partition's ``signoff run`` (``-j 2``, beside the top's run, 16:05
to 16:29) gave SIGNOFF PASS, 28 checks, record 19 of 19:

::

    PASS  bench        12 of 12 items passed, 944 s
    PASS  gatesim      16 of 16 items passed, 2774 s
    PASS  mutants      2 of 2 items passed, 2946 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=3599.5 wire_length_um=1.0339e+05 power_mw=5.466
             setup_slack_ns=0.007707 hold_slack_ns=0.010974 timed_endpoints=12488
    SIGNOFF PASS brx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal run 025's (setup +7.7 ps at SS, hold +11.0 ps in
shift at FF, 3,599.5 um2 of cells, 5.466 mW). The bench has one run
more than in run 025 (``before_release``), and the gate-level check two
items more. The databases of run 025 were on another machine, so the
files were not compared.

Top ``gloxinia_brx`` to the ECO rounds
======================================

The top's figures at each stage are the flow's reports (SS setup, FF
hold):

=====================================  ==========  ==========  ==========
Stage                                  Setup (ps)  Hold (ps)   Overflow
=====================================  ==========  ==========  ==========
clock tree (``cts.rpt``)               see below   see below   -
global route, before repair            -192.3      -9.7        0
global route, after first repair       -109.3      +0.7        0
global route, after second repair      +0.1        +9.7        0
detailed route, extracted (ECO start)  -39.7       +4.6        2 router
                                                               violations
first ECO round, func step (estimate)  +5.2        +10.0       -
=====================================  ==========  ==========  ==========

The die is 76,479 um2 (run 025: 76,408), since the band is sized from
the synthesized cell area: 26 more cells (37,655) took it from 113 to
114 rows. The
global route stage took 27.4 minutes against 46.7 in run 025, and the
detailed route 64 minutes with 2 violations (run 025: 67.2 minutes, 5).

The ECO's clock step read ``u_lane2``'s partition pin at 318.5 ps at SS
on the routed wires (run 025: 374.3 ps), against 237.8 to 244.9 ps at
the other three. The branch's last net, from ``clkbuf_branch_u_lane2_3``
to the partition driver, is routed over 60.6 um of M4 and 94.0 um of M5
for a span of 94 um: it leaves the column over ``u_lane3``, whose M7 the
partition's core nets fill, for the gap west of the partitions. The step
estimated the spread over all sinks at 118.9 ps before and 83.9 ps after
8 stages (2 each at the trunk, ``u_lane0``, ``u_lane1`` and
``u_lane3``), with the latest sink at 542.4 ps, under the 570 ps cap, so
the cap change of commit aaf1690 did not come into play. The remaining
spread is the top's own registers (418.7 to 502.6 ps).

Not run yet
===========

When this record was written the first ECO round's reroute of every net
was running. The last ECO round, the slew stage, fill and GDS, the top's
sign-off, flat timing and the own checks on the top had not run, and no
``make handoff`` was made.
