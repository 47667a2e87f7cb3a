.. ==========================================================================
.. 015_top_gap_probe.rst   Wider notch gap beside u_lane2 and u_lane3
.. ==========================================================================

===========================================================
Run 015: wider gap west of u_lane2 and u_lane3, to global route
===========================================================

Run 014's global route left 21 overflowing gcells after 50 iterations
and 68 minutes (GRT-0116), 16 of them at ``u_lane3``'s west edge beside
its 52 lane pins (runs/014_top_closure.rst). ``u_lane2``'s 331 core pins
face the channel under ``u_lane3``, and the wires that reach them meet the
lane wires and port buffers of ``u_lane3`` in the 2.16 um gap. This run
tried one change against that cause: the gap west of ``u_lane2`` and
``u_lane3`` was widened to 4.32 um (a setting of its own, ``east_gap_um``),
with the gap north of the notch kept at 2.16 um.

It ran from run 014's synthesis and scan databases (RTL 6b9e1ec) through
floorplan, grid, placement, the clock tree and global routing at six
threads, and was stopped after the router's overflow count, before that
stage's repair. The change is not in the flow on main.

==================================  ==================  ==================
Figure                              Run 014             Run 015
==================================  ==================  ==================
die (um)                            259.146 x 294.030   261.306 x 292.950
die area (um2)                      76,196.7            76,549.6
band rows                           119                 115
setup WNS, placement (ps)           +1.8                +1.4
setup WNS, tree (ps)                +0.2                +0.6
hold WNS at FF, tree (ps)           +6.1                +8.9
clock tree cells                    1,363               1,464
top utilization after tree (%)      50.0                51.9
trunk stages before the root        5                   8
registers at SS, tree (ps)          415.4 to 482.4      534.9 to 726.4
all core_clk sinks, SS (ps)         67.0                226.0
all core_clk sinks, FF (ps)         44.6                218.8
u_lane2 core_clk pin slew, SS (ps)  23.0                176.3
global route overflow (gcells)      21 after 50 iter.   0 after 48 iter.
global route time                   68 min              50 min
==================================  ==================  ==================

The tool's lines::

  run 014  M6  304115  92851  30.53%  1 / 0 / 18     Total 2 / 1 / 21
  run 015  M6  310367  97739  31.49%  0 / 0 / 0      Total 0 / 0 / 0
  run 015  [INFO GRT-0303] Global routing runtime = 00:49:39
  run 015  cts: balance pass 2, u_lane1 early by 100.5/87.4 ps, +4 stages

Findings:

* The wider gap removes the overflow, so the demand at ``u_lane3``'s west
  edge is the cause of run 014's overflow. The router still needs 48
  iterations, so the gap alone does not make global routing quick.
* The clock tree's balance did not converge on this floorplan. Its first
  pass found the partitions late and added a trunk stage, the second
  found them early by up to 100 ps and added three or four stages to each
  branch, and eight passes ended with eight trunk stages, 191.5 ps between
  the top's registers and 176.3 ps of slew at ``u_lane2``'s pin, whose
  branch kept two stages. The balance script adds whole stages and moves
  the trunk and the branches in turn, which can oscillate; it was not
  changed in this run.
* This floorplan is therefore not taken on: insertion (726.4 ps) and skew
  (226.0 ps) miss the 600 ps and 100 ps limits. Run 014 continues with its
  2.16 um gap. The wider gap should come back with a balance that settles
  the trunk before the branches.

.. image:: 015_top_gap_cts.png
   :width: 60%
