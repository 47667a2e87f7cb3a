.. ==========================================================================
.. 020_lane_shift_hold.rst   Partition shift hold on the crossings
.. ==========================================================================

==================================================
Run 020: shift hold on the partition's crossings
==================================================

Run 018's flat timing missed shift hold at FF by 12.7 ps inside each
partition (runs/018_top_eco_signoff.rst). The paths run from ``core_clk``
flops to ``lane_rclk`` flops, which in func are crossings bounded by
``set_max_delay`` with no hold check. In shift both trees run on
``scan_clk``, and the lane tree starts behind the lane root mux, so these
become hold paths between two trees. Their margin depends on how the top
drives the partition's ``core_clk`` pin: in run 018 the worst end read
+4.3 ps in the partition alone and -12.7 ps flat, where the lane root
mux's test leg, driven from the top's branch, put the lane tree's clock
about 75 ps behind the core tree's at ``u_lane2``.

Diagnosis
=========

A session on run 014's final database in shift mode at FF (final.spef)
listed every hold path under 60 ps and tagged those from a ``core_clk``
flop to a ``lane_rclk`` flop. Seven were under 40 ps, all of them the
first stage of a synchronizer on the lane side::

    CROSS   4.31  core_acknowledge -> u_lane_handshake.u_acknowledge_sync.meta/D
    CROSS   9.03  core_request -> u_lane_handshake.u_request_sync.meta/D
    CROSS  17.07  u_buffer.read_gray[0] -> u_buffer.u_read_sync.meta[0]/D
    CROSS  19.04  u_buffer.read_gray[2] -> u_buffer.u_read_sync.meta[2]/D
    CROSS  28.34  u_buffer.read_gray[3] -> u_buffer.u_read_sync.meta[3]/D
    CROSS  30.43  u_buffer.read_gray[1] -> u_buffer.u_read_sync.meta[1]/D
    CROSS  39.17  u_buffer.read_gray[4] -> u_buffer.u_read_sync.meta[4]/D

Paths within one tree, such as ``sum_window`` into ``slice_window`` at
14 ps, keep their margin in flat timing, since both ends move with the
same tree. A general shift hold repair to 22 ps (tried before this run,
not landed) added 414 buffers for them, and its reroute stopped.

Fix
===

A stage ``lane-hold`` between global and detailed routing (commit
f4a88f4, flow/brx_lane/backend.rst section 3): a func session lists the
ends of all paths from ``core_clk`` to ``lane_rclk`` (eight, the eighth a
scan input with 5 ns of margin), and a shift session at FF puts
``BUFx2`` cells in front of each end until it reads 40 ps on the global
routes. After detailed routing a shift session times the same ends on the
extracted wires and stops the route stage under 30 ps. A first version
put the cells in after detailed routing and routed only their nets; the
router left 179 spacing violations between clock wires and the rails in
all 64 iterations, so it was dropped.

The check was seen to fail once: with ``slice_window[37]``'s D pin (14.4
ps) added to its list of ends, it stopped with "shift hold below the
floor on the extracted wires".

Result
======

``make lane-gds lane-abstract THREADS=8`` from run 014's global route put
in 15 cells and routed with 0 violations. Shift hold at FF of the
crossing ends, partition alone (ps)::

    end                                   run 014   global routes   extracted
    u_lane_handshake.u_acknowledge_sync      4.3          41.8          39.3
    u_lane_handshake.u_request_sync          9.0          48.2          45.1
    u_buffer.u_read_sync.meta[0]            17.1          51.5          52.1
    u_buffer.u_read_sync.meta[2]            19.0          41.4          42.3
    u_buffer.u_read_sync.meta[3]            28.3          51.3          50.7
    u_buffer.u_read_sync.meta[1]            30.4          41.7          42.5
    u_buffer.u_read_sync.meta[4]            39.2          48.6          49.7

The whole ``signoff run`` with ``--record`` on the new database gave::

    SIGNOFF PASS brx_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

=============================  ============  ============
Figure (sign-off command)      Run 014       Run 020
=============================  ============  ============
setup WNS, func SS (ps)        +10.1         +7.5
hold WNS, func FF (ps)         +14.0         +14.4
hold WNS, shift FF (ps)        +4.3          +14.0
router violations              0             0
cell area (um2)                3,567.8       3,568.9
=============================  ============  ============

The worst shift hold is now ``locked`` into ``u_lock_sync.meta``, a path
from the lane tree into the core tree, whose margin grows when the lane
tree is later. Setup at SS lost 2.6 ps, since every net was routed
again; the worst path is inside the FFE (``f0_window[47]`` to
``products[623]``).

The abstract LEF is the same file as before. The three Liberty views
differ from run 014's, since every net, the pin nets among them, was
routed again, so the top is built again from synthesis on them (run 021).

Flat timing
===========

The partition's LEF is unchanged, so run 018's routed top still fits
it. ``make flat-timing`` on run 018's sign-off outputs of the top with
this run's sign-off outputs of the partition in all four places
(``STA_DIR=build/sta/lane020_top018``) gave, against run 018's flat
figures with run 014's partition (ps):

=====================  ========================  ========================
Check                  Run 018 top, run 014      Run 018 top, run 020
                       partition                 partition
=====================  ========================  ========================
func setup, SS         -121.7                    -123.7
func hold, FF          -0.5                      -1.1
shift setup, SS        +230.2                    +226.8
shift hold, SS         +1.8                      +21.7
shift hold, FF         -12.7                     -1.1
=====================  ========================  ========================

No path inside a partition misses in shift any more. The worst shift
hold at FF is now the same top-level path as in func, from ``u_lane3``'s
``rd_data[29]`` into the top's ``rd_data[173]`` (-1.1 ps), then
``ffe_grad[16]`` into ``ffe_grad[178]`` (-1.0 ps): paths into the top
that its ECO repairs, which from commit 4a57911 repairs hold to 10 ps
instead of 5. The setup miss at SS is the top's unbuffered broadcast
wires into the partitions, which run 021 rebuilds with the partition
views' slew limit. Neither is in the partition.

.. image:: 020_lane_final.png
   :width: 50%
