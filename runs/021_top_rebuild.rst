.. ==========================================================================
.. 021_top_rebuild.rst   Top rebuilt on run 020's partition views, to sign-off
.. ==========================================================================

====================================================================
Run 021: the top on run 020's views, band at 52%, to sign-off
====================================================================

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

Detailed routing was first started at 19:48 and stopped 12 minutes later,
since it could not end within that working session. It was run again from
the saved global routes with ``make top-route THREADS=14`` (flow of commit
8f08f12) and took 63 minutes: 543,504 um of wire and 25 router
violations, 23 shorts and 2 spacing, all at partition edges (via stacks
from M2 to M6 onto ``u_lane1``'s ``ffe_grad[76]`` pin through the
partition's obstruction, and two nets beside ``u_lane1`` and
``u_lane3``)::

    route: 25 router violations, 0 antenna nets

ECO, two rounds
===============

``make top-eco-last THREADS=14`` on the routed database (flow of commit
1a63222, the ECO margins of 10 ps of hold and 5 ps of setup exercised
for the first time). The build folder was renamed to
``build/gloxinia_brx`` before it, which the stages' content stamps allow.

The first round's clock session read ``core_clk``'s flat spread over all
sinks at 90.9 ps on the routed wires (``u_lane2``'s pin 55 ps later than
the others) and added 8 stages, to an estimated 69.8 ps::

    eco_clock: clkbuf_branch_u_lane2_3 is fed over 25.9 um, so u_lane2 takes no stage
    eco_clock: spread 90.9 ps, estimated 69.8 ps with 8 stages added

=============================  ===============  ===============
Session                        Before           After
=============================  ===============  ===============
first round, func, setup SS    -25.8 (79 ends)  +6.3
first round, func, hold FF     +5.4             +10.0
first round, shift, hold SS    -26.0 (1 end)    +11.0
first round, shift, hold FF    +0.4             +10.0
last round, func, setup SS     -13.4 (1 end)    +5.4
last round, func, hold FF      +6.9             +10.0
last round, shift, hold SS     +15.6            +19.0
last round, shift, hold FF     +10.0            +10.0
=============================  ===============  ===============

The first round changed 322 cells in func and 5 in shift and routed every
net again from its guides (705 changed nets, 6 of them from the router's
violations; about 70 minutes), which left 2 violations, M6 shorts between
``u_lane3``'s obstruction and one net (``net15378``), as in run 018. The
last round sized up 40 drivers of pins over the slew limit in three
rounds, cut 15 of the 16 nets still over, changed 85 cells in func and 9
in shift, and rerouted 173 nets. Its router stopped once with DRT-1231 on
a scan flop's SE pin, on a net that it had not touched; that net was
routed again and the router ended clean (about 60 minutes in all)::

    eco: detailed routing attempt 1 stopped on 1 pins without access, and their nets scan_en_leaf_312_net_1 are routed again
    eco: 0 router violations, 0 antenna nets

Final and sign-off
==================

The fill stage (``make top-gds``) reads on the extracted wires::

    top cell area (um2)              6652.9
    top utilization (%)                52.5
    core_clk     setup  SS          6.7          0.0        0
    core_clk     hold   FF          9.9          0.0        0

The whole ``signoff run signoff/gloxinia_brx.toml --record -j 7`` on
that database and GDS:

::

    SIGNOFF FAIL gloxinia_brx (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail pending/*: nothing fails under the pending row gloxinia_brx:slack: remove the row
    fail slew/func/SS: 2 pins over; worst wire16353/A 0.5099 ns (at most 0.32), u_correlator.u_gate.u_icg/SE 0.3632 ns (at most 0.32)
    figures: ... die_area_um2=76338 cell_area_um2=6652.9 wire_length_um=5.3414e+05 power_mw=98.512 setup_slack_ns=0.006746 hold_slack_ns=0.009887

rtl, crossings, drc (162 of 810 windows, the command's default draw), lvs,
routing (0 router violations), ir, clocks, corners, gatesim, mutants,
coverage and goals (die 76,338 um2 against 77,000) passed; ir read 1.88%
(VDD) and 1.64% (VSS) against 2.5%. The run took
47 minutes at 7 jobs.

Slack passed all its items; it failed only on its pending row, which had
nothing left to cover. Electrical failed on two pins, the same in both
modes and at every corner:

- ``wire16353/A`` at 509.9 ps (SS): the net ``pin_ffe_grad[144]`` runs
  233 um from ``u_lane2``'s north edge round ``u_lane3`` to a buffer that
  the last round's ``repair_design`` had added 96 um from the pin, judged
  on a Steiner estimate that crosses ``u_lane3``;
- ``u_correlator.u_gate.u_icg/SE`` at 363.2 ps: the clock gate sits 130 um
  from its ``scan_en`` leaf; it read 331 ps on the first round's wires, and
  the last round's sizing brought it under the limit on those wires, but
  not on its new route.

Both were changed or judged before the last round's reroute, which is the
cause: no repair in the ECO sees the routes that it causes. A slew stage
after the last round (``top-eco-slew``, ``flow/gloxinia_brx/eco_slew.tcl``,
commit d76209c)
reads the pins over the limit on the last round's extracted wires and
cuts each net halfway along its routed wire (116.4 um along the 232.7 um
route of ``pin_ffe_grad[144]``, 124.0 um along the 248.1 um of the leaf
net), or buffers it at its input port.
The stage's edit session, run on this database, found exactly these two
pins and added two BUFx4f cells.

Slew stage and second sign-off
==============================

``make top-eco-slew THREADS=6`` (commit d76209c) rerouted the 4 changed
nets in about 70 minutes, most of it the detailed router's passes over
the whole die, to 0 violations; ``make top-gds`` then gave setup +7.3 ps
at SS, hold +9.9 ps at FF, 52.5% utilization and 6,653.1 um2 of cells.
The whole ``signoff run --record -j 8`` on that database:

::

    SIGNOFF OPEN gloxinia_brx (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail slew/func/SS: 1 pins over; worst slew_cut_0/A 0.3314 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst slew_cut_0/A 0.3314 ns (at most 0.32)
    figures: ... cell_area_um2=6653.1 setup_slack_ns=0.007283 hold_slack_ns=0.009927

Every check but electrical passed (slack with +7.3 ps setup and +9.9 ps
hold, ir 1.88% and 1.64%, drc, lvs, routing, rtl, gatesim, mutants,
goals). The flat scripts on these outputs passed too: setup +7.3 ps and
hold +9.1 ps in func, +307.1 ps and +9.1 ps in shift, ``core_clk`` skew
71.5 ps and insertion 526.0 ps at SS (65.9 ps and 341.0 ps at FF), SLVT
4.5% flat.

The clock gate's SE pin is mended. ``pin_ffe_grad[144]`` is not: its cut
stands at the end of the free rows, 168.5 um along the route from
``u_lane2``'s pin (95 um of it on M3, 67 um on M4), and the partition's
output drives that first half at 331.4 ps at SS (509.9 ps before; TT and
FF are within the limit). There is no free site nearer the pin: the
channel between ``u_lane2`` and ``u_lane3`` and the gap west of
``u_lane3`` hold rows only for the port buffer and clock driver fences,
so legalization takes the cut to the strip above ``u_lane3``. A second
pass of the stage, tried as an edit session on the extracted wires and
not routed, put its cut beside the first one, 168.0 um along, and was
dropped. The cause is a partition output that has to drive 168 um of
low-metal wire with no place for a repeater. Ways to mend it, none yet
tried: wider wires or upper layers for such a net's first half (a
non-default rule), rows for repeaters of partition outputs in the
channel fences (a floorplan change), or a stronger output buffer in the
partition (a partition run, and new views for the top).


Flat timing
===========

``make flat-timing``, ``make clock-tree``, ``make gray-bus`` and ``make
slvt-share`` on this sign-off's outputs (``build/signoff``), with all
four placements of run 020's signed-off partition and their parasitics,
all passed. Worst slack on any clock (ps):

=====  ======  ==========  ==========  ===========================
Mode   Corner  Setup       Hold        Run 018's top, run 020's
                                       partition (setup, hold)
=====  ======  ==========  ==========  ===========================
func   SS      +6.7        +27.5       -123.7, +22.8
func   FF      +204.9      +8.7        +58.7, -1.1
shift  SS      +307.6      +27.5       +226.8, +21.7
shift  FF      +532.4      +8.7        +431.3, -1.1
=====  ======  ==========  ==========  ===========================

The setup miss into ``u_lane0``'s FFE taps is gone: the partition views'
320 ps input slew limit made the top repair the broadcast wires, and no
partition pin is over the limit in the sign-off's electrical check. The
flat hold figure equals the top's own at FF within 1.2 ps (+9.9 ps in
the fill stage's report, +8.7 ps flat), with the ECO's 10 ps margin.

==================================  ==============  ==============
Clock figure (flat, all sinks)      SS              FF
==================================  ==============  ==============
core_clk skew (ps)                  70.9            65.0
core_clk insertion (ps)             526.1           340.7
lane_rclk skew, worst lane (ps)     32.1            10.7
lane_rclk insertion, worst (ps)     253.8           140.4
Gray read pointer delay (ps)        232.6           -
Gray pointer bit skew, worst (ps)   42.9            17.2
SLVT share, flat                    4.5%            -
==================================  ==============  ==============

The first picture shows the placed top after both repair stages, the
second the final database after fill, both drawn from their databases by ``flow/scripts/write_def.tcl`` and
``flow/scripts/image.py``: the four partitions, the notch (lower left),
the six replay SRAMs and the tap store in the corner, the band over
``u_lane0`` and ``u_lane1``, and the port buffer fences in the channel
and the gap.

.. image:: 021_top_grt.png
   :width: 60%

.. image:: 021_top_final.png
   :width: 60%
