.. ==========================================================================
.. 023_release.rst   Release 1.0: make signoff from a clean checkout
.. ==========================================================================

=====================================================================
Run 023: release 1.0, ``make signoff`` from a clean checkout
=====================================================================

Release 1.0 is one ``make signoff`` from a clean checkout with an empty
build folder. It rebuilds both levels from the RTL to GDS, the ECO
rounds and the slew stage included, runs the sign-off command on each
level, then the project's own checks on the sign-off outputs, and last
``make handoff``. A top run takes longer than one working session
(README, what is open), so this run resumed from its build folder in a
second session, each stage starting again from the last one whose inputs'
content had not changed.

Tree and sessions
=================

The run was made in a clone of the repository of its own, with its own
build folder, apart from the working build folder of runs 020 to 022.

=====================  ====================================================
Time (UTC)             Step
=====================  ====================================================
2026-12-26 03:15:36    clean clone of commit ed1ce69 with an empty build
                       folder; ``make signoff THREADS=4`` started
03:15:36 to 04:32:24   partition from synthesis to GDS (77 minutes)
04:32 to 04:46         partition views (one session a corner) and the
                       partition's ``signoff run``: SIGNOFF PASS, 27
                       checks; its lock check was not applicable, since
                       the clone stood where the locked limits were not
                       beside it
04:46 to 06:39         top synthesis, scan, floorplan, grid, placement
                       (11 minutes), clock tree (10 minutes), global
                       route (81 minutes) and its repair (3 minutes)
05:02:08               clone moved to commit 2969418 (slew stage), which
                       changed no input of a stage run before it
06:40 to 06:52         top detailed routing at 4 threads, stopped and
                       restarted as ``make signoff-top THREADS=10``;
                       clone moved to commit c7bfd3d (records only)
06:52 to 08:45         top detailed routing at 10 threads, 25 router
                       violations, as run 021
08:45 to 10:13         restarted as ``make signoff-top THREADS=14``;
                       first ECO round (88 minutes)
10:13                  last ECO round started; stopped by the end of the
                       working session
2026-12-26 10:23:09    clone moved to its own folder beside the locked
                       limits and to commit aed1b56 (records only);
                       ``make signoff THREADS=14`` resumed
10:23 to 10:31         partition ``signoff run`` again: SIGNOFF PASS, 28
                       checks, the lock check passing
10:31 to 11:49         top's last ECO round (78 minutes); beside it,
                       10:49 to 11:37, the partition's ``signoff run
                       --release`` at 2 cores
11:49 to 12:32         slew stage (43 minutes)
12:32 to 12:35         fill, final database and GDS
12:35 to 12:59         top ``signoff run``: SIGNOFF PASS, 30 checks
12:59 to 13:30         own checks, all passing; beside them and the
                       views, 13:02 to 13:53, the top's ``signoff run
                       --release`` at 6 cores
13:30 to 13:40:26      ``make handoff``; ``make signoff`` ended with
                       exit status 0
=====================  ====================================================

Wall time: about 6 h 57 min in the first session (03:15:36 to the stop
after 10:13, at 4, 10 and 14 threads) and 3 h 17 min in the second
(10:23:09 to 13:40:26, at 14 threads), about 10 h 15 min in all. Every
stage ran once, apart from the top's detailed routing, which ran 12 minutes at 4 threads before its restart, the last ECO round,
whose first start was stopped, and the partition's sign-off, which ran
in both sessions.

The commits that the clone was moved to changed the slew stage (before
the top reached it), the sign-off's pending list and record of figures
(before both sign-off runs of the second session) and the records; the content stamps of every stage
built before a move were unchanged after it, so no built stage was
redone.

Results
=======

The summary that ``make signoff`` printed in the second session (the
last two lines of each step's log; one of them kept where the other is a
figure or count line):

::

    signoff: signoff-lane
    SIGNOFF PASS brx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff: signoff-top
    SIGNOFF PASS gloxinia_brx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: flat-timing
    flat_timing: pass
    signoff: clock-tree
    clock_tree: pass
    signoff: gray-bus
    gray_bus: pass
    signoff: slvt-share
    slvt_share: pass
    signoff: check-floorplan
    check_floorplan: PASS against flow/brx_lane/settings.tcl
    signoff: check-floorplan-top
    check_floorplan: PASS against flow/gloxinia_brx/settings.tcl
    signoff: scan-shift-lane
    scan_shift: PASS
    signoff: scan-shift-top
    scan_shift: PASS
    signoff: four-state
    four_state: PASS
    signoff: check-loop-count
    check_loop_count: PASS
    signoff: check-pin-order
    check_pin_order: PASS, doc/integration.rst matches build/gloxinia_brx/final.odb
    signoff: handoff
    handoff: views in build/handoff
    signoff: every level and own check passed

Partition ``brx_lane``
----------------------

::

    signoff 1.6d: brx_lane (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  equiv        5 of 5 items passed, 89 s
    PASS  bench        5 of 5 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 99 s
    PASS  electrical   13 of 13 items passed, 100 s
    PASS  slack        30 of 30 items passed, 102 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  crossings    11 of 11 items passed, 105 s
    PASS  corners      11 of 11 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 175 s
    PASS  lvs          7 of 7 items passed, 188 s
    PASS  routing      6 of 6 items passed, 223 s
    PASS  clocks       13 of 13 items passed, 256 s
    PASS  constrained  19 of 19 items passed, 256 s
    PASS  exceptions   3 of 3 items passed, 256 s
    PASS  sdc          23 of 23 items passed, 256 s
    PASS  gatesim      2 of 2 items passed, 284 s
    PASS  rtl          5 of 5 items passed, 410 s
    PASS  power        4 of 4 items passed, 418 s
    PASS  drc          3 of 3 items passed, 439 s
    PASS  ir           2 of 2 items passed, 478 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=22032 die_area_um2=6679.6 cell_area_um2=3568.9 wire_length_um=1.0306e+05
             power_mw=5.4604 setup_slack_ns=0.007543 hold_slack_ns=0.013976 timed_endpoints=12488
    SIGNOFF PASS brx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

(N/A lines left out: frozen, rebuilt, antenna, macros, levels, faults.)

Top ``gloxinia_brx``
--------------------

::

    signoff 1.6d: gloxinia_brx (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  bench        20 of 20 items passed, 64 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  structure    6 of 6 items passed, 105 s
    PASS  macros       15 of 15 items passed, 142 s
    PASS  crossings    7 of 7 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 205 s
    PASS  electrical   13 of 13 items passed, 206 s
    PASS  slack        36 of 36 items passed, 209 s
    PASS  corners      11 of 11 items passed, 212 s
    PASS  power        8 of 8 items passed, 570 s
    PASS  lvs          7 of 7 items passed, 669 s
    PASS  exceptions   3 of 3 items passed, 732 s
    PASS  constrained  19 of 19 items passed, 733 s
    PASS  clocks       10 of 10 items passed, 733 s
    PASS  sdc          27 of 27 items passed, 734 s
    PASS  ir           2 of 2 items passed, 801 s
    PASS  routing      6 of 6 items passed, 872 s
    PASS  rtl          6 of 6 items passed, 873 s
    PASS  gatesim      24 of 24 items passed, 875 s
    PASS  mutants      2 of 2 items passed, 1143 s
    PASS  drc          3 of 3 items passed, 1472 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_marker_latency_cycles=788 bench_latency_spread_cycles=0 synth_cells=37629
             die_area_um2=76338 cell_area_um2=6653.1 wire_length_um=5.341e+05 power_mw=98.512
             setup_slack_ns=0.007283 hold_slack_ns=0.009927 timed_endpoints=36841
    SIGNOFF PASS gloxinia_brx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(N/A lines left out: frozen, rebuilt, antenna, faults.) The gate-level
check ran the latency run on this run's final netlist, with the
partitions as RTL: 788 cycles, spread 0.

Own checks and views
--------------------

The own checks ran on the sign-off outputs of both levels, and their
figures equal those of runs 020 and 022:

===========================================  ==========  ==========
Figure (own check)                           Run 023     Limit
===========================================  ==========  ==========
func setup, core_clk, SS (flat-timing)       +7.3 ps     0
func hold, core_clk, FF (flat-timing)        +9.1 ps     0
shift setup, scan_clk, SS (flat-timing)      +307.8 ps   0
shift hold, scan_clk, FF (flat-timing)       +9.1 ps     0
core_clk skew, SS / FF (clock-tree)          71.5 /      100 ps
                                             65.6 ps
core_clk insertion, SS / FF (clock-tree)     526.0 /     600 ps
                                             340.7 ps
Gray read pointer delay, SS (gray-bus)       232.6 ps    700 ps
SLVT share, flat (slvt-share)                4.5%        32%
coefficient loop (check-loop-count)          9 cycles    12
===========================================  ==========  ==========

flat-timing gave 56 figures, clock-tree 22 and gray-bus 34, all
passing. The scan shift simulations flushed 2,423 flops on 3 chains in
the partition and 16,176 flops on 20 chains flat at the top, the
four-state simulation found no unknown control output, and the pin order
check read 200 rows against 200 notch ports. ``make handoff`` built
every view of the integration notes' section 6 into the run's
``build/handoff/``.

The layout picture drawn from this run's final database by the flow's
picture script (``runs/023_release_top.png``) is byte for byte the one
of run 022.

.. image:: 023_release_top.png

Repeatability
=============

The run's databases were compared byte for byte with the working build
folder's runs 020 (partition) and 022 (top), which were built stage by
stage over several sessions:

=================================  =========================================
File                               Against the working build
=================================  =========================================
partition netlist, LEF, Liberty    equal
(SS, TT, FF)
partition SPEF                     equal but for the date in its header
partition routed database          differs in bytes; the views, netlist and
                                   GDS written from it are equal (GDS but
                                   for its header dates)
top clock tree, global route       equal
top routed database                equal (detailed routing at 10 threads
                                   here, at 14 in run 021)
top ECO rounds and slew stage      equal
top final database and netlist     equal
top GDS                            equal but for the dates in its library
                                   and structure headers
hand-off views: netlists, LEF,     equal (26 files)
Liberty, SDC, PHY views
hand-off SPEF, GDS                 equal but for the dates in their headers
=================================  =========================================

The GDS files were compared record by record with the dates of their
BGNLIB and BGNSTR records set to zero (a short Python reading, not
committed), the SPEF files by ``diff``, the rest by SHA-256. The top's
detailed routing reached the same database at 10 threads here as at 14
in run 021. The sign-off command's figures on both levels equal the
record of runs 020 and 022 in ``runs/signoff.csv``, which the
``record`` check of each sign-off run compared (18 and 21 items).

Release bars
============

``signoff run --release`` was run on each level's database of this run,
each with its own output folder: on the partition once its sign-off had
passed (10:49 to 11:37, at 2 cores beside the last ECO round), on the
top once its sign-off had passed (13:02 to 13:53, at 6 cores beside the
own checks and the hand-off views):

::

    signoff run --release -j 2 signoff/brx_lane.toml --out build/signoff/brx_lane_release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS brx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run --release -j 6 signoff/gloxinia_brx.toml --out build/signoff/gloxinia_brx_release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gloxinia_brx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every check of both runs passed; none failed.

Verdict
=======

Release 1.0: both levels give SIGNOFF PASS from a clean checkout, under
the release bars too, with every own check passing and the hand-off
views built. The run needed two working sessions; it is open in no
item, and the time it takes stays listed in the README.
