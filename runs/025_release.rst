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
06:15 to about 06:40   the reroute's first attempt stopped in its first
                       iteration on one pin without access (DRT-1231),
                       the SE pin of an untouched scan flop on
                       ``scan_en_leaf_430_net_4``; the flow opened that
                       net too and ran the router again
about 06:40 to 07:01   second attempt: 1,520, then 67 violations, then
                       DRT-1231 in the third iteration on another
                       untouched SE pin (``scan_en_leaf_435_net_5``)
07:01 to 07:45:29      third attempt: 1,579, 129, 91, then 51 violations
                       through the last two iterations; the round ended
                       with 51 router violations and 0 antenna nets
                       (the round 106 minutes)
07:45 to 07:48:28      slew stage: 0 pins over the limit, no net changed
07:48 to 07:50:58      fill, final database and GDS
07:51 to 08:18:20      top ``signoff run``: SIGNOFF PASS, 30 checks
08:18 to               the own checks on the sign-off outputs
=====================  ====================================================

The run was past 6 h before its last ECO round ended. So that the
release bars could be judged within the working session, the
partition's ``signoff run --release`` ran beside the top's last ECO round
and sign-off from 07:02 on at one core (``-j 1``), and the top's from
08:20 on at four cores (``-j 4``) beside the own checks, each with its
own output folder. The stage times from 07:02 on are therefore a little
long.

This record was written while the run went on, at 06:45, 08:25 and
08:55 UTC; its last part says what had not ended by then.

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

Top ``gloxinia_brx`` sign-off
=============================

The top's ``signoff run`` (07:51 to 08:18) on the final database and GDS
of this run, with the spares, on the current testbench file:

::

    signoff 1.6d: gloxinia_brx (block, asap7)
    PASS  lock        2 of 2 items passed, 0 s
    PASS  design      14 of 14 items passed, 8 s
    PASS  placement   4 of 4 items passed, 49 s
    PASS  bench       20 of 20 items passed, 66 s
    PASS  size        2 of 2 items passed, 71 s
    PASS  grid        7 of 7 items passed, 98 s
    PASS  structure   6 of 6 items passed, 113 s
    PASS  macros      15 of 15 items passed, 160 s
    PASS  equiv       6 of 6 items passed, 166 s
    PASS  coverage    3 of 3 items passed, 167 s
    PASS  crossings   7 of 7 items passed, 174 s
    PASS  electrical  13 of 13 items passed, 212 s
    PASS  parasitics  3 of 3 items passed, 214 s
    PASS  slack       36 of 36 items passed, 222 s
    PASS  corners     11 of 11 items passed, 231 s
    PASS  power       8 of 8 items passed, 636 s
    PASS  lvs         7 of 7 items passed, 770 s
    PASS  routing     6 of 6 items passed, 775 s
    PASS  exceptions  3 of 3 items passed, 866 s
    PASS  clocks      10 of 10 items passed, 867 s
    PASS  constrained 19 of 19 items passed, 867 s
    PASS  sdc         27 of 27 items passed, 867 s
    PASS  rtl         6 of 6 items passed, 988 s
    PASS  ir          2 of 2 items passed, 1024 s
    PASS  gatesim     24 of 24 items passed, 1060 s
    PASS  mutants     2 of 2 items passed, 1258 s
    PASS  drc         3 of 3 items passed, 1639 s
    PASS  levels      1 of 1 items passed, 0 s
    PASS  goals       3 of 3 items passed, 0 s
    PASS  record      21 of 21 items passed, 0 s
    figures: bench_marker_latency_cycles=788 bench_latency_spread_cycles=0 synth_cells=37629
             die_area_um2=76408 cell_area_um2=6679 wire_length_um=5.263e+05 power_mw=98.343
             setup_slack_ns=0.006559 hold_slack_ns=0.009963 timed_endpoints=36835
    SIGNOFF PASS gloxinia_brx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(N/A lines left out.) The gate-level check ran the latency run on this
run's final netlist: 788 cycles, spread 0.

The last ECO round's router ended with 51 violations in its own report
(``eco_last_drc.rpt``: 28 metal spacing, 10 shorts, 6 cut spacing, 6
end-of-line keep-out, 1 end-of-line spacing), many of them between the
``core_clk`` trunk nets, which carry a non-default rule, and the rails.
The sign-off command's routing check on the same final database found 0
rule violations, 0 shorts and 0 opens of 50,181 signal nets, and its drc
(the kit's deck on the GDS) and lvs checks passed. The ECO rounds of
runs 021 to 023 had ended with 0 router violations. Why the router's
count and the sign-off reading differ here is not found; the flow
carries the router's count to the slew stage without stopping on it.

Figures against release 1.0
===========================

Release 1.0's figures are runs 020 (partition) and 022 (top), which run
023 rebuilt byte for byte. Slack, area, power and IR drop are the
sign-off command's; the top's tree figures are the flow's final report
on the extracted wires.

======================================  ============  ============
Figure                                  Release 1.0   Run 025
======================================  ============  ============
partition setup, func, SS               +7.5 ps       +7.7 ps
partition hold, func, FF                +14.4 ps      +17.2 ps
partition hold, shift, FF               +14.0 ps      +11.0 ps
partition IR drop                       0.254%        0.243%
partition cell area                     3,568.9 um2   3,599.5 um2
partition utilization, die              56.8%,        57.3%,
                                        6,679.6 um2   6,679.6 um2
partition power, SS                     5.460 mW      5.466 mW
top setup, func, SS                     +7.3 ps       +6.6 ps
top hold, func, FF                      +9.9 ps       +10.0 ps
top worst slew, SS                      311.1 ps      316.9 ps
top IR drop, VDD / VSS                  1.88% /       1.82% /
                                        1.64%         1.89%
top cell area                           6,653.1 um2   6,679.0 um2
top cells (no taps, no fill)            45,919        46,291
top utilization                         52.5%         52.5%
top die area                            76,338 um2    76,408 um2
top power                               98.51 mW      98.34 mW
top wire length                         534,096 um    526,299 um
======================================  ============  ============

The partition's figures are run 024's and are explained in its record.
At the top the spares add 51.25 um2 of cells and one row of the band
(70.6 um2 of die); the rest of the area change is repair. Setup at SS
moves by 0.7 ps and hold by 0.1 ps, within what the ECO's repair targets
leave (setup to 5 ps, hold to 10 ps). The worst slew is on another pin,
under the 320 ps limit. VSS drop rises from 1.64% to 1.89% (limit 2.5%)
and VDD drop falls from 1.88% to 1.82%; the worst VSS point is at
``wire15520`` (258.6, 180.4 um), at the east edge of the band. The cause
of the VSS change was not examined. Wire length falls by 1.5% after the
first ECO round's reroute of every net.

Own checks
==========

``make signoff`` ran the own checks on the sign-off outputs from 08:18
on. Flat timing of the top with all four placements of the partition
passed in both modes at SS and FF (56 figures):

===========================================  ============  ============  ==========
Figure (own check)                           Release 1.0   Run 025       Limit
===========================================  ============  ============  ==========
func setup, core_clk, SS (flat-timing)       +7.3 ps       +6.6 ps       0
func hold, core_clk, FF (flat-timing)        +9.1 ps       +9.8 ps       0
shift setup, scan_clk, SS (flat-timing)      +307.8 ps     +251.3 ps     0
shift hold, scan_clk, FF (flat-timing)       +9.1 ps       +9.8 ps       0
core_clk skew, SS (clock-tree)               71.5 ps       163.0 ps      100 ps
core_clk skew, FF (clock-tree)               65.6 ps       141.4 ps      100 ps
core_clk insertion, SS (clock-tree)          526.0 ps      576.0 ps      600 ps
core_clk insertion, FF (clock-tree)          340.7 ps      390.1 ps      600 ps
lane_rclk skew, SS (clock-tree)              -             29.4 ps       80 ps
Gray read pointer delay, SS (gray-bus)       232.6 ps      205.4 ps      700 ps
SLVT share, flat (slvt-share)                4.5%          4.5%          32%
===========================================  ============  ============  ==========

The clock tree check failed: ``core_clk`` spreads over 163.0 ps at SS
and 141.4 ps at FF over all 12,091 sinks, against 100 ps, so ``make
signoff`` cannot end with every own check passing and release 1.1 is
not made by this run. The latest sinks are in ``u_lane2``
(``u_lane2/u_ffe.products[402]``, 576.0 ps at SS). The ECO's clock step
(``eco_clock.rpt``) read ``u_lane2``'s partition pin at 374.3 ps at SS
on the routed wires, against 236.0 to 243.0 ps for the other three
partitions; in release 1.0 it read 294.9 ps there. At the tree stage the
two runs estimated that pin alike (240.4 ps in run 025, 240.9 ps in
release 1.0, ``cts_balance.rpt``), so the 80 ps come with the routing of
the ``u_lane2`` branch, which is not yet traced to a net or layer. The
clock step balances only by adding stages ahead of the earlier sinks,
and adds none where the latest sink would pass 570 ps; with
``u_lane2``'s latest sink at 593.4 ps already it added nothing (release
1.0: 8 stages, 90.9 ps to 69.8 ps estimated). The flat timing passes
with this spread, since the paths into and out of ``u_lane2`` have the
slack shown above.

The other own checks that had run when this record was last written
passed: gray-bus and slvt-share (above), the floorplan and scan check at
both levels, the scan shift simulations (2,423 flops on 3 chains in the
partition besides its 18 spare flops; 16,176 flops on 20 chains flat at
the top besides 110 spare flops, the top's first run with spares) and
the four-state simulation, and then the loop count and the pin order
check (200 rows against the integration notes). ``make handoff`` then
built the views into the run's ``build/handoff/``, and ``make signoff``
ended at 09:03:34 with ``signoff: failed: clock-tree`` and exit status
2, 7 h 38 min after its start.

Shift setup fell from +307.8 to +251.3 ps: the worst path runs from the
``scan_en`` port through ``wire16722`` and ``wire16721``, two of the
buffers that the last ECO round's shift step put on the ``scan_en``
trunk (60 and 99 ps), to ``u_lane0``'s falling-edge capture flops.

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
ECO last round                      28 min      105.9 min   78 min (run
                                    (0 viol.)   (51 viol.)  023)
slew stage, fill and GDS            18 min      5.5 min     46 min (run
                                                            023)
top sign-off                        14 min      27.4 min    24 min (run
                                                            023)
==================================  ==========  ==========  ===============

From the start to the top's SIGNOFF PASS the run took 6 h 53 min
(01:25:03 to 08:18:20), against the 6 h target, and the own checks and
the views came after that. Three stages make most of the time: the
top's detailed routing (67.2 minutes), the first ECO round (83.5, of
which 69 are the reroute of every net from its guides) and the last ECO
round (105.9, of which about 90 are three router attempts, two of them
stopped by DRT-1231). None of the three comes from the spares: release
1.0's runs without spares took 60 minutes to route the top (run 021)
and 88 and 78 minutes for the ECO rounds (run 023), and both DRT-1231
stops of this run fell on SE pins of scan flops that no ECO step had
touched, as in runs 017, 018 and 021. Those two flops stood 5.3 um and
4.6 um from hold buffers that the last round's func step had added
(read from ``eco_last_shift.odb`` by a short OpenROAD script, not
committed), and their cells were locked during legalization, so they
did not move. The times quoted for commit 437f280 (23 minutes for the
partition, 29 for the top's detailed routing, 36 and 28 for the ECO
rounds) were not reached by this run or by any run on record here; the
partition's detailed routing alone took 27.2 minutes.

Layout picture
==============

The spare islands and their 20 um reach over this run's final top
database, drawn by ``make top-spare-image`` (``runs/025_release_top.png``):
ten islands in the band, nine in the corner region, the partitions and
the SRAMs beside them.

.. image:: 025_release_top.png

Release bars
============

``signoff run --release`` on the partition, started at 07:02 at one
core with its own output folder, ended at 08:45:45 with SIGNOFF PASS
(28 checks, record 19 of 19, lock 2 of 2):

::

    signoff run --release -j 1 signoff/brx_lane.toml --out build/signoff/brx_lane_release
    SIGNOFF PASS brx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's, started at 08:20 at four cores, had not ended at 09:08 UTC;
the 24 checks that it had reported by then passed. Its verdict is not
on record.

Verdict
=======

Run 025 is one uninterrupted clean ``make signoff`` of commit 436b8ad.
Both levels give SIGNOFF PASS with the spare cells (28 and 30 checks,
record 19 of 19 and 21 of 21), and flat timing of all four placements
passes in both modes at SS and FF. Release 1.1 is not made by it: the
own clock tree check fails on ``core_clk`` flat skew (163.0 ps at SS,
141.4 ps at FF, against 100 ps), and the run took 6 h 53 min to the
top's sign-off, against 6 h. The skew comes from ``u_lane2``'s routed
clock branch, 80 ps later than in release 1.0, which the ECO's clock
step does not balance once the latest sink is past 570 ps; the time
comes from the top's detailed routing and the two ECO rounds' routing.
