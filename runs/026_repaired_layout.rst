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
which no layout stage reads). The run also tried ECO rounds that route
only the nets that they change, which failed and were taken back, and an
ECO clock step that may delay the earlier branches when the latest sink
already stands past its cap, which stays.

Tree and sessions
=================

The run was made in the working tree on a new machine, with an empty
build folder, at 14 threads. The partition was built from 14:52 UTC on
2026-12-27, before any change of this session was committed; none of
the session's commits touches an input of its stages (its RTL, flow,
settings and constraints), so it was built from the inputs of the
commit that carries this record. The top was built from 15:39 on with
the RTL and flow of commit c4a3e5c. Its stages up to detailed routing
have the same inputs in the commit of this record; its ECO script and
``top.mk`` were taken back to those of run 025 afterwards (commit
c4dc931), for the reasons given below. The stages ran as ``make
lane-gds lane-abstract`` and ``make top-gds``, and each ``signoff run`` and own check was started by hand in its own output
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
17:45 to 18:03          first ECO round's incremental reroute of 958 nets,
                        446 of them ``scan_en`` leaf nets near changed
                        cells: stopped on DRT-1231 (``_63338_/CON``)
18:03 to 18:40          second attempt with that net open: 11,875, then
                        4,481 violations, stopped on DRT-1231
                        (``u_correlator.previous[90]/SI``) in the third
                        iteration
18:40 to 19:38          third attempt, every net routed again from its
                        guides: 22,249, 7,131, 6,491, 4,301, 4,243, then
                        4,242 violations in iterations 5 to 8; the stage
                        then failed (below)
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

Constraint check
================

``flow/scripts/checks.tcl`` now fails on every unconstrained endpoint in
both modes. Run by hand on this run's partition placement
(``place.odb``), it reported 0 unconstrained endpoints in func and in
shift and passed. It was then run on a copy of the partition's SDC that
adds ``set_case_analysis 1 [get_ports scan_en]`` in shift mode, as the
shift constraints did before commit aa722e0:

::

    checks: 2199 unconstrained endpoints in shift mode
    checks: unconstrained {scan_out[0]} {scan_out[1]} {entry_data[21]$_SDFF_PP0_/SI} ...
    checks: FAIL 2199 unconstrained endpoints in shift mode

The script of the previous commit passed the same input and counted the
endpoints as gated:

::

    checks: 2199 endpoints behind clock gates untimed by OpenSTA in shift mode
    checks: shift mode clean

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

First ECO round
===============

The round's repairs met their targets on the routed wires:

::

    eco_func.rpt
    state    corner check    WNS (ps)     TNS (ps)  failing
    before   SS     setup       -39.7       -343.1       45
    before   FF     hold          4.6          0.0        0
    after    SS     setup         5.2          0.0        0
    after    FF     hold         10.0          0.0        0

    eco_shift.rpt
    before   SS     hold        -27.0        -51.4        3
    before   FF     hold         -2.5         -2.5        1
    after    SS     hold         12.5          0.0        0
    after    FF     hold         10.0          0.0        0

Commit c4a3e5c had the ECO rounds route only the nets that they change,
together with the ``scan_en`` leaf nets that have a pin within 10 um of a
changed cell, because the DRT-1231 stops of runs 017 and 025 were all at
SE pins of untouched scan flops. The router stopped anyway, on other
kinds of pin:

::

    [ERROR DRT-1231] Pin _63338_/CON does not have access point
    eco: detailed routing attempt 1 stopped on 1 pins without access, and their nets _06766_ are routed again
    [ERROR DRT-1231] Pin u_correlator.previous\[90\]$_DFF_P_/SI does not have access point
    eco: detailed routing attempt 2 stopped on 1 pins without access, and their nets net13669 are routed again
    eco: 48835 nets lose their wires and are routed again from their guides
    eco: 4242 router violations, 0 antenna nets

The two pins belong to an FAx1 and a scan flop that the ECO did not
touch, 3.4 um and 1.6 um from new hold buffers (``hold15884`` and
``hold15903``). Run 025's two stops were at 4.6 and 5.3 um from new hold
buffers, so all four lie within 5.3 um of a new cell. Opening every net
of the cells within 3 um of the 256 changed cells would open 24,965 of
the 48,835 nets (a count on ``eco_shift.odb``), so that rule saves little
against routing every net.

The fallback attempt then routed every net from its guides and stopped
improving at 4,242 violations: 2,145 shorts, 1,135 end-of-line keep-outs
and 451 metal spacings, 1,151 of them on M2 and 1,581 on M3, and 1,957
naming a ``scan_en`` leaf net. Run 025's first round gave new guides only
to the nets of its changed cells and ended at 0. Here the 446 ``scan_en``
leaf nets, with up to 16 loads each, also got new guides from a global
route of the rerouted nets alone, since a session that starts from the
routed database holds no other global routes, so their guides ignore
the other nets' congestion. That is the likely cause of the violations.
It was not tested.

The stage then failed with ``invalid command name "ort_file"`` at the
end of the script. ``eco.tcl`` had been edited at 18:50, while this
session was reading it (commit 1df338d), and OpenROAD reads a script
command by command, so the lines after the router loop were read at
shifted offsets. That edit is what ended the stage. Commit c4dc931 takes
the ECO script back to run 025's, so the top must be run again from its
ECO stage, about 3 hours to the top's sign-off at run 025's pace.

Layout picture
==============

The routed top before the ECO (``route.odb``), drawn by the flow's
picture script: partitions, SRAM corner and band.

.. image:: 026_top_route.png

Not run
=======

The top's ECO rounds did not end, so the slew stage, fill and GDS, the
top's sign-off, flat timing, the clock tree, Gray bus and SLVT checks,
the top's floorplan and scan shift checks, the pin order check and
``make handoff`` did not run on this layout. The IR drop with the new
feed points (28 VSS points) is therefore not measured. The partition's
floorplan, scan shift, four-state and loop count checks passed.
