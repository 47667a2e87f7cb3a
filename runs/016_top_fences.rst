.. ==========================================================================
.. 016_top_fences.rst   Wider gap, blocked fences, settled clock balance
.. ==========================================================================

====================================================================
Run 016: wider east gap, blocked fences and a settled clock balance
====================================================================

Run 015 showed that a 4.32 um gap west of ``u_lane2`` and ``u_lane3``
removes run 014's global-route overflow, but its clock balance ran away
(runs/015_top_gap_probe.rst). Reading that run's database gave three
causes, each fixed here:

* Placement repair had filled ``u_lane2``'s clock fence, the only rows in
  the channel under ``u_lane3``, with 11 ``BUFx12f`` long-wire buffers, a
  ``BUFx8`` and a ``BUFx2``. The exclusive region kept no other cell out
  of legalization, so the partition's clock driver was the cell pushed
  out, to 97.6 um from its pin, and its pin slew was 176.3 ps. A register
  (``u_correlator.hits[4]``) was legalized into the gap's lane fence, 70
  um south of the corner, which stretched the register tree.
* The balance's first pass measured cells that legalization then moved by
  up to 94 um.
* The balance moved the trunk and the branches in turn, so each trunk
  step reopened every branch.

The fixes, in the flow of this run:

* The placement stage blocks every free site of the lane and clock fences
  once the lane buffers stand in them (155 spans). The clock tree stage
  lifts the clock fences' blockages (19) for its drivers, and each driver
  is held FIRM on a free site next to its pin.
* The balance legalizes before every measurement, settles the trunk
  first, then the branches, and stops when a driver stands more than 5 um
  from its pin or the branches still change after their passes.
* Registers that stand below ``u_lane3``'s top are hung on the built
  tree like the SRAM pins (none in this run).
* Global route repair and the ECO legalize with a wider search window,
  because the fence rows are blocked and a buffer outside the band and
  the corner has no row near it.

The run started from run 014's synthesis and scan databases (RTL 6b9e1ec)
and ran floorplan, grid, placement, the clock tree and global routing at
six threads.

====================================  ==============  ==============  ==============
Figure                                Run 014         Run 015         Run 016
====================================  ==============  ==============  ==============
die area (um2)                        76,196.7        76,549.6        76,549.6
setup WNS, placement (ps)             +1.8            +1.4            +1.4
setup WNS, tree (ps)                  +0.2            +0.6            -0.2 (2 ends)
hold WNS at FF, tree (ps)             +6.1            +8.9            +5.4
trunk stages                          5               8               5
branch stages, u_lane0 to u_lane3     2/4/0/2         8/8/2/8         2/4/0/2
registers at SS, tree (ps)            415.4 to 482.4  534.9 to 726.4  409.9 to 478.2
all core_clk sinks, SS / FF (ps)      67.0 / 44.6     226.0 / 218.8   68.2 / 43.7
u_lane2 core_clk pin slew, SS (ps)    23.0            176.3           23.0
clock tree cells                      1,363           1,464           1,383
top utilization after tree (%)        50.0            51.9            50.2
global route overflow (gcells)        21              0               0
global route time (min)               68              50              35
setup WNS on global-route wires (ps)  -210.5          not reached     -269.9
====================================  ==============  ==============  ==============

The balance's lines in this run::

  cts: 19 clock fence blockages lifted
  cts: balance pass 1, partitions up to 3.2 trunk stages late, +3 on the trunk
  cts: balance pass 2, partitions up to 1.8 trunk stages late, +2 on the trunk
  cts: balance pass 3, partitions up to 0.1 trunk stages late, trunk kept at 5
  cts: balance pass 4, u_lane1 early by 83.2/59.0 ps, +3 stages

The setup figure on global-route wires is before that stage's repair. Its
worst path runs from ``u_replay.read_high`` through three ``BUFx2`` of
fanout 20 to an ``AO21x1`` that drives 59.6 fF with a 976 ps slew into
``iss_window[52]``. The placement stage's estimate gave that net far less
wire: the partitions block M2 to M6, so a top net that crosses their
footprint detours or climbs to M7, which placement does not see.

Global routing itself closed without overflow three times, in 35 to 37
minutes. Its repair then failed at legalization each time, on the same
two repair buffers::

  [INFO DPL-0034] Detailed placement failed on the following 2 instances:
  [INFO DPL-0035]  wire14966
  [INFO DPL-0035]  wire14956
  [ERROR DPL-0036] Detailed placement failed.

The first attempt legalized with the default window, the second with the
placement stage's 2,000 sites by 500 rows. A third attempt, with the flow
on main, widened the window to the whole die (5,000 sites by 1,100 rows).
Its global routing again ended without overflow (37 minutes), and the
same two buffers failed again, so the window is not the cause. The stage
was meant to keep its database on this failure, but no
``global_route_failed.odb`` was found after it, and why was not looked
into. Where repair put the two buffers, and whether they belong to a
fence region that is now fully blocked, was not read.

What was not run: the repair after global routing did not complete, so
there is no repaired figure, and detailed routing, the ECO, the final
stage and sign-off of this floorplan are still to come.

.. image:: 016_top_cts.png
   :width: 60%
