.. ==========================================================================
.. runs.rst   Table of runs
.. ==========================================================================

=============
Table of runs
=============

The runs that decided something are listed below, with the stage reached
and the main figures at SS. Slacks are with ideal clocks at placement. DRC
counts and overflow are given only for runs that routed. Each run has its
record beside this table.

===  ==========================  ============  =========  ==========  =========  ==========  ===========
Run  Level and change            Stage         WNS (ps)   TNS (ns)    Hold (ps)  Cells       Util. (%)
===  ==========================  ============  =========  ==========  =========  ==========  ===========
001  brx_lane TAPS 3 to 7        synthesis     -          -           -          13k to 24k  -
002  brx_lane TAPS = 5           placement     +25.2      0           +15.4      20,283      57.3
003  top, stand-in partition     placement     -233.6     -190.8      -12.8      43,450 s.   59.7
004  testbench, TAPS = 6         RTL bench     -          -           -          -           -
005  brx_lane TAPS = 6           placement     +25.1      0           +15.4      24,465      59.1
006  top, new correlator, views  placement     -163.5     -109.4      -14.2      35,194 s.   51.5
===  ==========================  ============  =========  ==========  =========  ==========  ===========

Cells are placed cells without taps, or synthesized cells where marked
"s.". The top's WNS is on ``core_clk``. No run has reached clock tree
synthesis or routing, so overflow, DRC count and routed area are not
available yet.
