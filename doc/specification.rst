.. ==========================================================================
.. specification.rst   Gloxinia-BRX design specification
.. ==========================================================================

==================================
Gloxinia-BRX design specification
==================================

1. Design
=========

Gloxinia-BRX is the upstream burst receiver front end of a 50G PON OLT in
ASAP7. Four lanes from the ADC link PHY arrive on their own recovered clocks.
Each lane word carries eight 6-bit samples, and together the four lanes carry
32 samples of the 24.8832 GBd upstream. The block aligns the lanes, stores
the raw words in a replay buffer, trains an FFE on each burst's preamble,
finds the delimiter and sends 4-bit soft symbols to the LDPC decoder on one
1.0 GHz core clock.

The design has two levels. The lane partition ``brx_lane`` is hardened once
and placed four times as ``u_lane0`` to ``u_lane3``. It holds marker lock,
descrambler, elastic buffer, FFE, slicer and the LMS partial sums. The top
``gloxinia_brx`` holds deskew, the replay buffer on six ``fakeregfile_128x64``
macros, the job scheduler, tap update, the tap store on one
``fakeram_256x64``, the correlator, the output formatter and the MAC packet
parser.

The main parameters are listed below.

=====================  =========  ==========================================
Parameter              Value      Note
=====================  =========  ==========================================
``TAPS``               5          FFE taps, 3 to 7 allowed
R                      224        output lag in words
replay depth           256        words of 192 bits
elastic buffer depth   16         words of 48 bits and a marker flag
marker period          2048       words on every lane
word rate              486/625    words per core cycle
hold window D          10         core cycles
coefficient loop       9          core cycles (12 allowed)
context FIFO depth     8          bursts
descriptor FIFO depth  4          bursts
=====================  =========  ==========================================

2. Clocks, resets and test
==========================

2.1 Clocks
----------

The clocks are listed below.

==================  ============  ==========  ====================================
Clock               Source        Period      Use
==================  ============  ==========  ====================================
``core_clk``        chip PLL      1.000 ns    top and partition core domains
``lane_rclk0..3``   lane CDR      1.286 ns    lane domain of one partition each
``scan_clk``        tester        10 ns       every flip-flop in ``shift`` mode
==================  ============  ==========  ====================================

The lane clocks run at 777.6 MHz, which is exactly 486/625 of ``core_clk``.
They are asynchronous to ``core_clk`` and to each other. No clock is divided.
The word strobe of section 5.1 matches the core domain's read rate to the
lane rate.

In ``shift`` mode ``test_mode`` is 1. One clock mux at the top's ``core_clk``
root then selects ``scan_clk``, so the partitions receive it on their
``core_clk`` pin, and each partition's lane root mux selects its ``core_clk``
pin in place of ``lane_rclk``. Every mux sits behind the ``brx_clock_mux``
wrapper. ``test_mode`` is static in each mode.

Clock gates sit behind the ``brx_clock_gate`` wrapper, whose test enable is
``scan_en``. They gate each elastic buffer entry on its write, the FFE stages
F1 to F3 when their input stage holds no word, and the correlator registers
outside search windows.

2.2 Resets
----------

Every flip-flop has a synchronous reset or none, so that every flip-flop can
be a scan flop. The reset inputs are asynchronous and active low.

``core_rst_n`` is synchronized by two flip-flops at the top and then passes
one more top register before it leaves for the four partitions, which
register it once at their pins. The top's own core logic takes the reset
from a second register after the first, so the top and all four partitions
leave reset on the same ``core_clk`` edge.

Each ``lane_rst_nK`` is synchronized by two flip-flops on its own lane clock
inside partition K.

The effect of each reset alone is given below.

=================  ===========================================================
Reset              Effect
=================  ===========================================================
``lane_rst_nK``    Lane K's lock drops to hunt, its write pointer is zeroed
                   and it requests a flush (section 3.5). Partition K's core
                   side zeroes its read pointer and reports ``lane_ok`` low,
                   so deskew restarts for all four lanes. A burst being sent
                   ends with ``sym_valid`` low, trained contexts are dropped
                   and ``sts_flags`` bit 0 is set. Queued descriptors are
                   kept. The tap store is kept.
``core_rst_n``     Every core-domain register of the top and of the four
                   partitions takes its reset value. Configuration registers
                   return to their defaults, the descriptor FIFO and all
                   status flags are cleared and ``mac_ready`` is low. Each
                   partition's core side requests a flush of its elastic
                   buffer. Lane lock is kept. The tap store contents are
                   kept, and the replay buffer contents are not used again.
=================  ===========================================================

Each reset must be held low for at least 16 cycles of its own clock. That
length covers the two-flop synchronizer (3 cycles), the flush request and
acknowledgement round trip (at most 3 cycles of each clock through two
synchronizers, about 9 ns), and at the top the two distribution registers.
A shorter pulse may be missed by the synchronizer. The lane clocks and
``core_clk`` must run while a reset is asserted.

No port accepts a transfer while the logic behind it is in reset.
``mac_ready`` is low from the first cycle in which the top's internal reset
is asserted until the first cycle after it ends. ``sym_valid`` is low during
and after a reset until a burst is sent.

2.3 Scan
--------

Scan chains never mix clock trees and hold at most 1,000 flip-flops. Each
partition has one lane chain and two core chains, ``scan_in[2:0]`` and
``scan_out[2:0]``, with index 0 the lane chain. The top has four chains of
its own on ``scan_in[3:0]`` and ``scan_out[3:0]``, and passes the chains of
partition K on bits ``4+3K`` to ``6+3K``, so that the top's scan ports are
16 bits wide. In the RTL every ``scan_out`` bit is driven low and the chains
are stitched after placement.

3. Lane partition ``brx_lane``
==============================

3.1 Lane format
---------------

Sample i of a lane word is bits [6i+5:6i] in two's complement, and sample 0
is the earliest. Lane K carries symbols 8K to 8K+7 of each 32-symbol group.

Every 2,048th word on every lane is an alignment marker, sent at the same
sample time on all four lanes. A marker holds the pattern ``0xF6A13C5D`` in
bits [47:16] and a 16-bit sequence number in bits [15:0]. The number counts
markers and is equal on all four lanes. Markers are not scrambled.

Data words are scrambled by an additive PRBS31 with polynomial
x^31 + x^28 + 1. The sequence p(n) starts from the lane's seed, with p(i)
equal to seed bit i for i from 0 to 30, and continues as
p(n) = p(n-31) xor p(n-28). Data word k after a marker, counted from 0,
is descrambled as bit i xor p(48k+i). The seeds are given below.

======  ================
Lane    Seed (31 bits)
======  ================
0       ``31'h0A5F3C21``
1       ``31'h1B647D32``
2       ``31'h2C718E43``
3       ``31'h3D8E9F54``
======  ================

The partition knows its lane from its static ``lane_id[1:0]`` input, which
the top ties to K for ``u_laneK``.

3.2 Lane pipeline
-----------------

Lane data is captured at the partition pins on the falling edge of
``lane_rclk`` and retimed to the next rising edge. The PHY's data is stable
from 450 ps after one rising edge at the pin to 60 ps after the next, so the
falling edge lands in that window for any insertion delay of the lane tree
from about 100 to 350 ps.

The lane stages are listed below. E0 is the rising edge after which the PHY
presents a word.

=====  ====================  ===============================================
Stage  Edge                  Content
=====  ====================  ===============================================
L0     falling edge after E0 raw word captured at the pins
L1     E1                    raw word retimed
L2     E2                    lock state, marker flag, descrambled word
L3     E3                    word written into the elastic buffer
=====  ====================  ===============================================

A word is therefore written into the elastic buffer on the third rising edge
after the edge that presents it.

3.3 Marker lock
---------------

The lock state machine reads the L1 word. A word matches when its bits
[47:16] equal the marker pattern.

=========  ==================================================================
State      Behaviour
=========  ==================================================================
HUNT       A matching word moves to CONFIRM and starts the word count at 0
           on the next word.
CONFIRM    The word count runs. The 2,048th word after the found marker is
           the slot. If it matches, the state moves to LOCKED and that word
           is the first one written; otherwise the state returns to HUNT.
LOCKED     At each slot a match clears the miss count and takes the
           sequence number from the word. A miss adds one to the miss count
           and predicts the number as the last one plus one. At the third
           consecutive miss the state returns to HUNT and the slot word is
           not written.
=========  ==================================================================

In LOCKED every word is written with its marker flag, which is 1 exactly at
slots. A slot word is written as the pattern and the sequence number, taken
or predicted. Other words are descrambled with k equal to the word count.
``lane_rst_n`` returns the state to HUNT.

3.4 Elastic buffer
------------------

The buffer holds 16 entries of 48 data bits and the marker flag, written on
``lane_rclk`` and read on ``core_clk``. Its write pointer crosses to the core
side and its read pointer back as 5-bit Gray codes through two-flop
synchronizers. Each entry's register is clock-gated by its write.

The writer compares its pointer with its synchronized copy of the read
pointer. A write into a full buffer is dropped and sets the overflow flag,
which crosses to the core side through a two-flop synchronizer. The reader
reads the entry at its read pointer directly, since the entry was written
at least two lane cycles before the reader can see the new write pointer.

3.5 Flush handshake
-------------------

A reset of either side flushes both, and a core side that sees overflow
also starts a flush. Each side has a requester and an acknowledger, and each
request and acknowledgement crosses through a two-flop synchronizer.

The requester is in REQ during its own reset and after an overflow (core
side only). In REQ it drives its request high. When it sees the other
side's acknowledgement high it drops the request and moves to WAIT, and when
it then sees the acknowledgement low it moves to RUN.

The acknowledger registers the other side's synchronized request as its own
acknowledgement. While that request or acknowledgement is high, and while
its requester is in REQ, a side holds its own pointer and its copy of the
other side's pointer at zero. The lane side also clears the overflow flag.

The lane side writes only when its requester is in RUN and it is neither
seeing a request nor acknowledging one. The core side reads under the same
rule. The lane side therefore writes nothing until the acknowledgement of
its own request has returned and fallen again, and the core side does not
resume until its copy of the write pointer follows a pointer that has been
zero for at least two cycles.

3.6 Read side
-------------

The core side of the partition reads the buffer in one of four states.

=========  ==================================================================
State      Behaviour
=========  ==================================================================
DISCARD    Reads one word in each cycle in which the buffer holds one, and
           reports each marker read with ``mk_valid`` and ``mk_seq``.
SEEK       Entered when ``seek`` is high. Reads and reports like DISCARD,
           except that a marker whose number equals ``target`` stays at the
           head unread and the state moves to HOLD.
HOLD       Reads nothing and drives ``hold`` high. On ``release`` the state
           moves to RUN.
RUN        Reads one word on each ``rd_strobe`` and drives it on
           ``rd_data`` and ``rd_marker``. A strobe that finds the buffer
           empty sets the underflow flag.
=========  ==================================================================

When ``seek`` is low, SEEK, HOLD and RUN return to DISCARD and the underflow
flag clears. ``release`` arrives with the first ``rd_strobe`` in the same
cycle, and that strobe reads the held marker.

``lane_ok`` is high when the synchronized lock is high, the core side may
read under section 3.5 and the underflow flag is clear.

The core-side timing from the partition's input pins is fixed. A strobe
registered at the pin on edge t reads the buffer on edge t+1, which also
loads ``rd_data`` and ``rd_marker``. A write on lane edge E3 is first seen by
the reader after the core edge c0+1, where c0 is the first ``core_clk`` edge
after E3, and a target marker then moves the read side to HOLD on edge c0+2,
which is also the edge on which the ``hold`` output rises.

3.7 FFE, slicer and LMS partial sums
------------------------------------

The partition's FFE runs on words that the top issues. The top sends a
window of 8 + TAPS - 1 samples, the TAPS coefficients, an erasure flag and a
valid flag. Window sample m (m = 0 to 8+TAPS-2) is the sample of symbol
8K - (TAPS-1) + m of the issued word, where a negative index stands for the
end of the job's previous word. Each sample of -32 is replaced by -31.

With w(m) the clipped window and c(j) the 8-bit signed coefficients,
output i of the eight is

    y(i) = sum over j = 0 to TAPS-1 of c(j) * w(i + TAPS - 1 - j)

so c(0) weights the newest sample.

The slicer makes a 4-bit soft symbol and an error sign from each y(i) with
the amplitude A (``TARGET_AMP``) and the shift ``REL_SHIFT``.

======================  ======================================================
Value                   Rule
======================  ======================================================
hard decision (bit 3)   1 when y >= 0
reliability (bits 2:0)  min(7, abs(y) >> REL_SHIFT)
error e                 y - A when y >= 0, else y + A
error sign s            +1 when e > 0, -1 when e < 0, 0 when e = 0
erased word             every soft symbol is 0000 and every error sign is 0
======================  ======================================================

The LMS unit returns TAPS partial sums

    g(j) = sum over i = 0 to 7 of s(i) * w(i + TAPS - 1 - j)

each in 9 bits, since abs(g) <= 8 x 31 = 248.

The pipeline is given below, with stage F0 registered at the input pins and
F4 registered at the output pins.

=====  =======================================================
Stage  Content
=====  =======================================================
F0     window, coefficients, erasure and valid from the pins
F1     clipped products
F2     FFE outputs y(0) to y(7)
F3     soft symbols and error signs, window delayed to match
F4     partial sums and soft symbols at the output pins
=====  =======================================================

``ffe_valid`` at F4 is F0's valid delayed by four cycles. Soft symbol i is
``ffe_sym[4i+3:4i]`` and partial sum j is ``ffe_grad[9j+8:9j]``.

4. Deskew
=========

Deskew aligns the four read sides on one marker. It has three states.

=========  ==================================================================
State      Behaviour
=========  ==================================================================
WAIT       ``seek`` is low. Each lane's report is noted, and a lane's note
           is cleared while its ``lane_ok`` is low. Once all four lanes
           have ``lane_ok`` high and have reported a marker since WAIT
           began, the target is the number of the report that completed
           the set plus one (of the lowest-numbered lane when several
           complete it in one cycle), ``seek`` rises and the state moves
           to SEEK.
SEEK       ``seek`` is high. At the first cycle in which a ``hold`` input is
           high the window count starts. If all four ``hold`` inputs are
           high in the cycle before the tenth edge after that, ``release``
           and the first strobe are driven on that edge and the state moves
           to RUN. Otherwise the attempt fails.
RUN        Words arrive on the word strobe (section 5.1).
=========  ==================================================================

An attempt fails, and the state returns to WAIT with ``seek`` low, when a
``lane_ok`` input is low in SEEK or RUN, when a lane reports in SEEK a marker
at or past the target (its number minus the target, modulo 2^16, below
2^15), when the hold window ends without all four holds, or when the marker
check of section 5.2 fails. A failure in RUN sets ``sts_flags`` bit 0, and a
marker check failure also sets bit 7. A report of a marker before the
target is ignored in SEEK.

The hold window of 10 cycles covers six words of lane skew. Let c0 be the
first ``core_clk`` edge after the earliest lane writes the target marker.
Its ``hold`` is registered at the top on edge c0+3. A lane six words
(7.72 ns) later writes before edge c0+8 at the latest, so its ``hold`` is at
the top by edge c0+11, two edges before the decision, which leaves one edge
for a synchronizer that resolves a cycle late in silicon. The release edge
is c0+13 and the earliest lane's first read is on edge c0+15, by when it has
written at most 12 words after the marker, so it holds at most 13 of its 16
entries.

Release is a fixed number of cycles after the earliest lane's marker is
written, whatever the other lanes' skew. Every later stage has a fixed
depth, so the marker-to-output latency of section 8 is one value after every
reset in zero-delay simulation.

``sts_aligned`` is the RUN state register itself, so it rises on the
release edge, and ``sts_align_seq`` holds the target of the last release
from that edge on.

5. Replay buffer and job scheduler
==================================

5.1 Word strobe
---------------

A 10-bit accumulator adds 486 modulo 625 in each cycle of RUN, and the word
strobe is high on each overflow. On the release edge the accumulator is
loaded with 0 and the strobe register with 1, so the target marker is read
on the release edge's strobe. In each later cycle of RUN the accumulator
value a becomes a + 486 - 625 with the strobe high when a + 486 >= 625, and
a + 486 with the strobe low otherwise. The strobe is low outside RUN.

A strobe registered at the top on edge t reaches the partition pins on edge
t+1, reads on edge t+2 and is in the top's input register on edge t+3. The
cycle after edge t+3 is that word's write cycle.

5.2 Write
---------

The write time is a 27-bit word time, the marker sequence number in bits
[26:11] and the word offset in bits [10:0]. It is loaded with the target and
offset 0 on the release edge and advances by one on each write edge. The
replay address of a word is its word time modulo 256.

In a write cycle the top checks the marker flags. At offset 0 all four
lanes must have the marker flag and carry exactly the pattern and the write
time's sequence number; at any other offset no lane may have the flag.
A miss fails the alignment (section 4). A marker word is written as zeros,
so its samples enter the FFE as zero.

The buffer is two banks of 128 words by three slices of 64 bits. Address bit
7 selects the bank and bits [6:0] the row. Slice s holds bits [64s+63:64s]
of the 192-bit word, whose bits [48K+47:48K] are lane K's. The write port's
address, data and enable are registered on the write edge, and the macro
writes on the next edge. The read port works the same way, and its data is
in the issue register one edge after the macro reads.

A read of word x is allowed in a cycle in which the write time is w when
w - 255 <= x <= w - 1. The word read then was written on an earlier edge
and is not being overwritten on the edge that reads it. The macro model
gives old data on a read of the address being written, but the scheduler
never makes such a read.

5.3 Jobs
--------

The FFE serves two jobs and issues at most one word per cycle. A decision in
a cycle is registered into the read port on the next edge (RA edge k), the
word is in the issue register on edge k+2, and its partition F0 stage on
edge k+3.

The output job reads word x = w - R in each write cycle, where w is the
write time, when the head of the context FIFO holds a burst whose output
range [V, E] contains x (section 6). When x equals E the head is removed on
the same edge.

The training job issues in every cycle in which the output job does not.

5.4 Training
------------

The training engine has four states.

=========  ==================================================================
State      Behaviour
=========  ==================================================================
IDLE       In RUN, looks at the head of the descriptor FIFO in each cycle.
           With a = w - S modulo 2^27 and S the burst's first word: for
           a = 0 or a >= 2^26 it waits. For a > 255, or when the deadline
           below has passed, it drops the descriptor and sets
           ``sts_flags`` bit 5. Otherwise it takes the descriptor, requests
           the tap store read and moves to LOAD.
LOAD       The read request stands in every LOAD cycle until it is
           granted. When the read is granted in a cycle, the tap store port is
           registered on the next edge, the macro reads on the edge after,
           and the training taps are loaded on the third edge, on which the
           state moves to TRAIN with the pointer at S, pass 1.
TRAIN      Issues word x at the pointer in each cycle that the output job
           leaves free. After word S+P-1 the pass ends: the next pass
           restarts at S, and after pass N the state moves to DRAIN on that
           issue's edge.
DRAIN      Lasts 11 cycles. On its eleventh edge the context is written
           into the context FIFO, a write-back is requested when the
           descriptor asks for one, and the state returns to IDLE.
=========  ==================================================================

In TRAIN three conditions end training early. They are checked in every
cycle, before an issue, and the state moves to DRAIN on that cycle's edge
without an issue.

- Deadline: w - (V + R - 16) modulo 2^27 is below 2^26, where V = S + P.
- Overwrite: w - x modulo 2^27 is above 255.
- Next burst: the pass is 2 or later and the descriptor FIFO's head has its
  first word written (its a is between 1 and 2^26 - 1).

In pass 1 a word that is not written yet (w - x modulo 2^27 equal to 0 or
at least 2^26) is not issued, and the engine waits. A burst's first pass is
not ended by the next burst, so every burst gets its first pass when the
deadline and the overwrite bound allow it.

The deadline puts the context into the FIFO at least 6 words before the
output job reaches V. The training taps are loaded from the tap store as
described in section 6.2 at the start of each burst.

5.5 Tap update
--------------

Each of the training taps T(j) is 16 bits, signed. The top sums the four
partitions' partial sums g(j) into G(j) of 11 bits on the edge after they
arrive, and on the next edge updates

    T(j) = sat16(T(j) - (G(j) >>> MU_SHIFT))

where >>> is the arithmetic shift and sat16 limits to -32768 and 32767. Only
partial sums of words that the training job issued update the taps. The
FFE applies T(j)[15:8].

5.6 Coefficient loop
--------------------

The loop count is given below for a word in the issue register on edge e.

==========================================  ======  =========
Step                                        Cycles  Edge
==========================================  ======  =========
issue register to partition F0              1       e+1
F0 to F4 in the partition                   4       e+5
partition pins to the top's input register  1       e+6
sum of the four partial sums                1       e+7
tap update                                  1       e+8
issue register                              1       e+9
==========================================  ======  =========

The taps in the issue register on edge e+9 include that word's update, so
the loop is 9 cycles of the 12 allowed. Every partition has the same count.

5.7 Issue register and windows
------------------------------

The issue register holds, for each lane K, the window of section 3.7 built
from the word read and from the job's tail, which is the last TAPS-1 samples
of lane 3 in the job's previous word. The tail is zero for the first word
of each training pass and for the first word V of each output range. The
coefficients are T(j)[15:8] as they stand before the issue edge for the
training job, and the head context's taps for the output job. The erasure
flag is 1 when the word's offset is 0. The taps bus is shared by all four
partitions.

6. Bursts
=========

6.1 Descriptors and contexts
----------------------------

A burst descriptor gives the ONU ID, the start word S as a sequence number
and offset, the preamble length P in words (32 to 240), the search window W
in words (1 to 8), the passes N (1 to 8), the write-back flag and the
payload length L in words (1 to 65,535). The search window starts at
V = S + P, and the delimiter may start at any of the 32 symbol positions of
words V to V+W-1. The output range is [V, E] with E = V + W + L.

The descriptor FIFO holds four descriptors in arrival order. When training
ends the engine writes a context into the context FIFO, which holds the
eight applied taps T(j)[15:8], the ONU ID, V, W and L. The output job takes
the head's taps for the whole output range. Eight entries cover every
case that the parser accepts, since accepted bursts do not overlap and
each lasts at least 34 words, so at most eight bursts have started and not
left the output within R + 34 words.

A deskew restart clears the training engine, the context FIFO, the output
job, the correlator and the formatter, and keeps the descriptor FIFO. When
the engine was not in IDLE or the context FIFO was not empty, the restart
also sets ``sts_flags`` bit 5. After
the next release the engine drops each queued descriptor whose first word
has passed by more than 255 words, or whose deadline has passed, with
``sts_flags`` bit 5, and keeps later ones.

6.2 Tap store
-------------

The tap store holds one 64-bit entry per ONU at address ONU ID. An entry
holds B = min(16, floor(64/TAPS)) bits per tap, tap j in bits
[Bj+B-1:Bj], 12 bits at TAPS = 5. A load sets T(j) to the entry's field in
bits [15:16-B] with the low bits zero. A write-back stores T(j)[15:16-B] in
each field and zeros above the last.

The single port serves three requests, one per cycle in this order of
priority: write-back, burst read, configuration write. A request that loses
waits. A write-back and the next burst's read of the same ONU in one cycle
therefore give the read the written-back taps. A configuration write waits
behind both, with ``mac_ready`` low. The tap store is not initialized by
reset, so each ONU's entry must be written before its first burst.

6.3 Passes that fit
-------------------

Training issues one word per free cycle while words arrive at 486/625 of a
word per cycle. Pass 1 follows the arrival and ends about when word S+P is
written. Each later pass takes P cycles, during which 0.778 P words arrive.
With the output job idle, the deadline allows (N-1) x 0.778 x P <= 206
words and the overwrite bound allows P (1 + 0.778 (N-2)) <= 254 for every
rewind. The parser flags a descriptor when (N-1) x P > 256, or when N > 1
and the gap to the previous burst is below R words, since the output job
then still owes words of the previous burst. The passes that fit with the
output job idle are listed below.

=================  ======
Preamble P         Passes
=================  ======
32 to 36           8
37 to 42           7
43 to 51           6
52 to 64           5
65 to 85           4
86 to 128          3
129 to 240         2
=================  ======

With back-to-back bursts a burst still gets its full first pass, because the
next burst cannot end it.

7. Correlator and output
========================

The output job's soft symbols reach the top's input register in word order
V to E. A soft symbol's value is +r when bit 3 is 1 and -r when it is 0,
with r its reliability. Symbol n of the range counts from symbol 0 of word
V. The correlation at position n is

    C(n) = sum over k = 0 to 31 of d(k) * v(n+k)

where d(k) is +1 when bit k of ``DELIMITER`` is 1 and -1 otherwise. The
positions n = 0 to 32W-1 are searched, and the first with
C(n) >= ``CORR_THRESHOLD`` marks the delimiter. Positions in word i are
judged when word i+1 arrives. When no position passes after word W arrives
the burst is lost, ``sts_flags`` bit 6 is set and nothing is sent.

With the delimiter at position 32i+p, payload word j holds symbols
32(i+1+j)+p to 32(i+1+j)+p+31, so it is complete when word i+2+j arrives.
Its symbols are presented on ``sym_data`` on the fourth edge after that
word's input register edge, symbol 0 in bits [3:0]. ``sym_valid`` is high
for that cycle, ``sym_start`` also for j = 0, and ``sym_onu`` gives the ONU
ID. Outside those cycles the four outputs are zero. The output has no
backpressure.

8. Latency
==========

Marker-to-output latency is counted in ``core_clk`` rising edges. It starts
at c0, the first ``core_clk`` edge after the ``lane_rclk`` edge that writes
the target marker into the earliest lane's elastic buffer. That write is the
third rising ``lane_rclk`` edge after the edge that presents the marker at
the pins (section 3.2). The count ends at the edge that presents a payload's
first word on ``sym_data`` for a burst at a fixed position after the marker.

In zero-delay simulation the count has one value after every reset,
whatever the lane phases and skew up to six words. Counted from the edge
that presents the marker at the pins it can take one more cycle for some
lane phases, and in silicon the synchronizer can resolve one cycle later,
which the hold window absorbs without changing the release edge for lanes
inside the skew budget.

9. MAC stream and registers
===========================

9.1 Packets
-----------

The MAC stream carries 64-bit beats with ``mac_valid`` and ``mac_ready``,
and ``mac_last`` marks a packet's last beat. Bits [63:56] of the first beat
give the type.

=====  =============  =====  ===================================================
Type   Packet         Beats  Fields
=====  =============  =====  ===================================================
0x01   descriptor     2      beat 0: [55:48] ONU, [47:32] start sequence,
                             [26:16] start offset, [15:8] P, [7:4] W,
                             [3:1] N-1, [0] write-back; beat 1: [15:0] L
0x02   register       1      [55:48] address, [31:0] data
0x03   tap store      2      beat 0: [55:48] ONU; beat 1: the 64-bit entry
=====  =============  =====  ===================================================

Every other bit is reserved and must be zero. A packet is malformed when its
type is unknown, its ``mac_last`` is not on its last beat, a reserved bit is
set, a field is out of range or a register address is unknown. A malformed
packet is dropped up to its ``mac_last`` and sets ``sts_flags`` bit 1.

A well-formed descriptor is then checked against the previous accepted one.
When its first word S is not after the previous E (S - E modulo 2^27 is 0
or at least 2^26) it is dropped with bit 2. When its words V to V+W hold a
marker slot (the offset of V is 0, or the offset plus W reaches 2,048) bit 3
is set and the descriptor is kept: the MAC must place delimiters clear of
marker slots. When its passes do not fit (section 6.3) bit 4 is set and the
descriptor is kept.

``mac_ready`` is a register. It is low in every cycle of reset, in every
cycle in which a checked descriptor waits for room in the descriptor FIFO,
and in every cycle in which a tap store write waits for the port. A
descriptor whose last beat is accepted in a cycle is pushed on the next
edge when the FIFO holds fewer than four entries in that cycle, and
otherwise waits. A tap store write's request stands from the edge that
accepts its last beat until it is granted. The flags of a packet are set on
the edge that accepts its last beat, or its first beat for a malformed
packet that is known to be bad there.

9.2 Registers
-------------

The registers are listed below.

=======  ==================  =====  ============  ==============================
Address  Name                Bits   Reset         Use
=======  ==================  =====  ============  ==============================
0x00     ``MU_SHIFT``        3:0    4             LMS step
0x01     ``TARGET_AMP``      14:0   1024          slicer amplitude A
0x02     ``REL_SHIFT``       3:0    7             reliability scale
0x03     ``DELIMITER``       31:0   0x1E3A6CB5    delimiter, bit 0 first
0x04     ``CORR_THRESHOLD``  7:0    160           correlation threshold
0x05     ``STATUS_CLEAR``    7:0    none          clears ``sts_flags`` bits
=======  ==================  =====  ============  ==============================

A register takes its new value on the edge that accepts the beat, and the
partitions' copies follow one edge later. Data bits above a register's
width are reserved. Writes should be made while no burst
is being trained or sent, because a word in flight may see either value.

9.3 Status flags
----------------

``sts_flags`` bits are sticky until a write to ``STATUS_CLEAR`` or a core
reset. A bit that is set and cleared on the same edge stays set.

===  ==================================================================
Bit  Set when
===  ==================================================================
0    alignment lost in RUN
1    malformed packet dropped
2    overlapping descriptor dropped
3    descriptor window holds a marker slot
4    descriptor passes beyond those that fit
5    burst dropped before training or ended by a restart
6    delimiter not found in the search window
7    marker check failed at the replay write
===  ==================================================================
