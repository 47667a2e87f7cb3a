.. ==========================================================================
.. 027_repaired_top.rst   The repaired layout's top, ECO rounds to sign-off
.. ==========================================================================

=====================================================================
Run 027: the repaired layout's top, ECO rounds to sign-off
=====================================================================

Run 027 takes the top of run 026 (``runs/026_repaired_layout.rst``) from
its routed database through the ECO rounds, the slew stage, fill and GDS
to the sign-off command, and then runs the own checks and ``make
handoff``. Run 026 had stopped in its first ECO round. Two stages were
added during the run, each after the stage before it had shown the
fault that it mends: a reroute stage after the last ECO round (commit
f72147f) and a threshold swap stage after the slew stage (commit
531065b).

Tree and sessions
=================

The run was made in the working tree, in run 026's build folder on the
same machine, at 14 threads, from 20:14 UTC on 2026-12-27. ``make
signoff-top`` found every top stage up to detailed routing with its
inputs unchanged (the stamps are run 026's; commit c954498 has the same
stage inputs as the RTL and flow that built them) and started at the ECO
stage, with the ECO scripts of commit c954498, which are run 025's. The
partition was not built again, since no input of its stages changed
after run 026, whose partition sign-off (SIGNOFF PASS, 28 checks, also
under ``--release``) and own checks stand for it.

The run was stopped twice and started again with ``make signoff-top``,
which went on from the first stage whose inputs had changed: at 22:52,
in the slew stage, when the reroute stage was added, and at 00:43, in
the sign-off command, when the threshold swap stage was added (the
sign-off of the unswapped layout had failed its slack check by then). So
this is not one ``make signoff`` run and makes no release. The reroute
stage ran with the script of commit f72147f; commit 531065b changed only
its comment. The swap stage ran first by ``make top-eco-vt`` while the sign-off of
the unswapped layout was still running: its first start, at 00:31, took the worst slack of
one path group only (+74.1 ps, a scan output) and swapped nothing, so it
was stopped in its shift check, mended to take the worst over every
group, and started again at 00:36; the script so mended is commit
531065b's.

======================  ===================================================
Time (UTC)              Step
======================  ===================================================
20:14 to 20:25          first ECO round: extraction, clock stages (8
                        added), func repair (243 cells), readback, shift
                        hold (5 cells)
20:25 to 21:27          first round's reroute of every net from its guides
                        (49,283 nets): 0 router violations
21:27 to 21:38          last round: extraction, slew and func repair (72
                        cells), readback, shift step (9 cells)
21:38 to 22:41          last round's reroute of 146 nets: two attempts
                        stopped on DRT-1231, the third ended at 1,605
                        router violations
22:52 to 23:45          reroute stage (commit f72147f): every net routed
                        again from its guides (49,857 nets), 0 router
                        violations
23:45 to 00:25          slew stage (4 buffers, its reroute 151 to 0
                        violations), fill, GDS, and the sign-off command,
                        stopped at 00:43 after its slack check failed
00:36 to 00:43          threshold swap stage (commit 531065b): 41 cells
                        to SLVT
00:43 to 01:09          fill, GDS and the top's sign-off (record check
                        failed, below)
01:10 to 01:38          ``signoff run --record``: SIGNOFF PASS
======================  ===================================================

ECO rounds
==========

The clock step and the first round's repairs are run 026's again, on the
same routed database, and gave the same figures (``eco_clock.rpt``: the
spread over all sinks 118.9 ps at SS before, 83.9 ps estimated with 8
stages; ``eco_func.rpt``: setup -39.7 to +5.2 ps at SS, hold +4.6 to
+10.0 ps at FF; ``eco_shift.rpt``: hold -27.0 to +12.5 ps at SS and
-2.5 to +10.0 ps at FF). With run 025's ECO routing the first round
routed every net again from its guides and ended at 0 router violations
(17,433 after the first iteration).

The last round read those wires at setup +0.9 ps (SS) and hold +1.5 ps
(FF), so the reroute had moved them by 4.3 and 8.5 ps. It repaired them
to +6.0 and +10.0 ps (``eco_last_readback.rpt``): its slew repair sized
up 17, 5 and 4 drivers in three passes and split 10 of the 13 nets still
over the limit, and 72 cells were new or resized in func, 9 in shift. Its reroute of the 146 nets of those cells stopped on
DRT-1231 twice, at ``mk_seq[53]$_DFF_P_/SE`` and at ``_63338_/CON``, the
adder pin that also stopped run 026's first round, and its third
attempt ended at 1,605 violations, unchanged over its last five
iterations (3,725, 1,722, 1,655, 1,608, then 1,605 five times):

::

    eco: detailed routing attempt 1 stopped on 1 pins without access, and their nets scan_en_leaf_310_net_0 are routed again
    eco: detailed routing attempt 2 stopped on 1 pins without access, and their nets _06766_ are routed again
    eco: 1605 router violations, 0 antenna nets

Of the 1,605 (781 shorts, 450 end-of-line keep-outs, 166 metal spacing,
96 end-of-line spacing, 88 cut spacing, 24 cut shorts; 874 of them on
M2 and M3), 489 name only rerouted nets, 1,098 a rerouted and an
untouched net, and 18 no rerouted net (counted on ``eco_last.odb`` by a
short OpenROAD script, not committed). The most name new nets of that
round, and the densest lie in the gap west of ``u_lane2`` and
``u_lane3``: one new two-pin net shorts another at 22 points along one
M3 track, from y = 87.7 to 171.5 um. A probe loaded every net's guides
into the global router (``read_guides``), opened six of the worst nets
and routed them again incrementally: their new guides had the same
extent and layers, since the global router sees no overflow there, and a
plain global route of the routed database left the guides of seven of
those nets as they were. So new
guides would not mend the reroute, and the reroute stage routes every
net again from its guides when the last round's report holds any
violation. Here it ended at 0 violations (17,842 after the first
iteration, then 3,145, 2,248, 70, 29, 15, 14, 14 and 0).

Routing every net again moved timing once more: the threshold swap
stage read setup at -0.5 ps at SS on the slew stage's extracted wires,
and the sign-off command's slack check on that layout (before the swap)
failed by the same figure:

::

    FAIL  slack        35 of 36 items passed, 207 s
          fail setup/func/SS: -0.000476 ns (at least 0), result_first$_DFF_P_/QN to u_correlator.u_gate.u_icg_clone68/ENA; 2 of 14885 endpoints miss, by 0.000525 ns in all

Every other check of that sign-off run that had ended passed, the IR
drop with the 28 VSS feed points among them (1.81% VDD, 1.63% VSS); its
drc, mutants and record checks had not run when it was stopped.

Threshold swap
==============

The stage's footprint comparison was run once by hand on pairs of the
kit's masters (a short OpenROAD script that evaluates the stage's
procedure, not committed): it accepts BUFx2, INVx1 and FAx1 against
their SLVT flavours and rejects BUFx2 against BUFx4 and NAND2x1 against
NOR2x1, for which the stage stops.

The swap stage swapped the cells of the paths under 5 ps at SS to the
SLVT flavour of the same cell, which keeps every wire:

::

    eco_vt: pass 1, 41 cells swapped to SLVT, setup at SS 6.2 ps
    eco_vt: setup at SS -0.5 -> 6.2 ps, hold at FF 8.5 -> 8.5 ps, 41 cells swapped
    eco_vt: shift check, setup at SS 654.5 ps, hold at FF 8.5 ps

Sign-off
========

``make signoff-top`` ran the sign-off command on the swapped layout
(00:46 to 01:09):

::

    PASS  slack        36 of 36 items passed, 282 s
    PASS  lvs          7 of 7 items passed, 618 s
    PASS  power        8 of 8 items passed, 631 s
    PASS  routing      6 of 6 items passed, 760 s
    PASS  ir           2 of 2 items passed, 831 s
    PASS  gatesim      24 of 24 items passed, 875 s
    PASS  mutants      2 of 2 items passed, 1206 s
    PASS  drc          3 of 3 items passed, 1376 s
    FAIL  record       20 of 21 items passed, 0 s
            fail wire_length_um: 5.1831e+05, recorded as 5.341e+05 (within 1.07e+04)
    figures: ... synth_cells=37644 die_area_um2=76479 core_area_um2=75287 cell_area_um2=6665
             wire_length_um=5.1831e+05 power_mw=98.467 ...
    SIGNOFF FAIL gloxinia_brx (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

(The other 21 checks passed; lines left out.) Every check of the layout
passed; the record check failed because the wire length, 518,307 um, is
3.0% under the figure recorded in ``runs/signoff.csv`` for release 1.0
(534,096 um; run 025's 526,299 um was within 2%). The two reroutes of
every net in this run shortened it. The sign-off command's rule for a
change that moves the main figures is a run with ``--record`` and the
file committed, so ``signoff run signoff/gloxinia_brx.toml --record``
ran on the same build outputs in a folder of its own
(``build/signoff/gloxinia_brx_record``, 01:10 to 01:38):

::

    PASS  slack        36 of 36 items passed, 244 s
    PASS  mutants      2 of 2 items passed, 1300 s
    PASS  drc          3 of 3 items passed, 1605 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gloxinia_brx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the plain run's. ``signoff run --release`` then ran
on the same outputs in a folder of its own
(``build/signoff/gloxinia_brx_release``, 01:40 to 02:16, beside a CI
run), against the new figures in ``runs/signoff.csv``:

::

    PASS  slack        36 of 36 items passed, 474 s
    PASS  drc          3 of 3 items passed, 2060 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gloxinia_brx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of the sign-off run (``report.json``):

======================================  ============  ============
Figure                                  Run 025       Run 027
======================================  ============  ============
setup, func, SS                         +6.6 ps       +4.9 ps
hold, func and shift, FF                +10.0 ps      +8.5 ps
worst slew, SS (limit 320 ps)           316.9 ps      317.5 ps
IR drop, VDD / VSS (limit 2.5%)         1.82% /       1.81% /
                                        1.89%         1.63%
VSS feed points                         33            28
cell area                               6,679.0 um2   6,665.0 um2
placed cells (no taps, no fill)         46,291        46,028
die area                                76,408 um2    76,479 um2
power                                   98.34 mW      98.47 mW
wire length                             526,299 um    518,307 um
routing rules, shorts, opens            0, 0, 0       0, 0, 0
drc (kit deck on the GDS)               0             0
======================================  ============  ============

The worst VDD point is at ``output12393`` (260.0, 262.2 um) and the
worst VSS point at ``wire14792`` (258.0, 180.4 um), both at the east
edge of the band, as in run 025. Without the five VSS points that the
grid stage now leaves out over the notch, VSS drop is 1.63%, under
run 025's 1.89% with them; the two layouts differ in more than the feed
points (RTL, band rows, routing), so the change is not put down to the
points alone. The sign-off run of the unswapped layout, stopped at
00:43, read the same drop (1.81%, 1.63%).

Own checks
==========

The own checks ran by hand, each ``make`` target with
``LANE_NETLIST=build/signoff/brx_lane/layout/final.v`` and
``TOP_NETLIST=build/signoff/gloxinia_brx/layout/final.v``, on the sign-off
outputs of this run's top and run 026's partition, from 01:05 on. All of
them passed. Flat timing of the top with all four placements of the
partition (52 figures):

===========================================  ============  ============  ==========
Figure (own check)                           Run 025       Run 027       Limit
===========================================  ============  ============  ==========
func setup, core_clk, SS (flat-timing)       +6.6 ps       +3.3 ps       0
func hold, core_clk, FF (flat-timing)        +9.8 ps       +8.5 ps       0
shift setup, scan_clk, SS (flat-timing)      +251.3 ps     +226.9 ps     0
shift hold, scan_clk, FF (flat-timing)       +9.8 ps       +8.5 ps       0
core_clk skew, SS (clock-tree)               163.0 ps      84.1 ps       100 ps
core_clk skew, FF (clock-tree)               141.4 ps      74.6 ps       100 ps
core_clk insertion, SS (clock-tree)          576.0 ps      538.9 ps      600 ps
core_clk insertion, FF (clock-tree)          390.1 ps      350.8 ps      600 ps
lane_rclk skew, SS (clock-tree)              29.4 ps       29.5 ps       80 ps
Gray read pointer delay, SS (gray-bus)       205.4 ps      205.4 ps      700 ps
Gray pointer bit skew, SS (gray-bus)         -             38.0 ps       150 ps
SLVT share, top / flat (slvt-share)          -, 4.5%       3.2%, 4.5%    32%
===========================================  ============  ============  ==========

``core_clk``'s 12,100 sinks span 454.8 ps (a correlator register) to
538.9 ps (another correlator register) at SS, so the spread is the
top's own registers', as the clock step estimated (83.9 ps). Flat setup
at SS reads 1.6 ps less than the top's sign-off with the partition's
views (+3.3 against +4.9 ps). The floorplan and scan checks of both
levels passed (the top: 6,493 scan flops, all chained, 38 spare flops
left out), as did the scan shift simulations (2,423 flops on 3 chains
in the partition; 16,185 flops on 20 chains flat at the top, besides 110
spare flops), the four-state simulation, the loop count (9 cycles) and
the pin order check (200 rows against the integration notes). ``make
handoff`` then built the views of both levels and the PHY's from the
signed-off databases into ``build/handoff/`` (01:17 to 01:31).

Layout picture
==============

The final top (``final.odb``, after fill), drawn by the flow's picture
script (the commands of ``make top-final-image``, run by hand so that no
stage ran again): partitions, SRAM corner and band.

.. image:: 027_top_final.png

Not run
=======

The partition was not built or signed off again in this run (run 026's
stand). The layout is not a release, though the top passes the sign-off
command's release bars: it comes from three ``make signoff-top`` starts in one
build folder with two stages added between them, not from one ``make
signoff`` of one commit, and a clean run of the whole flow at 14 threads
takes over 6 hours (run 025: 6 h 53 min to the top's sign-off, before
this run added a reroute of every net). The cause of the DRT-1231 stops
and of the last round's 1,605 violations in the gap was not found.
