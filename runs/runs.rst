.. ==========================================================================
.. runs.rst   Table of runs
.. ==========================================================================

=============
Table of runs
=============

The runs that decided something are listed below with the stage reached
and the main figures at SS. Each run has its record beside this table.

===  ==========================  ============  ========  ========  =========  ============  ============  ============  ==========  =====
Run  Level and change            Stage         WNS       TNS       Hold       Overflow      DRC count     Area          Cells       Util.
                                               (ps)      (ns)      (ps)                                   (um2)                     (%)
===  ==========================  ============  ========  ========  =========  ============  ============  ============  ==========  =====
001  brx_lane TAPS 3 to 7        synthesis     -         -         -          -             -             1,852 to      13k to 24k  -
                                                                                                          3,260 s.
002  brx_lane TAPS = 5           placement     +25.2     0         +15.4      -             -             2,863.6       20,283      57.3
003  top, stand-in partition     placement     -233.6    -190.8    -12.8      -             -             7,467.4       43,450 s.   59.7
004  testbench, TAPS = 6         RTL bench     -         -         -          -             -             -             -           -
005  brx_lane TAPS = 6           placement     +25.1     0         +15.4      -             -             3,331.2       24,465      59.1
006  top, new correlator, views  placement     -163.5    -109.4    -14.2      -             -             6,165.3       35,194 s.   51.5
007  brx_lane to GDS, sign-off   sign-off      +5.0      0         +7.0       0             0             3,566.5       27,426      62.0
008  top, RTL timing fixes       placement     -10.9     -0.02     -9.6       -             -             not recorded  42,445      46.0
009  top clock tree and route    global route  -127.4    -3.4      -17.0      51,821        -             not recorded  48,322      49.7
010  top, M7 open to the router  global route  -159.9    -5.7      -46.4      0             not recorded  not recorded  47,738      49.4
011  top tree, SRAM pins         global route  -173.2    -7.2      +2.8       0             13,939        not recorded  47,137      49.9
012  top, frozen RTL             GDS           -151.1    -2.8      -16.8      0             26            not recorded  46,831      49.8
013  top, MAC cone, ECO          sign-off      -88.3     -1.2      -7.7       not recorded  19            6,760.1       47,864      50.2
014  brx_lane outline, scan_en   sign-off      +10.1     0         +4.3       0             0             3,567.8       27,411      56.8
014  top, closure changes        global route  -210.5    -14.0     -3.7       21            -             6,449.9       44,433      50.0
015  top, gap 4.32 um east       global route  +0.6      0         +8.9       0             -             6,680.2       47,322      51.9
016  top, fences, balance        global route  -269.9    -18.3     -13.7      0             -             6,466.9       44,476      50.2
017  top, repair on routes       route, ECO    -19.8     -0.1      +3.1       0             1             6,574.1       45,221      51.1
018  top, ECO in two rounds      sign-off      -1.7      -0.002    +4.5       0             0             6,584.3       45,329      51.1
019  top, partition pin slew     global route  +0.1      0         +8.9       0             -             6,463.6       44,458      50.2
020  brx_lane shift hold cells   sign-off      +7.5      0         +14.0      0             0             3,568.9       27,426      56.8
021  top on run 020's views      sign-off      +7.3      0         +9.9       0             0             6,653.1       45,919      52.5
022  top, outputs on M5 to M7    sign-off      +7.3      0         +9.9       0             0             6,653.1       45,919      52.5
023  brx_lane, release 1.0       sign-off      +7.5      0         +14.0      0             0             3,568.9       27,426      56.8
023  top, release 1.0            sign-off      +7.3      0         +9.9       0             0             6,653.1       45,919      52.5
024  brx_lane, spare cells       sign-off      +7.7      0         +11.0      0             0             3,599.5       27,680      57.3
024  top, spare cells            route         +0.6      0         +10.0      0             5             6,642.9       45,830      52.2
025  brx_lane, release 1.1       sign-off      +7.7      0         +11.0      0             0             3,599.5       27,680      57.3
025  top, release 1.1            sign-off      +6.6      0         +10.0      0             0             6,679.0       46,291      52.5
026  brx_lane, repaired layout   sign-off      +7.7      0         +11.0      0             0             3,599.5       27,680      57.3
026  top, repaired layout        route, ECO    -39.7     -0.34     +4.6       0             2             6,641.0       45,740      51.9
027  top, repaired layout        sign-off      +4.9      0         +8.5       0             0             6,665.0       46,028      52.1
===  ==========================  ============  ========  ========  =========  ============  ============  ============  ==========  =====

Slacks are with ideal clocks at placement, and the top's WNS is on
``core_clk``. Overflow is the global router's total and the DRC count the
detailed router's violations at the end of the run. A dash marks a stage
that the run did not reach, and "not recorded" a figure that its record
does not give. Area is the cell area of the level without its partitions
and SRAMs, and cells are placed cells without taps, or synthesized cells
where marked "s.". The area of runs 007 and 013 is the sign-off command's
figure, written with its record of the run.

Run 007 routed with no overflow and no router violation, and its figures
are the sign-off command's. Run 014's top figures are on global-route
wires before that stage's repair, which had not ended when the run was
stopped. Run 015 was stopped after the global router's overflow count,
and its slacks are the clock tree stage's. Run 016's slacks are on
global-route wires before that stage's repair, which failed at
legalization. Run 017's slacks, area and cells are on the extracted
wires of its routed database before the ECO (setup at SS, hold at FF), its
DRC count is the detailed router's, and its ECO stopped in rerouting on
pins without access points (DRT-1231), so it has no final database. Run
018 takes run 017's routed database through the ECO, and its figures are
the sign-off command's on the last ECO round (hold at FF), with cells from
the fill stage's report. Run 019's slacks, area, cells and utilization
are the clock tree stage's, since its global route stage had not ended when its
record was written. Run 020's figures are the sign-off command's, with
hold in shift mode at FF. Run 021's figures are the sign-off command's
after its slew stage (hold at FF), with cells from the fill stage's
report; it is open only on one pin over the slew limit at SS. Run 022 takes run 021's last ECO round through the changed slew stage, and its figures are the sign-off command's (hold at FF), with cells from the fill stage's report. Run 023 is release 1.0, one ``make signoff`` from a clean checkout that rebuilt both levels in a build folder of its own; its figures are the sign-off command's (partition hold in shift mode at FF, top hold at FF), and its databases equal those of runs 020 and 022. Run 024 adds spare cells at both levels: the partition's figures are the sign-off command's (hold in shift mode at FF), the top's are the global route stage's report after its repair, with the detailed router's 5 violations; its first ECO round stopped on the flow's own setup guard. Run 025 is release 1.1's run, one ``make signoff`` of commit 436b8ad from a clean checkout; its partition is byte for byte run 024's, and its top figures are the sign-off command's (hold at FF), with cells from the final stage's report; the last ECO round's router reported 51 violations that the sign-off routing and drc checks do not find (DRC count 0 is the sign-off command's). Run 026 lays the block out again after three repairs; its partition figures are the sign-off command's (hold in shift mode at FF), and its top figures are the extracted routed database's at the start of the first ECO round (``eco_before.rpt``), with the detailed router's 2 violations. Run 027 takes run 026's routed top through the ECO rounds, the reroute and threshold swap stages added in that run, fill and GDS; its figures are the sign-off command's (hold at FF), with cells and utilization from the final stage's report. Run 009 stopped in global routing. Run 010
closed global routing and stopped 20% into the first detailed routing
iteration on SRAM pin access (DRT-0255), so it has no violation count. Run
011 was stopped in the second detailed routing iteration, and its count is
the one after the first. Run 012 is the top's first routed database and
GDS, and its figures are from the flow's extraction, not the sign-off
command's. Run 013 went through a whole sign-off of the top, and its
figures are the sign-off command's (hold in shift mode at SS), with the 19
router violations left after the ECO.
