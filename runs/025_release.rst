.. ==========================================================================
.. 025_release.rst   Release 1.1: make signoff in one run
.. ==========================================================================

=====================================================================
Run 025: release 1.1, one ``make signoff`` from a clean checkout
=====================================================================

Release 1.1 adds the spare cell islands of specification section 12.4 at
both levels. Run 025 is one ``make signoff`` of commit 436b8ad from a
clean clone with an empty build folder, at 14 threads, with nothing else
on the machine, started at the beginning of a working session and not
stopped or resumed.

Tree and sessions
=================

The clone stood in a folder of its own beside the locked limits, with
its build folder linked to a folder of its own. The times below are from
the run's log and the dates of its stage outputs.

=====================  ====================================================
Time (UTC)             Step
=====================  ====================================================
2026-12-27 01:25:03    clean clone of commit 436b8ad with an empty build
                       folder; ``make signoff THREADS=14`` started
01:25 to 01:30:10      partition synthesis, scan, floorplan, grid and
                       placement
01:30 to 01:38:42      partition clock tree (3.4 minutes), global route
                       (4.1) and the shift hold cells (1.0)
01:38 to 02:05:54      partition detailed routing (27.2 minutes)
02:05 to 02:09:30      fill, GDS and the views (one session a corner)
02:09 to 02:17:43      partition ``signoff run``: SIGNOFF PASS, 28 checks
02:17 to 02:33:44      top synthesis (4 minutes), scan, floorplan, grid
                       (2 minutes) and placement (9.9 minutes)
02:33 to 02:42:13      top clock tree (8.5 minutes)
02:42 to 03:28:53      top global route (44.8 minutes) and its repair
                       (1.8 minutes), 0 overflow
03:28 to 04:36:05      top detailed routing (67.2 minutes), 5 router
                       violations left for the ECO
04:36 to 04:50         first ECO round: clock stages (0 added), func
                       repair (426 cells), func readback (setup +3.7 ps
                       at SS), shift hold (3 cells), guard passed
04:50 to 05:59:34      first ECO round's reroute of 49,220 nets from
                       their guides: 0 router violations, 0 antenna nets
                       (the round 83.5 minutes)
05:59 to 06:15         last ECO round: slew repair on extracted wires (10
                       drivers, 11 sized up, 6 nets split), func repair
                       (67 cells, readback setup +6.7 ps at SS), shift
                       step (9 cells), reroute of 143 nets
06:15 on               the reroute's first attempt stopped on one pin
                       without access (DRT-1231) on the untouched net
                       ``scan_en_leaf_430_net_4``; the flow routed that
                       net again too, in a second attempt
=====================  ====================================================

This record was written while the run went on, at 06:45 UTC (5 h 20
minutes in), and is completed when the run ends.

Partition ``brx_lane``
======================

::

    signoff 1.6d: brx_lane (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  bench        11 of 11 items passed, 74 s
    PASS  placement    4 of 4 items passed, 77 s
    PASS  equiv        5 of 5 items passed, 91 s
    PASS  parasitics   3 of 3 items passed, 95 s
    PASS  crossings    11 of 11 items passed, 95 s
    PASS  electrical   13 of 13 items passed, 96 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  slack        30 of 30 items passed, 97 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  corners      11 of 11 items passed, 100 s
    PASS  lvs          7 of 7 items passed, 175 s
    PASS  routing      6 of 6 items passed, 217 s
    PASS  exceptions   3 of 3 items passed, 255 s
    PASS  constrained  19 of 19 items passed, 255 s
    PASS  clocks       13 of 13 items passed, 255 s
    PASS  sdc          23 of 23 items passed, 256 s
    PASS  power        4 of 4 items passed, 412 s
    PASS  mutants      2 of 2 items passed, 463 s
    PASS  gatesim      14 of 14 items passed, 468 s
    PASS  rtl          5 of 5 items passed, 481 s
    PASS  ir           2 of 2 items passed, 490 s
    PASS  drc          3 of 3 items passed, 490 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal run 024's (setup +7.7 ps at SS, hold +11.0 ps in
shift at FF, 3,599.5 um2 of cells, 5.466 mW): the routed and final
databases, the LEF and the Liberty views are byte for byte those of run
024 (compared by MD5); the GDS files differ and were not compared
further. The bench ran ``core_reset_marker`` among its runs.

Top ``gloxinia_brx`` up to the ECO rounds
=========================================

The top's clock tree, global route (unrepaired and repaired) and routed
databases are byte for byte run 024's (MD5). Its first ECO round is the
first to run through the readback guard of commit 8001dab:

::

    eco_route.rpt (after the shift step, before the reroute)
    state    corner check    WNS (ps)     TNS (ps)  failing
    repaired SS     setup         3.7          0.0        0
    repaired SS     hold         26.6          0.0        0
    repaired FF     setup       196.1          0.0        0
    repaired FF     hold         10.0          0.0        0

    eco_last_readback.rpt (last round, func step read back)
    state    corner check    WNS (ps)     TNS (ps)  failing
    readback SS     setup         6.7          0.0        0
    readback SS     hold         26.5          0.0        0
    readback FF     setup       200.6          0.0        0
    readback FF     hold         10.0          0.0        0

Stage times
===========

Against the times quoted for a clean run of commit 437f280 at 14
threads (no record of that run is in ``runs/``) and against release
1.0's own runs (no spares):

==================================  ==========  ==========  ===============
Stage                               Quoted      Run 025     Release 1.0
==================================  ==========  ==========  ===============
partition, synthesis to sign-off    23 min      52.7 min    77 min to GDS
                                                            (run 023, 4
                                                            threads)
top synthesis to clock tree         11 min      24.4 min    placement 11,
                                                            tree 10 min
                                                            (run 023, 4
                                                            threads)
top global route and repair         50 min      46.7 min    81 and 3 min
                                                            (run 023, 4
                                                            threads)
top detailed route                  29 min      67.2 min    60 min (run
                                    (25 viol.)  (5 viol.)   021, 14
                                                            threads)
ECO first round                     36 min      83.5 min    88 min (run
                                                            023)
ECO last round                      28 min      running     78 min (run
                                                            023)
==================================  ==========  ==========  ===============
