.. ==========================================================================
.. 024_spares.rst   Spare cells, first pass of release 1.1
.. ==========================================================================

=====================================================================
Run 024: spare cells at both levels, first pass of release 1.1
=====================================================================

Release 1.1 adds islands of spare cells at both levels for metal-only
ECOs (specification section 12.4). Run 024 is its first clean ``make
signoff``: a clone of commit 0716bc1 with an empty build folder, at 14
threads, with nothing else on the machine. The partition was signed off
with its spares. The top stopped at its clock tree stage on a spare clock
gate, and after the fix (commit 4c5ed25) the run was resumed from that
stage in the same build folder, which makes it a working run and not the
release.

Changes
=======

- ``flow/scripts/spares.tcl`` places the islands after the power grid
  and before global placement, ties every spare input to the island's
  TIELO, connects and checks the supplies, and marks the tie, its net
  and the combinational spares dont_touch.
- The stitcher and the constraint check's search for unclocked
  registers leave out ``spare_*``; the floorplan and scan check and the
  scan shift simulation check the spares apart.
- The top's band is sized with the spares' 52 um2, which adds one row
  (113 rows, die 261.306 x 292.410 um, 76,408.5 um2).
- The sign-off configurations do not list the spares under
  ``[[allow]]``. A working pass of the partition on commit 3ffc14a (at
  12 threads, with CI beside it) listed them as constant outputs, and
  the structure check failed only on ``1 [[allow]] names that match no
  finding: constant_output spare_*``, finding 0 constant outputs; its
  other 27 checks passed.

Tree and sessions
=================

The times below are from the run's log and the dates of its stage
outputs.

=====================  ====================================================
Time (UTC)             Step
=====================  ====================================================
2026-12-26 20:47:29    clean clone of commit 0716bc1 with an empty build
                       folder; ``make signoff THREADS=14`` started
20:47 to 20:51:51      partition synthesis, scan, floorplan, grid and
                       placement (the spares step takes a few seconds)
20:51 to 20:59:49      partition clock tree, global route and the shift
                       hold cells
20:59 to 21:25:21      partition detailed routing (23.7 minutes, 0
                       violations after the fourth pass)
21:25 to 21:29:32      fill, GDS and the views (one session a corner)
21:29 to 21:38:27      partition ``signoff run``: SIGNOFF PASS, 28 checks
21:38 to 21:54:49      top synthesis, scan, floorplan, grid and
                       placement (placement 10.5 minutes)
21:55                  top clock tree stage stopped: ``Error: cts.tcl,
                       105 invalid command name "NULL"``; the own checks
                       and views that ``make signoff`` runs next failed
                       on the missing top, and the run was stopped at
                       22:00
22:01:34               clone moved to commit 4c5ed25 (clock tree stage
                       only); the steps of ``make signoff`` after the
                       partition's sign-off started again at 14 threads
22:01 to 22:10         top clock tree (8.5 minutes)
22:10 to 22:55:54      top global route (44 minutes) and its repair
                       (2 minutes), 0 overflow
22:56 to 00:05:01      top detailed routing (the router 64.6 minutes),
                       5 violations left for the ECO
00:05 to 00:17          first ECO round: clock stages, func repair (426
                       cells new or resized, setup +5.7 ps at SS in its
                       own session), shift hold (3 buffers on SI pins)
00:17                  the ECO's route session stopped on its own guard:
                       ``eco: functional setup at SS went from 5.7 ps (0
                       ends) to 3.7 ps (0 ends) after the shift step``;
                       the own checks and views failed on the missing
                       top, and the run ended at 00:22
=====================  ====================================================

CI ran beside the detailed routing from 23:36 to 23:49 (8 threads), so
that stage's time is a little long.

The clock tree stage takes every clock gate off the tree before the tree
is built and reads the net on its GCLK pin; a spare gate's GCLK is open.
Commit 4c5ed25 leaves the spare gates, which are on no clock net, where
they are. No stage before it changed.

The ECO's guard compares functional setup after the shift step with the
func step's figure. The func step's figure (5.7 ps) is taken in its own
session, on estimated wires for the nets it changed, while the route
session reads the routed SPEF. Read back the way the route session reads
it (the same loading, in a session of its own), the func step's database
gives 3.7 ps at ``u_correlator.agree_part[226]``, exactly as the shift
step's database does, so the shift step's three hold buffers changed no
functional path and the guard compared two ways of reading one state.
Commit 8001dab adds a readback session after the func step in both ECO
rounds and makes the guard compare against it. On this run's databases
the guard then passed (3.7 ps against 3.7 ps) and the reroute of 49,220
nets started; it was stopped there, so the ECO rounds with the spares
have not been run to the end.

Partition ``brx_lane``
======================

::

    signoff 1.6d: brx_lane (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  parasitics   3 of 3 items passed, 96 s
    PASS  equiv        5 of 5 items passed, 97 s
    PASS  bench        11 of 11 items passed, 97 s
    PASS  electrical   13 of 13 items passed, 97 s
    PASS  slack        30 of 30 items passed, 99 s
    PASS  crossings    11 of 11 items passed, 104 s
    PASS  corners      11 of 11 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  lvs          7 of 7 items passed, 181 s
    PASS  routing      6 of 6 items passed, 226 s
    PASS  constrained  19 of 19 items passed, 246 s
    PASS  exceptions   3 of 3 items passed, 246 s
    PASS  clocks       13 of 13 items passed, 246 s
    PASS  sdc          23 of 23 items passed, 248 s
    PASS  mutants      2 of 2 items passed, 312 s
    PASS  power        4 of 4 items passed, 464 s
    PASS  rtl          5 of 5 items passed, 503 s
    PASS  drc          3 of 3 items passed, 509 s
    PASS  gatesim      14 of 14 items passed, 525 s
    PASS  ir           2 of 2 items passed, 528 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The partition's figures are given below beside release 1.0's (run 023,
which equals run 020). Skew and insertion are the flow's final report on
the extracted wires, the rest the sign-off command's.

======================================  ============  ============
Figure                                  Release 1.0   Run 024
======================================  ============  ============
setup, func, SS                         +7.5 ps       +7.7 ps
hold, func, FF                          +14.4 ps      +17.2 ps
hold, shift, FF                         +14.0 ps      +11.0 ps
core_clk skew / insertion, SS           28.3 /        31.7 /
                                        240.7 ps      245.2 ps
lane_rclk skew / insertion, SS          27.9 /        25.2 /
                                        253.8 ps      250.6 ps
static IR drop                          0.254%        0.243%
utilization                             56.8%         57.3%
cell area                               3,568.9 um2   3,599.5 um2
placed cells                            27,426        27,680
die area                                6,679.6 um2   6,679.6 um2
power, SS                               5.460 mW      5.466 mW
wire length                             103,062 um    103,386 um
======================================  ============  ============

The cell area grew by 30.6 um2, of which the spares are 25.7 um2 (189
cells) and the rest repair, and the die stays as it was, since the
partition's core is sized from the synthesized cells. Utilization rises
by 0.5 points for the same reason. The worst shift hold moved from one
crossing end to another of the same kind: the flow's check on the
extracted wires reads 11.0 ps at ``u_buffer.u_overflow_sync.meta``
(``hold_check.rpt``), where run 020's worst, ``u_lock_sync.meta``, read
14.0 ps; the flow repairs these ends to 10 ps. The skews move by 3 ps
with the placement that the islands shift. The other figures move by
less than 1%.

Top ``gloxinia_brx``
====================

The placed top carries 19 islands (399 cells, 51.25 um2). Its stage
reports against run 021's (release 1.0's top up to detailed routing):

======================================  ============  ============
Figure                                  Release 1.0   Run 024
======================================  ============  ============
placement setup, core_clk, SS           +0.7 ps       +1.8 ps
tree setup, SS / hold, FF               +0.4 /        +0.5 /
                                        +7.4 ps       +10.0 ps
tree core_clk spread, SS (all sinks)    63.8 ps       66.4 ps
tree insertion, SS (latest register)    476.5 ps      479.8 ps
global route setup, SS / hold, FF       -0.2 /        +0.6 /
                                        +10.0 ps      +10.0 ps
global route overflow                   0             0
top utilization after global route      52.3%         52.2%
first detailed routing pass             20,579        17,905
(router violations)
router violations after detailed        25            5
routing
======================================  ============  ============

The top's figures move by no more than the repair targets allow: the
flow repairs setup to 0 and hold to 10 ps at each stage, and both levels
end near those targets in both runs. The tree's spread and latest
arrival move by about 3 ps with a placement that works around 19 fixed
islands. The ECO rounds, the slew stage, the top's sign-off and flat timing did
not run to the end, so the top's sign-off figures (setup, hold, skew and
insertion flat, IR drop, power) are not yet known for release 1.1.

Own checks
==========

The floorplan and scan check ran by hand on both placed databases of
this run with the committed script (one thread), before the run's own
step ran it again:

::

    check_floorplan: spare islands 9, 189 cells, mix inv 3, buf 2, nand2 3, nor2 3, aoi21 1, oai21 1, xor2 4, sdf 2, icg 1, tielo 1
    check_floorplan: spare flops 18, clock gates 9, inputs off the tie nets 0, flops linked to a chain 0
    check_floorplan: spare.share_pct                              0.760 limits 0.5-2.0 pass  (189 of 24880 cells)
    check_floorplan: spare.worst_reach_um                        18.091 limit  20.000 pass  at input8685 (24691 cells in 3.7 s)
    check_floorplan: 2423 scan flops, 2423 chained, 18 spare flops left out
    check_floorplan: PASS against flow/brx_lane/settings.tcl

    check_floorplan: spare islands 19, 399 cells, mix inv 4, buf 2, nand2 3, nor2 4, aoi21 1, oai21 1, xor2 2, sdf 2, icg 1, tielo 1
    check_floorplan: spare flops 38, clock gates 19, inputs off the tie nets 0, flops linked to a chain 0
    check_floorplan: spare.share_pct                              0.968 limits 0.5-2.0 pass  (399 of 41213 cells)
    check_floorplan: spare.worst_reach_um                        18.981 limit  20.000 pass  at u_formatter.delay_data\[200\]$_DFF_P_ (40614 cells in 3.5 s)
    check_floorplan: spare reach leaves out 200 cells in fence regions (lane_buffers_01 100, lane_buffers_23 100)
    check_floorplan: 6484 scan flops, 6484 chained, 38 spare flops left out
    check_floorplan: PASS against flow/gloxinia_brx/settings.tcl

After the top stopped, the resumed run went through the own checks and
views as ``make signoff`` does (00:17 to 00:22). These passed:

::

    signoff: check-floorplan
    check_floorplan: 2423 scan flops, 2423 chained, 18 spare flops left out
    check_floorplan: PASS against flow/brx_lane/settings.tcl
    signoff: check-floorplan-top
    check_floorplan: 6484 scan flops, 6484 chained, 38 spare flops left out
    check_floorplan: PASS against flow/gloxinia_brx/settings.tcl
    signoff: scan-shift-lane
    scan_shift: 2423 flops on 3 chains, 2423 scan flops in the netlist besides 18 spare flops
    scan_shift: PASS
    signoff: four-state
    four_state: PASS
    signoff: check-loop-count
    check_loop_count: PASS

Flat timing, clock tree, Gray buses, SLVT share, the top's scan shift,
the pin order and the views need the top's final database or netlist and
failed on their absence; they did not judge the spares.

The pictures of specification section 12.4 were drawn from this run's
partition final database and top placed database by
``flow/scripts/spare_marks.tcl`` and ``flow/scripts/image.py``, the
commands of ``make lane-spare-image`` and ``make top-spare-image``. The
one below is the top's routed database after detailed routing, with the
islands in red and their 20 um reach in purple (``make top-spare-image
TOP_SPARE_ODB=build/gloxinia_brx/route.odb``).

.. image:: 024_spares_top.png

Stage times
===========

The stage times of this run are given below against those quoted for a
clean run of commit 437f280 at 14 threads with nothing beside it (3 h
49 min in all), which has no record here.

======================================  ============  ============
Stage                                   Quoted        Run 024
======================================  ============  ============
partition, synthesis to sign-off        23 min        51 min
top synthesis to clock tree             11 min        16 min
                                                      (placement),
                                                      8.5 min (tree)
top global route and repair             50 min        46 min
top detailed routing                    29 min        69 min (CI beside it for 13 min)
ECO first round                         36 min        stopped after
                                                      12 min (guard)
ECO last round                          28 min        not reached
slew stage, fill and GDS                18 min        not reached
top sign-off                            14 min        not reached
own checks                              16 min        not reached
views                                   5 min         not reached
======================================  ============  ============

The partition's detailed routing alone took 23.7 minutes here, at 14
threads with nothing beside it (run 023's at 4 threads: 45.6 minutes),
so the quoted 23 minutes for the partition were not reached. Its first
pass met 4,101 violations against 3,845 without the spares, and it
needed a fourth pass to reach 0 where run 023 needed three.
The top's detailed routing took 69 minutes against the quoted 29, as
in run 021 (60 minutes at 14 threads, 25 violations), and ended with 5
violations. With the stages finished and release 1.0's ECO, slew and
sign-off times (run 023: 88, 78 and 43 minutes, fill and GDS 3, sign-off
24, own checks 31, views 10), a
clean run would take about 7 h 50 min; with the quoted times for the
stages not yet run, about 5 h 10 min. The stages that set the time are
the top's detailed routing and the ECO rounds, which route every net
again.

Verdict
=======

Open. The partition is signed off with its spares (SIGNOFF PASS, 28
checks, record 19 of 19), and both placed levels pass the floorplan and
scan check with the spares checked apart. The top reached detailed
routing with 5 violations and stopped in its first ECO round on the
guard that commit 8001dab corrects. Release 1.1 needs one uninterrupted
``make signoff`` of the landed commit, and whether it ends within 6 h is
not yet shown.
