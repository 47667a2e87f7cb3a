.. ==========================================================================
.. 013_top_eco.rst   Top with MAC cone mapping, strips and ECO
.. ==========================================================================

=================================================
Run 013: top with the first ECO on routed wires
=================================================

The top was rebuilt from synthesis on RTL 476fc1f with the flow of
commit 1ad2842 (``make top-route`` at eight threads, then
``make top-eco top-final top-gds`` at fourteen), after the first whole
sign-off of run 012. It differs from run 012 in five ways.

* The logic behind ``mac_data``, ``mac_valid`` and ``mac_last`` is mapped
  by abc on its own to 300 ps before the rest of the design. Mapped with
  the whole period, the MAC beat's decode came out as chains of OR4 and
  OR5 cells, where the port's 550 ps budget leaves about 400 ps.
* The strips of each partition's abstract that carry no obstruction
  (1.07 um on its east side, 0.91 um on its south side) are blocked on M1
  to M6, where run 012's router had run 26 wires into the partition's M6
  straps.
* Each SRAM gets M5 straps of its own every 1.08 um.
* ``scan_en`` leaves serve the loads of one 10.8 um tile, after one leaf
  of run 012 reached a 493 ps slew at SE pins in sign-off.
* The routed database goes through the new ECO stage: extraction, hold
  repair with a 5 ps margin, setup sizing, legalization of the new cells
  and rerouting of their nets and of the violating nets.

A tree-stage hold margin of 30 ps was tried first. It took 9,355 hold
buffers and stopped the tree stage (RSZ-0060), so the margin went back to
10 ps and the rest was left to the ECO.

The stages compare with run 012 as follows, at SS for setup and FF for
hold.

=============================  ============  ============
Figure                         Run 012       Run 013
=============================  ============  ============
setup WNS, placement (ps)      -94.1         -34.6
setup WNS, tree (ps)           -157.7        -77.6
setup WNS, global route (ps)   -168.0        -106.8
setup WNS, extracted (ps)      -151.1        -93.4
hold WNS, extracted (ps)       -16.8         -15.9
setup WNS after ECO (ps)       -             -93.5 (29 ends)
hold WNS after ECO (ps)        -             +5.2
router violations              26            21, 19 after ECO
all sinks at SS (ps)           341.8-417.4   341.4-412.2
top utilization (%)            49.8          50.2
=============================  ============  ============

The figures after the ECO come from the flow's own extraction in the
final stage. The ECO added 143 hold buffers and resized 16 cells, rerouted
315 nets and took 29 minutes of detailed routing at fourteen threads.

The worst path still runs from ``mac_data`` to the descriptor FIFO's
``occupied`` bits. It now takes 379 ps from the port pin to the register,
against 454 ps in run 012. The capturing register is
clocked at 304 ps, 74 ps before the registers' mean arrival from which the
input budget counts, and that early clock is most of the remaining miss.

.. code-block:: text

                        550.00  927.79 v input external delay
     1   13.75   56.11   35.71  963.50 v mac_data[54] (in)
     2    2.78   13.96   29.06  992.56 v input13198/Y (BUFx12f_ASAP7_75t_SL)
     2    1.96   26.06   37.87 1031.10 v _37152_/Y (OR4x1_ASAP7_75t_SL)
     ...
     1    0.78   18.34   23.12 1342.81 ^ _37506_/Y (OA21x2_ASAP7_75t_SL)
                 16.61    0.51 1304.17 ^ u_descriptors.occupied[0]$_SDFFE_PN0P_/CLK
                                -93.35   slack (VIOLATED)

The router's violations are no longer in the partition's straps. All 19
left after the ECO lie between x = 168.18 and 168.59 um, in the blocked
strip on ``u_lane1``'s east side: 18 shorts of eight top nets' vias and
wires with that obstruction, and one M6 spacing. The partition has no
shapes in the strip, so these break the top's own blockage, and the ECO's
reroute of the eight nets did not clear them.

.. image:: 013_top_final.png
   :width: 60%

Whole sign-off
==============

The whole ``signoff run signoff/gloxinia_brx.toml --record`` ran on this
run's final database and GDS at fourteen cores in 25 minutes and failed,
with 23 checks passed, among them lvs, drc, levels, clocks, equiv, bench,
gatesim and mutants. The failed checks compare with run 012 as follows.

============  ===============================  ===============================
Check         Run 012                          Run 013
============  ===============================  ===============================
slack         setup -160.3 ps (59 ends),       setup -88.3 ps (25 ends), hold
              hold -16.8 ps at FF              -7.7 ps at SS in shift (two
                                               ``scan_in`` paths)
routing       26 in ``u_lane1``'s M6 straps    19 in the top's own blockage
lvs           one short to VDD                 passed
ir            8.28% VDD, 7.31% VSS             7.32% VDD, 6.15% VSS
electrical    81 pins over the slew limit,     57 pins over the slew limit,
              196 ports without buffer         worst 407 ps; 196 ports
rtl           384 registers differ             384 registers differ
crossings     lane resets not listed           lane resets listed as reset,
                                               but the partition pin is no
                                               flip-flop
levels        partition sign-off outdated      passed
============  ===============================  ===============================

The project's own scripts then ran on the sign-off outputs. The Gray
pointer buses of all four partitions pass, and the scan shift through all
20 chains of the routed netlists passes (16,177 flops). Flat timing and
the core_clk tree fail as below, all through ``u_lane2``, whose registers
are clocked last.

==================================  ============  ==========
Figure                              Measured      Limit
==================================  ============  ==========
func setup core_clk, SS             -178.3 ps     0
func setup lane_rclk2, SS           -173.0 ps     0
func hold core_clk, FF              -53.1 ps      0
core_clk skew, all sinks, SS        195.7 ps      100 ps
core_clk insertion, SS              538.9 ps      600 ps
==================================  ============  ==========

The worst setup paths run from ``scan_en`` into ``u_lane2``, and the worst
hold paths from the top's issue tap registers into ``u_lane2``. The tree
stage balances the partitions on their views' latency, and the ECO
repaired hold against the views, so neither sees the late clock inside
``u_lane2``.
