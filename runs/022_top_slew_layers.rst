.. ==========================================================================
.. 022_top_slew_layers.rst   Top slew stage with partition outputs on M5 to M7
.. ==========================================================================

=====================================================================
Run 022: partition output nets on the upper layers, top to sign-off
=====================================================================

Run 021 (runs/021_top_rebuild.rst) left the top open on one pin. The
whole ``signoff run`` on its final database found ``slew_cut_0/A`` at
331.4 ps at SS against the 320 ps limit (TT and FF within it). The pin is
the input of the slew stage's cut buffer on ``pin_ffe_grad[144]``, which
``u_lane2``'s output ``ffe_grad[36]`` drives. This run changes only the
slew stage (commit 2969418) and builds on run 021's database from the
last ECO round (``eco_last.odb``), which content stamps kept; every stage
before the slew stage was reused unchanged.

Diagnosis
=========

Read on run 021's sign-off outputs (final database and SS parasitics of
the sign-off, func SDC):

::

    Net pin_ffe_grad[144]
     Wire capacitance: 32.24-32.24
    Driver pins
     u_lane2/ffe_grad[36] output (brx_lane) 0.60 (244, 82)
    Load pins
     slew_cut_0/A input (BUFx4f_ASAP7_75t_L) 0.71-0.98 (185, 177)
       Cap   Slew  Delay   Time   Description
      33.8  224.1  345.3  651.8 ^ u_lane2/ffe_grad[36] (brx_lane)
            331.4   89.2  741.0 ^ slew_cut_0/A (BUFx4f_ASAP7_75t_L)

The routed wire in the final DEF runs west on M4 at y = 82.9 um from the
pin (x = 244.3) to x = 178.9, north on M3 at x = 178.5 from y = 83 to
176, and east on M2 to the buffer: 65 um of M4 and 93 um of M3 in the
channel between ``u_lane2`` and ``u_lane3`` and the gap west of
``u_lane3``. On the kit's layer resistances (36.3 ohm/um on M3,
20.3 ohm/um on M4) that is about 4.7 kilohm on M3 and M4. The partition's output
buffer cannot be sized at the top, and the cut buffer stands at the
first free site past the fenced channel and gap rows, so the remaining
lever is the wire. M6 (11.9 ohm/um) and M7 (12.5 ohm/um) have about a
third of M3's resistance per micron, M5 is the partitions' pin layer,
and M7 crosses the partitions (their obstructions stop at M6).

Change
======

The slew stage's route step routes every net driven by a partition
output on M5 to M7 (M8 stays in the range with no capacity, as in every
top stage). A global route of the changed net alone at this layer range,
on the stage's edit database, gave guides on M7 for the whole northward
run.

First attempt
-------------

The first attempt routed the other three changed nets on the usual
layers and then the partition output net on M5 to M7, in a second global
route call. The second call routed the other changed nets again, since
they had no wires yet, on the upper layers too. The detailed router
ended at 9 violations (7 shorts, 2 spacing), all on
``scan_en_leaf_132_net_0``: its new guides ran on M6 along y = 224 um over
``u_lane1``, whose M6 is obstructed. The partition output net itself was
routed as intended (M7 94.8 um, M6 20.8 um, M4 38.6 um), and an
extraction of that database read 163.8 ps at ``slew_cut_0/A``. The
database was not taken further.

Second attempt
--------------

The stage now routes every changed net on the usual layers first, saves
the guides of the nets that are not from a partition output, routes the
partition output nets again on M5 to M7, and puts the saved guides back.
A session that stopped before detailed routing confirmed that the three
other nets' guides equal run 021's, one by one (57, 10 and 10 guides).
``make top-eco-slew THREADS=14`` then took 49 minutes (extraction and
edit session included, most of it the detailed router's passes over the
whole die) and ended at 0 router violations::

    eco_slew: 2 pins over the limit in 2 nets, 2 buffers added
    eco_slew: 4 nets rerouted, 1 of them from a partition output on M5-M8
    [INFO DRT-0199]   Number of violations = 119.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco_slew: 0 router violations, 0 antenna nets
    pin_ffe_grad\[144\]: routed on M5-M8, M2 0.4 um, M3 1.0 um, M4 38.6 um, M5 0.4 um, M6 20.8 um, M7 94.8 um

``make top-gds THREADS=14 LANE_VIEWS=build/brx_lane`` gave setup +7.3 ps
at SS and hold +9.9 ps at FF, 52.5% utilization, 6,653.1 um2 of cells
and 45,919 cells without taps and fill, the same as run 021.

Result
======

On the sign-off's outputs of this database:

::

    Net pin_ffe_grad[144]
     Wire capacitance: 19.41-19.41
       Cap   Slew  Delay   Time   Description
      21.0  141.0  335.7  641.8 ^ u_lane2/ffe_grad[36] (brx_lane)
            163.8   31.0  672.8 ^ slew_cut_0/A (BUFx4f_ASAP7_75t_L)

==================================  ==============  ==============
Figure                              Run 021         Run 022
==================================  ==============  ==============
wire of the net                     M3 95, M4 67,   M7 95, M6 21,
(um)                                M2 6, M5 2      M4 39, other 2
wire capacitance (fF)               32.2            19.4
slew at the partition pin, SS (ps)  224.1           141.0
slew at slew_cut_0/A, SS (ps)       331.4           163.8
pins over 320 ps, SS / TT / FF      1 / 0 / 0       0 / 0 / 0
worst slew, SS (ps)                 331.4           311.1
router violations                   0               0
setup SS, hold FF (ps)              +7.3, +9.9      +7.3, +9.9
==================================  ==============  ==============

The first whole ``signoff run --record -j 7`` on this database passed
every check but one, and electrical failed only on its stale pending
row::

    FAIL  electrical   13 of 14 items passed, 341 s
            fail pending/*: nothing fails under the pending row gloxinia_brx:electrical: remove the row
    SIGNOFF FAIL gloxinia_brx (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its electrical items read 0 pins over the slew limit in both modes at
all three corners (worst 311.1 ps at SS on ``_37023_/A``, 300.8 ps at TT,
298.7 ps at FF), 0 pins over the capacitance limit (worst 13.18 fF of
23.04), and 0 ports without a buffer. The pending row was removed, and
the second whole ``signoff run --record -j 8`` on the same database gave:

::

    signoff 1.6d: gloxinia_brx (block, asap7); logs in /var/cache/gloxinia-brx/build/signoff/gloxinia_brx
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  structure    6 of 6 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  crossings    7 of 7 items passed, 236 s
    PASS  bench        20 of 20 items passed, 309 s
    PASS  parasitics   3 of 3 items passed, 404 s
    PASS  electrical   13 of 13 items passed, 415 s
    PASS  slack        36 of 36 items passed, 419 s
    PASS  corners      11 of 11 items passed, 423 s
    PASS  coverage     3 of 3 items passed, 424 s
    PASS  routing      6 of 6 items passed, 604 s
    PASS  lvs          7 of 7 items passed, 643 s
    PASS  macros       15 of 15 items passed, 712 s
    PASS  exceptions   3 of 3 items passed, 921 s
    PASS  constrained  19 of 19 items passed, 922 s
    PASS  clocks       10 of 10 items passed, 922 s
    PASS  sdc          27 of 27 items passed, 923 s
    PASS  power        8 of 8 items passed, 1505 s
    PASS  rtl          6 of 6 items passed, 1583 s
    PASS  gatesim      24 of 24 items passed, 1605 s
    PASS  ir           2 of 2 items passed, 1686 s
    PASS  mutants      2 of 2 items passed, 2461 s
    PASS  drc          3 of 3 items passed, 2544 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gloxinia_brx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off on this database, with setup +7.3 ps at SS and
hold +9.9 ps at FF (the sign-off's slack check), the same figures as the
first run's.

Release bars
============

``signoff run --release`` applies the release bars, under which nothing
may be open, and compares the figures with the record in
``runs/signoff.csv``. It was run on each signed-off database of the
working build folder, with its own output folder:

::

    signoff run signoff/brx_lane.toml --release -j 4      (run 020's partition)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS brx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/gloxinia_brx.toml --release -j 7  (this run's top)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gloxinia_brx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are not the release: release 1.0 is built by one ``make signoff``
from a clean checkout, which had not ended when this record was written.

Flat timing
===========

``make flat-timing``, ``make clock-tree``, ``make gray-bus`` and ``make
slvt-share`` at 4 threads on the first sign-off's outputs, with all four
placements of run 020's signed-off partition, all passed. Worst slack on
any clock (ps):

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   SS      +7.3        +27.5
func   FF      +204.0      +9.1
shift  SS      +307.8      +27.5
shift  FF      +531.6      +9.1
=====  ======  ==========  ==========

==================================  ==============  ==============
Clock figure (flat, all sinks)      SS              FF
==================================  ==============  ==============
core_clk skew (ps)                  71.5            65.6
core_clk insertion (ps)             526.0           340.7
lane_rclk skew, worst lane (ps)     32.1            10.7
lane_rclk insertion, worst (ps)     253.8           140.4
Gray read pointer delay (ps)        232.6           -
Gray pointer bit skew, worst (ps)   42.9            -
SLVT share, flat                    4.5%            -
==================================  ==============  ==============

Other sign-off figures of this database: static IR drop 1.88% (VDD) and
1.64% (VSS) against 2.5%, an estimate on the SRAMs' stated power; power
98.5 mW at SS on the workload run, of which 83.8 mW is the SRAMs' and
partitions' stated figures; 534,096 um of wire; die 76,338 um2.

The gate-level check ran the latency run on the final netlist (the
partitions as RTL) from three random flip-flop states and from all ones:
788 cycles, spread 0, in each.

The picture shows the final database after fill, drawn from
``final.def`` by ``flow/scripts/image.py``: the four partitions, the
notch (lower left), the six replay SRAMs and the tap store in the corner,
the band over ``u_lane0`` and ``u_lane1``, and the port buffer fences in
the channel and the gap.

.. image:: 022_top_final.png
   :width: 60%
