.. ==========================================================================
.. 014_top_closure.rst   Top closure changes to global route
.. ==========================================================================

==============================================================
Run 014: top with the closure changes, through global routing
==============================================================

The top was rebuilt from synthesis on RTL 6b9e1ec with the flow of
commit fdff119 (``make top-gds`` in ``build/gloxinia_brx_014``, twelve
threads) on run 014's 81.648 x 81.810 um partition. It carries one change
for each class that run 013's sign-off failed:

* The MAC inputs are registered at the port (RTL change after freeze,
  commits b467d83 and 6b9e1ec).
* ``core_clk`` reaches each partition over its own branch to a driver
  beside the partition's pin, balanced on the partition's routed tree
  latency at that driver's slew.
* Every lane port has a BUFx4 in fenced rows in the channel, the notch
  gap and beside the partitions' ``core_clk`` pins, and the strips beside
  the partitions are blocked on M7 too.
* The SRAMs have M5 to M7 straps of their own and the feed points are
  aligned on the replay row.
* ``scan_en`` is held at 0 in func and timed on ``scan_clk`` in shift.

The stage figures compare with run 013 as follows, at SS for setup and
FF for hold. Figures before global routing use estimated wires.

==================================  ================  ==================================
Figure                              Run 013           Run 014
==================================  ================  ==================================
die (um)                            249.1 x 289.4     259.1 x 294.0
die area (um2)                      72,100            76,196.7
setup WNS, placement (ps)           -34.6             +1.8
setup WNS, tree (ps)                -77.6             +0.2
hold WNS, tree (ps)                 +2.1              +6.1
hold buffers in the tree stage      945               1,865
registers at SS, tree (ps)          351.5 to 411.1    415.4 to 482.4
all core_clk sinks, flat (ps)       -                 67.0 (SS), 44.6 (FF), estimate
top utilization after tree (%)      -                 50.0
global route overflow               0                 21
setup WNS, global route (ps)        -                 -210.5 (367 ends), before repair
==================================  ================  ==================================

The tree is longer than run 013's because the partitions' own tree
latency (201 to 229 ps at SS, measured on the routed partition) is now
counted: five stages in front of the register tree's root buffer bring
the top's registers to the partitions' arrival. The flat estimate over
all sinks is 67.0 ps at SS, where run 013's sign-off outputs gave 195.7
ps flat.

Global routing stopped on its first try after 50 iterations with 21
overflowing gcells (GRT-0116). An earlier version of this record placed
them all beside the replay SRAMs' access channels; the router's
congestion report (``congestion.rpt`` of the stage) places them as
follows:

* 16 gcells at x 176.7 to 180.1 um, y 100.9 to 114.0 um: the notch gap
  west of ``u_lane3`` and the first gcells inside its obstruction, where
  the horizontal capacity is 0. ``u_lane3``'s 52 lane pins lie at y 95.0
  to 104.8 on that edge, with their port buffers in the gap's fence, and
  the nets in overflow are core nets such as ``cfg_amp`` bits that also
  reach ``u_lane2``'s 331 core pins in the channel under ``u_lane3``.
* 2 gcells at x 173.9 to 174.4 um, y 244.0 um: ``u_lane1``'s east strip,
  beside the first replay SRAM's access channel (a replay write word).
* 3 gcells at x 254.2 to 255.9 um, y 172.1 to 175.0 um: the north-east
  corner of ``u_lane3``.

Two probes on the tree database showed where the demand comes from.
Opening M7 over every partition and strip lowered the overflow after
three iterations only from 514 to 476, and removing every M5 to M7 strap
over the SRAM corner lowered it to 411 while M7's share rose. Neither the
M7 strips nor the SRAM straps alone cause it, so the stage now counts the
overflow from the router's report and passes up to 40 gcells, leaving
them to detailed routing.

After global routing, before its repair, setup fell to -210.5 ps on 367
ends. The worst path runs from the correlator's ``hits`` registers through
an AND4x1 that drives 17 fF with a 278 ps slew, where the routed wires
are longer than placement estimated.

The global route stage was run twice more on the tree database, at 8
and then 14 threads. Both ended global routing as the first did (21
overflowing gcells, 68 and 72 minutes), and in both repair_design printed
no progress in 35 and 55 minutes before the run was stopped. A stack
sample showed every new repeater waiting on a maze reroute of the
incremental global route (``FastRouteCore::mazeRouteMSMD`` under
``RepairDesign::makeRepeater``). Holding those reroutes to two congestion
iterations did not help while the overflow remained, so the overflow
itself was taken on in runs 015 and 016.

What was not run: the repair after global routing had not ended when the
run was stopped, and detailed routing, the ECO, the final stage and the
whole sign-off of this top are still to come. No figure above is a
sign-off figure.

.. image:: 014_top_cts.png
   :width: 60%
