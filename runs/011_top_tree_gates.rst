.. ==========================================================================
.. 011_top_tree_gates.rst   Top tree rebuilt, SRAM pins on track
.. ==========================================================================

===================================================
Run 011: top clock tree rebuilt, SRAM pins on track
===================================================

The top was rebuilt from its floorplan by ``make top-place top-cts
top-route THREADS=12`` (detailed routing at eight threads) on RTL 86560e9,
with the views of the signed-off partition (run 007) and the flow of
commit 39b245b. Three faults of run 010 were addressed: SRAM pins off the
routing tracks, a tree too deep for the 600 ps insertion target, and
clock gates whose registers came 140 ps from the rest.

The replay SRAMs had stood on the row grid, which put their 24 nm M4 pins
6 nm off the M4 tracks. Each SRAM now moves by less than one pitch so that
its pins lie on the M4 and M5 tracks. Detailed routing then ran through
pin access and its first iteration with no ``DRT-0255``, where run 010
had stopped at 20% of that iteration. The picture shows the tree stage.

.. image:: 011_top_cts.png
   :width: 60%

Three tree structures were tried at the tree stage, each one read from the
tree report and the worst paths before the next.

=============================================   =========  =========  ==========  ========  =========
Structure                                       Registers  SRAMs      Partitions  Setup     Hold
                                                (ps, SS)   (ps, SS)   (ps, SS)    (ps)      (ps)
=============================================   =========  =========  ==========  ========  =========
run 010: mux as placed, gate subtrees           581-664    477-670    539-549     -148.8    -0.8
gates cloned by location, left on the tree      397-499    430-478    577-670     -171.0    -25.9
gates off the tree, hung on nearest leaf        279-794    311-361    382-428     -177.0    -219.0
gated registers on the trunk, gates re-cloned   350-414    383-405    393-440     -143.3    +2.2
=============================================   =========  =========  ==========  ========  =========

The partition figures include the view latency of 171 ps. Left on the
trunk, the clones joined the tree builder's macro tree with the partitions,
which were then clocked 180 ps after the registers. Hung on the nearest
register leaf, a clone in the correlator's far west found none nearby,
since no ungated register stands there, and drew its clock from 90 um
away. In the kept structure the gated registers are clustered with the
rest, and each gate is cloned in place of every leaf buffer that drives
its registers: 496 clones, and 53 leaf buffers left without loads were
removed.

Global routing closed with no overflow. After repair on its wires the
figures were:

.. code-block:: text

   core_clk     setup  SS       -173.2      -7168.0       63
   core_clk     hold   FF          2.8          0.0        0
   registers (6448)           SS      377.5    411.6    451.3     73.7
   srams (7)                  SS      413.7    424.4    438.9     25.2
   partitions (4)             SS      384.1    427.7    452.0     68.0
   all sinks                  SS      377.5             452.0     74.5
   top utilization (%)                49.9

All 63 failing endpoints are the enables of the parser's register clock
gates, reached from ``mac_data`` through the register decode. That path
missed by 50 ps already at placement with ideal clocks, and a gate's
enable needs 53 ps of setup at SS. The RTL now registers the decoded write
first (commit 476fc1f). Three ``scan_en`` paths missed the 700 ps bound by
up to 22 ps, where a BUFx4 leaf took the clones' SE pins and drove 88 fF;
the leaves are now BUFx6f with sixteen loads (commit 9e2657c).

Detailed routing was stopped in its second iteration (7,832 violations at
60% of it, 13,939 after the first, 33 minutes in all) to give the cores to
run 012 with the new RTL. This run therefore has no routed database, and
its setup figures are from global routing.
