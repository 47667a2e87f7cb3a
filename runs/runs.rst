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
007  brx_lane to GDS, sign-off   sign-off      +5.0       0           +7.0       27,426      62.0
008  top, RTL timing fixes       placement     -10.9      -0.02       -9.6       42,445      46.0
009  top clock tree and route    global route  -127.4     -3.4        -17.0      48,322      49.7
010  top, M7 open to the router  global route  -159.9     -5.7        -46.4      47,738      49.4
011  top tree, SRAM pins         global route  -173.2     -7.2        +2.8       47,137      49.9
012  top, frozen RTL             GDS           -151.1     -2.8        -16.8      46,831      49.8
013  top, MAC cone, ECO          sign-off      -88.3      -1.2        -7.7       47,864      50.2
===  ==========================  ============  =========  ==========  =========  ==========  ===========

Cells are placed cells without taps, or synthesized cells where marked
"s.". The top's WNS is on ``core_clk``. Run 007 routed with no overflow
and no router violation, and its figures are the sign-off command's. Run
009 stopped in global routing with an overflow of 51,821, and run 010
closed global routing with none. Run 012 is the top's first routed
database and GDS, with 26 router violations left, and its figures are
from the flow's extraction, not the sign-off command's. Run 013 went
through a whole sign-off of the top, and its figures are the sign-off
command's (hold in shift mode at SS).
