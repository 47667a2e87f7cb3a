.. ==========================================================================
.. 018_top_eco_signoff.rst   Top ECO in two rounds, final, GDS and sign-off
.. ==========================================================================

=================================================================
Run 018: ECO in two rounds, final, GDS and sign-off of the top
=================================================================

Run 017 (runs/017_top_routed.rst) routed the top to one violation, but
its ECO's detailed routing stopped twice with DRT-1231 on pins of nets
that the ECO had not touched. This run takes run 017's routed database
and the ECO's func and shift databases through the ECO's routing, a
second ECO round, fill, GDS, the whole ``signoff run`` (twice) and the
flat scripts. The flow up to ``route.tcl`` is run 017's (commit
0a4536a). The first round is the ECO of commit d4bad18, whose func and
shift sessions had already run in run 017. The last round ran the ECO of
commit e4c83eb without that commit's change to the cut, which then took
every load of a net and skipped every held net. Detailed routing ran at
14 threads in the first round and 8 in the last.

First ECO round: routing from the guides
========================================

The first round's route step now removes the wires of every net, keeps
every net's guides (new ones for the 322 changed nets), and lets the
detailed router route the whole top again from them. It finished without
DRT-1231 in 58 minutes at 14 threads (peak 22.0 GB)::

  eco: 322 nets rerouted (1 from the router's violations)
  eco: 49175 nets lose their wires and are routed again from their guides
  [INFO DRT-0199]   Number of violations = 19563.
  [INFO DRT-0199]   Number of violations = 3269.
  [INFO DRT-0199]   Number of violations = 2483.
  [INFO DRT-0199]   Number of violations = 105.
  ...
  [INFO DRT-0199]   Number of violations = 2.
  eco: 2 router violations, 0 antenna nets

The two left are M6 shorts between ``u_lane3``'s obstruction and two
long nets (``net15198``, ``net15207``) that run from the south side of
``u_lane3`` around its west edge to the band.

The fill stage's report on this database gave setup -27.3 ps at SS (6
ends) and hold -1.3 ps at FF (1 end), since every wire had moved. The
worst path ran through ``wire15705``, a BUFx2 that drove 31.9 fF, with a
slew of 324.6 ps at its load. The whole ``signoff run`` on this database
(SIGNOFF FAIL, 23 checks passed) passed rtl, ir (1.93% against 2.5%), drc,
lvs and clocks for the first time at the top. It failed:

- crossings: ``scan_in`` into the partitions' chains had no entry (12
  crossings, added in commit 8418f0d);
- routing: the two shorts;
- slack: setup -27.3 ps at SS, hold -1.3 ps at FF;
- electrical: 67 pins over the slew limit at SS, worst 1.377 ns at the
  ``scan_en`` branch buffers, and 186.7 fF on the ``scan_en`` port.

``scan_en`` is held at 0 in func, and ``repair_design`` skips a constant
net, so the port's net to its 43 branch buffers was never repaired after
the mode change of run 014.

Last ECO round
==============

A last round (``top-eco-last``) extracts the first round's database and
repeats the func and shift sessions on it. Two additions came from the
first round's misses:

- ``repair_design`` judges a net on its Steiner estimate, and left 13
  functional pins up to 405 ps on the extracted wires. The drivers of the
  pins still over the limit are sized up (three rounds), and a net still
  over is cut by a buffer halfway between driver and loads.
- In shift, slew is repaired again with ``test_mode``'s case analysis
  lifted, which reaches the ``scan_en`` port's net (8 buffers in 47 nets).

The func session sized drivers up 14 times in three rounds and cut 3 nets, with setup estimated
at +0.3 ps (SS) and hold at +5.1 ps (FF). Only the 76 changed nets and the
two nets of the shorts were routed again. The detailed router found no
pin without access this time and ended clean in 58 minutes at 8 threads::

  eco: 76 nets rerouted (2 from the router's violations)
  [INFO DRT-0199]   Number of violations = 1508.
  [INFO DRT-0199]   Number of violations = 119.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  eco: 0 router violations, 0 antenna nets

Sign-off
========

The whole ``signoff run`` on the last round's GDS and database gave::

  SIGNOFF FAIL gloxinia_brx (not signed off): 26 passed; failed: routing; open: slack, electrical

Routing failed only on its pending row, which had nothing left to cover:
the router left 0 violations, and the row has since been removed.

==========================  ===================  ===================
Figure                      First round          Last round
==========================  ===================  ===================
checks passed               23                   26
router violations           2                    0
setup WNS, SS (ps)          -27.3 (6 ends)       -1.7 (1 end)
hold WNS, FF (ps)           -1.3 (1 end)         +4.5
pins over 320 ps, SS        67                   9
worst slew (ps)             1,377 (scan_en)      528.5 (clock gate SE)
IR drop                     1.93%                1.93%
top cell area (um2)         6,581.1              6,584.3
top utilization             51.1%                51.1%
==========================  ===================  ===================

The one setup miss runs from ``delimiter[28]`` to a correlator flop. Two of
the nine slew misses are the SE pins of the correlator's two clock gates
(528.5 ps), which sit far from the ``scan_en`` leaf that serves them: the
sizing rounds made the leaf a BUFx12 without effect, and the cut skipped
the leaf's net, which is held against repair. The other seven are
functional pins between 320.2 and 386.3 ps. Commit e4c83eb lets the cut
take the leaf nets and only the loads over the limit; a trial on this
run's final database cut both clock gates' nets. It has not been routed.

Flat timing
===========

``make flat-timing`` on the sign-off outputs, with all four partitions'
netlists and parasitics:

=====  ======  ==============  =============  ==============  =============
Mode   Corner  Setup, first    Hold, first    Setup, last     Hold, last
               round (ps)      round (ps)     round (ps)      round (ps)
=====  ======  ==============  =============  ==============  =============
func   SS      -113.9          +21.1          -121.7          +22.8
func   FF      +67.2           -0.8           +58.7           -0.5
shift  SS      -268.6          +1.9           +230.2          +1.8
shift  FF      +0.5            -10.7          +431.3          -12.7
=====  ======  ==============  =============  ==============  =============

In the first round, shift setup failed on ``scan_en`` into the
partitions' falling-edge flops, behind the unrepaired port net; the last
round's buffers put it at +230.2 ps. On the last round's outputs
``make clock-tree`` measured ``core_clk`` over all 12,091 sinks at
75.9 ps of skew and 533.7 ps of insertion at SS, and 58.9 ps and 340.5 ps
at FF, against 100 ps and 600 ps (run 017's routed wires had 142.6 ps
before the ECO's clock stages, estimated at 83.3 ps after them).
``make gray-bus`` passed in all four partitions (read pointer 188.0 ps
and 51.6 ps of bit skew at SS). The func hold miss at FF (-0.5 ps) runs
from ``u_lane3``'s ``rd_data`` outputs into the top's registers, where
the ECO repaired to +5 ps on the views.

Setup into the partitions
-------------------------

The worst flat path ends in ``u_lane0``'s FFE taps::

  128.38   59.77   50.78  638.73 v _39526_/Y (INVx8_ASAP7_75t_R)
    1.30   74.86  849.65 1488.38 v u_lane0/input8619/Y (BUFx2_ASAP7_75t_L)
                                    -113.89   slack (VIOLATED)

``iss_taps[9]`` runs unbuffered from the corner to all four partitions,
124 fF and 15.2 kohm of wire, and reaches ``u_lane0``'s pin with a slew of
1.92 ns at SS. The top's sign-off passes the same path by 79.5 ps: the
partition's timing view gives its input pins no slew limit, so neither
repair nor the electrical check looks at the wire, and its setup time is
a single value whatever the slew. 301 of the 908 partition inputs were
over 320 ps at SS on the first round's database. Commit fddbe60 gives the
views the kit's 320 ps (``default_max_transition``); run 019 is built
with them.

Hold inside the partitions in shift
-----------------------------------

The worst shift hold miss at FF lies inside each partition, on the
capture cycle, from ``core_acknowledge`` into the first flop of the lane
side's acknowledge synchronizer. In shift both come from ``scan_clk``
through the partition's ``core_clk`` pin, but the capture flop's clock
passes the lane root mux, about 80 ps later at FF, against 37 ps of
reconvergence credit (first round: launch clock 300.8 ps, capture clock
380.3 ps). The partition alone passes shift hold by 4.3 ps
(run 014). Flat, with the top's slew and arrival at the pin, it misses.
Hold repair inside the partition needs that margin.

What was not done
=================

The first round's database went to sign-off before the last round
existed, and its ``eco.log`` was written again by hand from the logs of
its sessions, since a later make run that was stopped had replaced it.
No third ECO round was run: the partition views change in run 019, which
starts again from synthesis. ``make slvt-share`` was not run on these
outputs. The layout picture is the last round's final database.

.. image:: 018_top_final.png
   :width: 60%
