.. ==========================================================================
.. 004_bench_first_pass.rst   First full testbench pass
.. ==========================================================================

==================================
Run 004: first full testbench pass
==================================

The top-level testbench was run on the RTL of both levels by the sign-off
command, ``signoff run signoff/gloxinia_brx.toml --only lock,design,bench``,
at TAPS = 6 with the cases that the reference model generated for it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        18 of 18 items passed, 25 s
   figures: bench_words_per_625_cycles=486 bench_cycles=8025
   bench_marker_latency_cycles=788 bench_latency_spread_cycles=0

The ten runs are listed below with the cycles simulated at TAPS = 5, where
they were first measured on one core.

================  ===================  ==========
Run               Core cycles          Wall time
================  ===================  ==========
workload          13,390               0.43 s
smoke             6,602                0.16 s
latency           129,547              2.8 s
bursts            11,945               0.38 s
delimiter         7,594                0.16 s
config            10,025               0.32 s
lane_reset        57,945               1.1 s
reset_phase       64,544               1.4 s
lane_faults       56,642               0.9 s
random_start      40,843               0.7 s
================  ===================  ==========

The latency run made 21 measurements over 20 resets with random lane
phases and skew of up to six words. Every one gave a release on edge
c0+13 and a marker-to-output latency of 788 core cycles, so the spread is
0. Coverage on the same runs was 99.45% of lines and 97.8% of branches.
Mutants and gate-level simulation were not run here.

The checker was seen to fail on three planted faults: one flipped bit in
an expected word (fails at cycle 1175), a marker lock that drops lock
after two misses (fails ``lane_faults``) and a hold window one edge short
(fails ``latency`` with a release at c0+12).
