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
``fakeram_256x64``, the correlator, the output formatter, the MAC port
register and the MAC packet parser.

The main parameters are listed below.

=====================  =========  ==========================================
Parameter              Value      Note
=====================  =========  ==========================================
``TAPS``               6          FFE taps, 3 to 7 allowed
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

2.1.1 core_clk distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the top's north edge and passes the root mux
(``u_core_root``) in the rows under the pin. The mux output feeds two
trees, drawn below. The register tree clocks the top's own registers, the
clock gate clones and the seven SRAM clock drivers. The partition branches
end in one BUFx12f driver placed in the row site nearest to each
partition's ``core_clk`` pin, so that the partition's own tree receives
a sharp edge as it did when the partition was signed off.

.. code-block:: text

   core_clk pin
        |
   u_core_root (test mux)
        |
        +--> [delay stages] --> BUFx24 root --> register tree (CTS)
        |                                        |-> top registers
        |                                        |-> ICGx2 clones --> gated registers
        |                                        '-> BUFx12 --> SRAM clk, rclk, wclk
        |
        '--> BUFx24 branch root
                |--> BUFx16f repeaters --> [delay stages] --> BUFx12f --> u_lane0/core_clk
                |--> BUFx16f repeaters --> [delay stages] --> BUFx12f --> u_lane1/core_clk
                |--> BUFx16f repeaters --> [delay stages] --> BUFx12f --> u_lane2/core_clk
                '--> BUFx16f repeaters --> [delay stages] --> BUFx12f --> u_lane3/core_clk

The branches are balanced on flat latency. A partition's registers are
clocked at its pin arrival plus its own tree latency at the slew that the
driver gives. That latency is measured on the routed partition database
at each pin slew, because the partition's timing view gives one latency
for every slew. Delay stages (BUFx16f) are added in front of a partition's
driver until the mean arrival at its registers matches the mean arrival at
the top's registers at SS and at FF. When the partitions are later than
the registers, the stages go in front of the register tree's root buffer
instead.

Every core_clk sink, the partitions' registers included, must stay within
a skew of 100 ps and an insertion delay of 600 ps from the ``core_clk``
pin at SS and at FF.

``u_lane2`` faces the channel under ``u_lane3``, which has no rows. Until
the channel holds rows, its driver stands above ``u_lane3``'s pin and
reaches ``u_lane2``'s pin over about 91 um of wire across ``u_lane3``, and
the measured latency at that pin slew is used for its balance.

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
``lane_rst_nK``    Lane K's lock drops to hunt, its writes stop and it
                   requests a flush (section 3.5), which zeroes both
                   pointers of partition K's elastic buffer. Partition K's
                   core side reports ``lane_ok`` low, so deskew restarts for
                   all four lanes. ``sts_aligned`` falls and ``sym_valid``
                   stops within 10 core cycles after ``lane_rst_nK`` falls
                   or after a lane presents its third missed slot word. A
                   burst being sent ends with ``sym_valid`` low, trained
                   contexts are dropped and ``sts_flags`` bit 0 is set.
                   Queued descriptors are kept. The tap store is kept.
``core_rst_n``     Every core-domain register of the top and of the four
                   partitions that has a reset takes its reset value.
                   Configuration registers return to their defaults, the
                   descriptor FIFO and all status flags are cleared and
                   ``mac_ready`` is low. Each partition's core side stops
                   reading and requests a flush of its elastic buffer. Lane
                   lock is kept. The tap store contents are kept, and the
                   replay buffer contents are not used again.
=================  ===========================================================

The flush acknowledgers and the partition's clock domain crossing
synchronizers have no reset, and the elastic buffer pointers are zeroed by
the flush handshake and not by reset. After any reset the side in reset
requests a flush and the other side acknowledges it, so both pointers are
zero before either side runs again. At power-up both resets must be
asserted together, and a flip-flop without a reset then holds a defined
value within a few cycles, well inside the minimum reset length.

Each reset must be held low for at least 16 cycles of its own clock. The
minimum is a requirement of the flush handshake and not only a margin for
the synchronizer. A reset that ends and asserts again while the other side
still answers the first request can pulse the request low for one cycle,
and that pulse can reach the waiting requester on the other side as an
acknowledgement that falls early. The protocol model of section 10 passes
with resets of at least 8 cycles, and 16 cycles also cover the two
distribution registers at the top. A shorter pulse may also be missed by
the synchronizer. The lane clocks and ``core_clk`` must run
while a reset is asserted.

No port accepts a transfer while the logic behind it is in reset.
``mac_ready`` is low from the first cycle in which the top's internal reset
is asserted until the first cycle after it ends. At power-up ``mac_ready``
is undefined until the internal reset is asserted on the fourth edge, and
the MAC must not present a beat before then. The MAC port register and
the packet parser take the reset one edge after the rest of the top and
leave it on the same edge, so a beat accepted on the edge that asserts the
internal reset still reaches the parser before the reset clears it.
``sym_valid`` is low during and after a reset until a burst is sent.

2.3 Scan
--------

Scan chains never mix clock trees. A core chain holds at most 1,000
flip-flops. The lane chain holds the whole lane domain of its partition
(1,023 flip-flops), so each lane clock tree keeps one scan port. Each
partition has one lane chain and two core chains, ``scan_in[2:0]`` and
``scan_out[2:0]``, with index 0 the lane chain. The top's own flip-flops
(about 6,390) take eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
and the chains of partition K pass on bits ``8+3K`` to ``10+3K``, so that
the top's scan ports are 20 bits wide. In the RTL every ``scan_out`` bit is
driven low and the chains are stitched after placement.

``scan_en`` switches only in test. In functional mode it is held at 0 by
case analysis, so every scan flip-flop takes its D input. In shift mode it
is an input on ``scan_clk`` with the tester's budget, 4 ns of the 10 ns
cycle at the top pin and 700 ps at a partition pin. The change from shift
to capture and the capture cycle's functional paths, those between the
lane and core domains included, are then timed on ``scan_clk`` at both
levels and flat. A bound from the pin in functional mode would only time a
path that never switches there.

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

======  ======================  ===============================================
Stage   Edge                    Content
======  ======================  ===============================================
L0      falling edge after E0   raw word captured at the pins
L1      E1                      raw word retimed
L2      E2                      lock state, marker flag, descrambled word
L3      E3                      word written into the elastic buffer
======  ======================  ===============================================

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
request and acknowledgement crosses through a two-flop synchronizer. The
acknowledgers and these synchronizers have no reset. A reset that cleared
them could drop an acknowledgement for one cycle, and a requester waiting
in WAIT on the other side would then take that low and run early.

The requester states are listed below. "Seen" refers to the synchronized
value of the other side's signal.

=========  ==================================================================
State      Behaviour
=========  ==================================================================
REQ        Entered on every edge of the side's own reset, and on the core
           side from RUN when the overflow flag is seen. The request is
           high. Moves to WAIT when the acknowledgement is seen high and
           the side is out of reset.
WAIT       The request is low. Moves to RUN when the acknowledgement is seen
           low.
RUN        The request is low. An acknowledgement seen high in RUN is a
           protocol error.
=========  ==================================================================

The acknowledger registers the request seen from the other side as its own
acknowledgement.

A side zeroes its own pointer and both stages of its synchronizer for the
other side's pointer in every cycle in which it sees the other side's
request, its own acknowledgement is high, or its requester is in REQ and
sees the acknowledgement. The lane side also clears the overflow flag in
these cycles and in its own reset.

A requester in REQ stops writing (lane side) or reading (core side) in the
first cycle of REQ but keeps its pointer unchanged until it sees the
acknowledgement. A pointer zeroed earlier could reach the other side through
its synchronizer ahead of the request, and the core side would then read
stale entries.

The lane side writes only when it is out of reset, its requester is in RUN
and it neither sees a request nor acknowledges one. The core side reads under
the same rule. The lane side therefore writes nothing until the
acknowledgement of its own request has returned and fallen again, and the
core side does not resume until its copy of the write pointer follows a
pointer that has been zero for at least two cycles.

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
           ``rd_data`` and ``rd_marker``. A strobe that cannot read sets
           the underflow flag.
=========  ==================================================================

When ``seek`` is low, SEEK, HOLD and RUN return to DISCARD and the underflow
flag clears. ``release`` arrives with the first ``rd_strobe`` in the same
cycle, and that strobe reads the held marker.

A strobe cannot read when the buffer is empty or when the core side may not
read under section 3.5. This includes the strobe that comes with
``release``. A flush that starts on the edge on which deskew decides the
release is seen by deskew only one edge later through ``lane_ok``, so the
release reaches a buffer that is being zeroed. That release sets the
underflow flag and moves the state to RUN without a read. The flag keeps
``lane_ok`` low until ``seek`` falls, and deskew fails the alignment in RUN
with ``sts_flags`` bit 0. Bit 7 may be set with it, because the first write
cycle's marker check can fail before deskew sees ``lane_ok`` low.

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
           a = 0 or a >= 2^26 it waits. For a > 255, for S before the
           release marker, or when the deadline below has passed, it
           drops the descriptor and sets ``sts_flags`` bit 5. Otherwise
           it takes the descriptor, requests the tap store read and moves
           to LOAD.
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
- Overwrite: w - x modulo 2^27 is above 255 and below 2^26.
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
training job. For the output job they are the taps of the context whose
range holds the word, taken at the read decision, so word E still uses its
own burst's taps after the head is removed on its read edge. The erasure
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
TAPS applied taps T(j)[15:8], the ONU ID, V, W and L. The output job takes
the head's taps for the whole output range. Eight entries cover every
case that the parser accepts, since accepted bursts do not overlap and
each lasts at least 34 words, so at most eight bursts have started and not
left the output within R + 34 words.

A deskew restart clears the training engine, the context FIFO, the output
job, the correlator and the formatter, and keeps the descriptor FIFO. When
the engine was not in IDLE or the context FIFO was not empty, the restart
also sets ``sts_flags`` bit 5. A restart on DRAIN's eleventh edge drops
that context and its write-back. After the next release the engine drops
each queued descriptor whose first word precedes the release marker or has
passed by more than 255 words, or whose deadline has passed, with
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
waits. A write-back is served before the next burst's read is requested,
so that read gets the written-back taps. A configuration write waits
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

The table is the parser's rule. The reference model, run for isolated
bursts at five strobe phases, never gives fewer passes than the table and
gives one more at the lowest preamble lengths of each row from 37 up.

The next burst cannot end a first pass, but the engine spends 16 cycles on
each burst besides its first pass, so a long run of short bursts can leave
it behind until a deadline cuts a first pass (section 10.3). Every burst
gets its full first pass when each burst starts at least 60 words after the
start of the burst before it. A start at least (P + 16) x 486/625 words
after the previous start, with P the previous burst's preamble, was
sufficient in every case that the cycle model of section 10.3 ran. The
parser checks the first rule with ``sts_flags`` bit 4 (section 9.1) and
does not check the second.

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
judged when word i+1 arrives, and the result is registered on the fourth
edge after the input register edge of word i+1. When no position passes
after word W arrives the burst is lost, ``sts_flags`` bit 6 is set on the
fifth edge after that word's input register edge, and nothing is sent.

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

A well-formed descriptor is then checked against the previous accepted one,
which is the last descriptor that passed the overlap check below, whatever
became of it later. After a core reset there is none, and the checks
against it are skipped.
When its first word S is not after the previous E (S - E modulo 2^27 is 0
or at least 2^26) it is dropped with bit 2. When its words V to V+W hold a
marker slot (the offset of V is 0, or the offset plus W reaches 2,048) bit 3
is set and the descriptor is kept: the MAC must place delimiters clear of
marker slots. When its passes do not fit (section 6.3) bit 4 is set and the
descriptor is kept. The gap of that rule is S - E modulo 2^27 against the
previous accepted descriptor. Bit 4 is also set, and the descriptor kept,
when S is less than 60 words after the first word S' of the previous
accepted descriptor (S - S' modulo 2^27 below 60), since a run of such
bursts can leave the training engine behind (section 6.3).

``mac_data``, ``mac_valid`` and ``mac_last`` are registered at the port
before any decode, and ``mac_ready`` is a register. ``mac_ready`` and the
parser's own ready are loaded from one decision, so while the parser
stalls at most one accepted beat is in flight, and it waits in the port
register. No further skid entry is needed, and a beat is accepted in every
cycle while the parser takes them.

``mac_ready`` is low in every cycle of reset, in every cycle in which a
checked descriptor waits for room in the descriptor FIFO, and in every
cycle in which a tap store write waits for the port, including the cycle
in which it is granted. A descriptor waits when the FIFO holds four entries
in the cycle in which the parser takes its last beat. A tap store write's
request stands from the edge on which the parser takes its last beat until
it is granted. The edges from the acceptance of a beat to each of its
effects are listed in the interface document (Gloxinia-BRX interface,
section 3). Bit 1 is set by the beat on which the fault shows, which is the
first beat for a fault in it and the last beat for any other, and every
other flag by the packet's last beat.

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

A register takes its new value, and a write to ``STATUS_CLEAR`` clears its
bits, on the edges given in the interface document (Gloxinia-BRX interface,
section 3). Data bits above a register's width are reserved. Writes should
be made while no burst is being trained or sent, because a word in flight
may see either value.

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
4    descriptor passes beyond those that fit, or first word less than
     60 words after the previous accepted descriptor's first word
5    burst dropped before training, or a restart while the engine was
     not in IDLE or the context FIFO was not empty
6    delimiter not found in the search window
7    marker check failed at the replay write
===  ==================================================================

Bits 0, 5 and 7 are visible on the edge after the one on which
``sts_aligned`` falls or the dropped descriptor leaves the FIFO.

10. Protocol models
===================

10.1 Models
-----------

The elastic buffer flush handshake, the deskew and the replay scheduler are
checked with Murphi models in Rumur 2025.02.02 at reduced sizes.
``make -C formal`` runs the three configurations of section 10.2 with four
threads and a limit of 300 s each, and ``make -C formal mutate`` runs the
two known-bad variants. Both targets stop with a message when ``rumur`` is
not installed.

The deskew model contains, for each lane, the lane side and the core side
with their requesters and acknowledgers as in section 3.5, two-flop
synchronizers for the request, the acknowledgement, both pointers, the
overflow flag and the lock, the marker lock of section 3.3 and the read side
of section 3.6. A synchronizer may resolve one edge late, but never on two
edges in a row. Between two edges of a lane clock there are one or two core
edges. Resets assert at any edge and are held for at least 8 cycles of
their own clock. Each buffer entry carries the word time of the word
written into it and is forgotten when the reader takes it or when the core
side zeroes its pointers, so a read of a forgotten entry or a write over an
entry not yet read is an error. An acknowledgement seen in RUN is an error.
Two liveness properties require that every flush completes and that deskew
can always release.

The replay model runs one core cycle per step with the strobe pattern, the
write time, the macro and its registered ports, the output job, the training
engine of section 5.4, the descriptor FIFO and the context FIFO.
Descriptors follow the rules of section 9.1. A descriptor counts as fitting
when its passes fit under section 6.3 and every burst since the engine was
last idle kept pace, which at model scale means that the cycles from its
start to the next start cover its first pass, its output words and an
engine overhead of 5 cycles. A fitting burst whose first pass is cut, or
that is dropped before training, is an error. Liveness requires that the
engine returns to IDLE and that the context FIFO drains.

The sizes of the two deskew configurations are listed below.

=======================  ==========  ==========  ==========
Parameter                Full size   flush       align
=======================  ==========  ==========  ==========
lanes                    4           1           2
elastic buffer depth     16          4           3
marker period            2048        2           2
sequence numbers         2^16        2           2
hold window D            10          none        2 cycles
lane skew                6 words     none        1 word
reset length             16          8 cycles    no resets
late synchronizers       yes         yes         no
lock faults              yes         no          no
words after a release    all         none        1
=======================  ==========  ==========  ==========

The sizes of the replay model are listed below.

=======================  ==========  ==========
Parameter                Full size   Model
=======================  ==========  ==========
replay depth             256         16
R                        224         10
deadline margin          16          2
DRAIN                    11 cycles   1 cycle
LOAD after grant         3 edges     1 edge
engine overhead          16 cycles   5 cycles
P                        32 to 240   6 or 7
N                        1 to 8      1 to 3
W + L                    2 or more   2 or 3
descriptor FIFO          4           2
context FIFO             8           3
strobe                   486/625     4/5
=======================  ==========  ==========

10.2 Results
------------

The runs are listed below. Times are for four threads and include the
liveness checks.

=========  =========================================  ==========  ======  ==========
Run        Content                                    States      Time    Result
=========  =========================================  ==========  ======  ==========
flush      one lane, all resets, late synchronizers   6,691,360   175 s   no error
align      two lanes seeking, overflow flushes        1,586,752   79 s    no error
replay     full scheduler, paced bursts               4,017,480   167 s   no error
=========  =========================================  ==========  ======  ==========

Both mutations are caught. With the lane side allowed to write in WAIT, the
flush run reports a read of a stale entry. With the training deadline
removed and the overwrite bound moved out by one word, the replay run
reports a read of a word in its write cycle.

10.3 Counterexamples and decisions
----------------------------------

**1. Reset clears an acknowledgement in flight.** With the acknowledger and
the synchronizers reset by their own side, a core reset during a lane
handshake dropped the core acknowledgement for one cycle. The lane
requester, already in WAIT, took that low as the end of its handshake,
entered RUN and then saw the acknowledgement rise again. The acknowledgers
and the handshake synchronizers have no reset (section 3.5), and neither
have the lock and overflow synchronizers.

**2. Reset shorter than the round trip.** A lane reset of one cycle,
asserted again while the lane was in WAIT, sent a short low on the lane
request. The core acknowledgement fell for one cycle, the lane went to RUN
on it, and the acknowledgement then rose again. With a minimum of 4 cycles
the flush run still reports an acknowledgement seen in RUN on the core
side, and it passes at 8 cycles. The 16-cycle minimum of section 2.2 is
kept as a protocol requirement.

**3. Zero pointer overtakes the request.** The lane side zeroed its write
pointer on the first reset edge. The request synchronizer resolved one edge
late while the pointer synchronizer did not, so the core side saw write
pointer 0 against read pointer 1, a fill of 15 in a buffer of 8, and would
have read stale entries. A requester in REQ now stops at once and zeroes its
pointer only when it sees the acknowledgement (section 3.5). The pointers
are zeroed by the handshake and not by reset.

**4. Flush on the release edge.** A lane reset in HOLD started the core
side's zeroing on the same edge on which deskew decided the release, since
deskew sees ``lane_ok`` one edge late. The release then reached a lane whose
buffer was being zeroed. That release is an underflow (section 3.6), which
keeps ``lane_ok`` low and fails the alignment with ``sts_flags`` bit 0.
Bit 7 may be set with it.

**5. First pass cut by the deadline.** At R = 10 a descriptor (S = 18,
P = 6, N = 1) followed a burst whose repeat pass was ended by this burst's
first word. DRAIN, IDLE and LOAD took the engine to TRAIN one word after V,
the output job of the earlier burst took three cycles, and the deadline cut
pass 1 one word short. At R = 14 the same happened after a run of short
bursts. The question was decided at full size by a count of cycles and a
cycle model that applies the rules of section 5.4 without reduced sizes
(``make -C formal chain``).

Besides its first pass the engine spends 16 cycles on a burst: the cycle
that ends a later pass when the next burst has started, 11 in DRAIN, 1 in
IDLE and 3 in LOAD. The write-back is served in that IDLE cycle, before the
next burst's read is requested in LOAD. When a burst's training starts
within those 16 cycles of S, its first pass always completes at full size,
because the output job leaves at least 139 of every 625 cycles free during
the R words after S and all cycles free after them, which gives at least
48 + 1.29 (P - 16) free cycles before the deadline. A first pass can
therefore only be lost when the engine carries a backlog from earlier
bursts. A burst and the gap after it last (P + W + L + g) x 625/486 cycles,
with g = S' - E for the next start S'. The engine work of the burst and its
output words is at most P + 16 + W + L + 1 cycles, so no backlog can build
when every start follows the previous start by at least 60 words. When the
output words do not fall into the training, the engine keeps pace as long
as each start follows the previous one by at least (P + 16) x 486/625
words, which holds for every burst with P of 43 or more.

The cycle model results for runs of equal bursts with N = 1 and g = 1 are
listed below. "After idle" starts the run with an idle engine, and "after
long" starts it after a burst with L = 2000, which keeps the output job busy
during the first R words of the run.

=====  =======  =============  =======================  =======================
P      W + L    Start spacing  First cut, after idle    First cut, after long
=====  =======  =============  =======================  =======================
32     2        35 words       burst 75                 burst 18
32     4        37 words       none in 400              none in 400
32     5        38 words       none in 400              none in 400
40     2        43 words       none in 400              none in 400
48     2        51 words       none in 400              none in 400
=====  =======  =============  =======================  =======================

From the first cut on, every later burst of the run is cut, and its first
pass ends 1 to 6 words short. With N = 2 the pass that the next burst ends
costs one more cycle, and 38 words after a long burst gave no cut in 400.
Runs that mix long payloads with short bursts at the (P + 16) x 486/625
spacing gave no cut. The guarantee is stated in section 6.3 with these
rules. The parser checks only the first of them.

10.4 Not modelled
-----------------

The flush run has no lock faults and no seeking, and the align run has no
resets, no lock faults and no late synchronizers, and follows one word
after a release. Lock faults while seeking and resets during deskew are
therefore not covered by a finished run. A two-lane run with lock faults or
a buffer of 4 entries passed 50 million states without error within 300 s
and did not finish.

The deskew model leaves out the partition pin registers and the top input
registers (one register stage is kept in each direction), the head flags
that the read side registers one edge ahead, sequence number corruption,
CONFIRM failures and the replay write check beyond the first word after a
release. Skew between lanes may change by one word during a run, which is
more than the hardware does. Pointers cross as whole values, and a late
synchronizer delays all bits of a pointer together.

The replay model leaves out deskew restarts, the tap store contents,
configuration traffic beyond one lost grant cycle, marker slots and
descriptor drops by the parser, and checks the first pass only for paced
bursts. Its R of 10 against a depth of 16 is shorter than the full-size
ratio. Word times are taken modulo 64.

11. Units and pipelines
=======================

The units and their register stages are listed below. Module names are
those of the RTL.

===========================  ========================  ===============================================
Unit                         Module                    Stages
===========================  ========================  ===============================================
lane capture                 ``brx_lane_capture``      L0 falling edge, L1 rising edge
marker lock and descrambler  ``brx_marker_lock``       L2
elastic buffer               ``brx_elastic_buffer``    write on E3, read two core edges after c0
flush handshake              ``brx_flush_handshake``   two-flop synchronizers each way
read side                    ``brx_read_side``         pin registers, one read edge, output registers
FFE                          ``brx_ffe``               F0 pins, F1 products, F2 sums
slicer                       ``brx_slicer``            F3
LMS partial sums             ``brx_lms``               F4 pins
reset synchronizer           ``brx_reset_sync``        two synchronizer and two distribution registers
deskew                       ``brx_deskew``            hold window of 10 cycles
word strobe                  ``brx_word_strobe``       one register
replay buffer                ``brx_replay_buffer``     ports registered, macro read one edge
scheduler                    ``brx_scheduler``         decision registered on the read edge
issue register               ``brx_issue``             one register
tap update                   ``brx_tap_update``        G1 sum, tap register
tap store                    ``brx_tap_store``         port registered, macro read one edge
correlator                   ``brx_correlator``        C1 rows, C2 scores, C3 hits, C4 first hit
output formatter             ``brx_output_formatter``  ``sym_data`` four edges after G0
MAC port                     ``brx_mac_input``         port register, ``mac_ready`` register
packet parser                ``brx_packet_parser``     one beat per cycle, ``sts_flags`` one edge late
===========================  ========================  ===============================================

The path of a word through the top is given below, for a strobe registered
on edge t and a read decided for the edge k.

======================================  ==========
Event                                   Edge
======================================  ==========
strobe register                         t
partition pin register                  t+1
elastic buffer read, ``rd_data``        t+2
top input register (write cycle after)  t+3
replay write port register              t+4
macro write                             t+5
replay read port register               k
macro read                              k+1
issue register                          k+2
partition F0                            k+3
partition F4                            k+7
top input register G0                   k+8
partial sum total G1                    k+9
training taps                           k+10
``sym_data`` for a word that completes  G0 + 4
======================================  ==========

12. Sizes and margins
=====================

The main sizes follow from the rates and the longest preamble.

The replay buffer holds 256 words, the longest preamble (240 words) plus
the delimiter's search window and a margin for the read and write ports.

The output lag R is set by one full rewind of the longest preamble after
an idle gap. Pass 1 follows the arrival and ends when word S+240 is
written. The rewind reads 240 words at one a cycle, during which
0.778 x 240 = 187 words arrive, so training ends at about w = S + 427.
The deadline is w = V + R - 16 = S + 240 + R - 16, so R - 16 must be at
least 187 plus the engine's own overhead (LOAD and DRAIN, about 14 cycles
or 11 words). R = 224 leaves 208 - 198 = 10 words of margin. The output job
reads x = w - R, which is readable for every R up to 255.

The elastic buffer's 16 entries cover the fill at release. The earliest
lane holds at most 13 entries when its first read comes (section 4), and
the writer sees the read pointer two or three lane cycles late, so it sees
at most 15 or 16 in the worst phase and never more than 16.

The context FIFO's eight entries follow from section 6.1. A context lives
from the end of its burst's training, which is after its first word S, to
the output of its last word E, which is written R words after E. Accepted
bursts do not overlap and each lasts at least 34 words (P >= 32, W >= 1,
L >= 1), so at most floor(224/34) + 2 = 8 contexts are alive at once.

The descriptor FIFO's four entries let the MAC send descriptors up to four
bursts ahead. A fifth waits with ``mac_ready`` low, which costs the MAC
nothing because the oldest one leaves the FIFO when its burst starts.

The hold window of 10 cycles and the 16-cycle reset minimum are derived in
sections 4 and 2.2, and the coefficient loop of 9 cycles in section 5.6.

12.1 Outline
------------

The outline is set at RTL freeze with 58% utilization in the partition and
52% at the top, tap cells included, and about 2% for the cells that
closure adds. The goals on die area are given below.

=================  ==============  =========================================
Level              Die area goal   Derivation
=================  ==============  =========================================
``brx_lane``       6,700 um2       3,567 um2 of cells and 27 um2 of taps
                                   after routing (run 007) over 0.58 give a
                                   6,197 um2 core, 80.9 um square with the
                                   1.08 um ring (6,545 um2)
``gloxinia_brx``   77,000 um2      6,760 um2 of top cells (run 013), taps and
                                   the MAC input stage over 0.52 give about
                                   13,230 um2 of placement area beside
                                   3,091 um2 of SRAMs and halos, so the L's
                                   bounding box is about 256.9 x 293.5 um
                                   (75,400 um2) with 80.9 um partitions
=================  ==============  =========================================

The partition's flow sizes its core from the synthesized cell area with a
growth allowance of 1.19, the growth from synthesis to the routed database
in run 007, most of it hold buffers after the clock tree.

12.2 Static IR drop
-------------------

The static drop limit of 3% per rail is shared as 0.5% inside a partition
and 2.5% at the top. The partition measures 0.30% (run 007), while the top
carries the replay SRAM row, which draws about 24 mW in 50 x 34 um. The
top's limit covers the partitions' supply pins too, so 2.5% binds at the
SRAMs as well as at the partitions, and a lane flip-flop sees at most the
sum of the two shares.

12.3 Cells per unit
-------------------

The cells of each unit are listed below at SS. They come from the level's
own synthesis script and settings, run with every unit kept as a module of
its own (``make unit-cells`` on the RTL of commit a363702). Cells are
standard cells, so the four partitions and seven SRAMs of the top are left
out, and the flip-flops are included in the cells. The flush handshake row
holds both of its instances. Other logic is what a level holds outside its
units, which in the top is the input registers from the partitions and the
descriptor and context FIFOs.

===========================  =========  ======  ==========  ==========
Unit                         Level      Cells   Flip-flops  Area (um2)
===========================  =========  ======  ==========  ==========
lane capture                 partition  192     96          32.2
marker lock and descrambler  partition  531     114         75.7
elastic buffer               partition  2,012   825         376.4
flush handshake              partition  38      14          6.0
read side                    partition  415     96          56.4
FFE                          partition  14,682  1,040       1,908.4
slicer                       partition  2,390   146         264.3
LMS partial sums             partition  2,042   87          241.2
other logic                  partition  13      5           2.1
total, units kept            partition  22,315  2,423       2,962.7
total, flat                  partition  22,032  2,423       2,928.7
reset synchronizer           top        8       4           1.3
deskew                       top        489     43          58.5
word strobe                  top        93      14          11.4
replay buffer                top        856     211         107.9
scheduler                    top        3,941   417         473.4
issue register               top        1,010   360         148.2
tap update                   top        2,009   163         258.7
tap store                    top        251     74          39.7
correlator                   top        17,613  2,353       2,482.2
output formatter             top        3,834   686         485.7
MAC port                     top        285     67          36.3
packet parser                top        1,913   355         248.1
other logic                  top        8,120   1,848       1,100.8
total, units kept            top        40,422  6,595       5,452.4
total, flat                  top        37,629  6,484       5,194.2
===========================  =========  ======  ==========  ==========

The flat rows are the flow's own synthesis, which the back end receives. A
kept unit is optimized and mapped without its neighbours, so the totals
with units kept are higher, by 283 cells in the partition and 2,793 cells
in the top. On the RTL of commit 876485b, 1,348 of the top's 2,149 were
logic whose result is never used,
since flattening the netlist with its units kept and removing the unloaded
cells (Yosys ``opt_clean -purge``) takes them off. The scheduler never
reads the 27-bit deadline field of a descriptor, whose adder in the parser
and four copies in the descriptor FIFO (108 flip-flops) go unused, and it
reads only some fields of each FIFO's head and next entries, so the
multiplexers of the other fields go unused as well. The rest comes from
mapping each unit on its own.

The units of more than 3,000 cells need them for the following reasons.

- The FFE forms 48 products at once, one for each of its eight outputs and
  six taps, each an 8-bit coefficient times a 6-bit sample summed from six
  shifted rows. It registers all 48 products in 13 bits at F1 (624 of its
  1,040 flip-flops) and adds the six products of each output in 16 bits.
- The correlator scores all 32 delimiter positions of a word at once. Each
  position reduces 32 agreement terms in a four-level carry-save tree,
  registers the seven rows left and adds them to the total, the threshold
  and the prefix sums in two more trees and an 11-bit adder, which gives
  3,445 full adders and 2,353 flip-flops over the 32 positions.
- The scheduler holds ten 27-bit word times (write, output, offset, age,
  lateness, start, first word and read pointer, 270 of its 417 flip-flops)
  and loads them in one cycle through six 27-bit differences, each split
  into a low and two high subtractors, and six incrementers.
- The output formatter holds three delayed 128-bit words, the last word and
  the 128-bit output (640 of its 686 flip-flops), and it takes each output
  word from two words at any of 32 symbol offsets, a 32-input multiplexer
  on each of 128 bits.
- The top's other logic holds the context FIFO (eight entries of 103 bits),
  the descriptor FIFO (four entries of 94 bits) and 624 input register bits
  from the four partitions, and it reads each FIFO through two
  multiplexers, one for the head entry and one for the next.

12.4 Spare cells
----------------

Both levels carry islands of spare cells for metal-only ECOs after
hand-off. Each island holds 17 combinational cells, two scan flip-flops,
one clock gate and one TIELO, whose net ``spare_<island>_lo`` ties every
spare input low, the flip-flops' CLK, SE and SI and the clock gate's
inputs included. The outputs are open, so the spares are on no clock tree
and in no scan chain. The islands are placed and fixed before global
placement, the partition's with it in all four placements.

Every family of the combinational mix takes a minimum of two (inverter,
buffer, NAND2, NOR2) or one (AOI21, OAI21, XOR2). The six remaining
places go by the family's share of the level's synthesized cells, XNOR2
counting with XOR2; the flow removes the synthesized buffers before
placement, so the buffer keeps its minimum. The inverter and buffer drive
30 um of wire with a few loads. The mix per island is given below.

========================  ==================  =========  =====
Spare                     Cell                Partition  Top
========================  ==================  =========  =====
inverter                  INVx3 (RVT)         3          4
buffer                    BUFx4 (RVT)         2          2
NAND2                     NAND2x1 (RVT)       3          3
NOR2                      NOR2x1 (RVT)        3          4
AOI21                     AOI21x1 (RVT)       1          1
OAI21                     OAI21x1 (RVT)       1          1
XOR2                      XOR2x2 (RVT)        4          2
scan flip-flop            SDFHx1 (LVT)        2          2
clock gate                ICGx1 (LVT)         1          1
tie low                   TIELOx1 (LVT)       1          1
========================  ==================  =========  =====

Every standard cell must lie within 20 um of a spare cell, except the lane
port buffers and ``core_clk`` drivers in the channel and gap fences,
which take no spares. The islands stand on lattices of about 27 um, which
are moved to the nearest free rows, and an island is added wherever a
point of the rows stays more than 19.5 um from every spare cell. The
places and the reach measured by the floorplan check on the placed
databases of run 024 are given below.

=================  =======  =====  ======  ======================================
Level              Islands  Cells  Share   Places
=================  =======  =====  ======  ======================================
``brx_lane``       9        189    0.76%   3 x 3 over the core, 26.5 um apart
``gloxinia_brx``   19       399    0.97%   ten along the band at 26 um, nine in
                                           the corner clear of the SRAMs
=================  =======  =====  ======  ======================================

The worst reach is 18.09 um in the partition and 18.98 um at the top,
against 20 um, and the 200 lane port buffers in the fences are out of
reach. The spares' cell area is 25.7 um2 in the partition and
51.3 um2 at the top. The partition keeps its die and rises from 56.8% to
57.3% utilization, and the top's band is sized with the spares' area,
which adds one row (113 rows, die 76,408.5 um2).

.. figure:: spares_lane.png
   :width: 60%

   Spare islands of ``brx_lane`` (red) and their 20 um reach (purple) on
   the final database of run 024.

.. figure:: spares_top.png
   :width: 100%

   Spare islands of ``gloxinia_brx`` (red) and their 20 um reach (purple)
   on the placed database of run 024.

13. Verification
================

The block is verified at its ports by the self-checking testbench
``gloxinia_brx_tb``. Every run except ``mac_port`` replays cases that the
reference model generated and compares every cycle of a case's window with
them, the soft-symbol outputs in each cycle and ``sts_flags`` and the number
of MAC beats accepted at the end of the window. The lanes run at random
phases with up to six words of skew, and a run passes only when its last
line reads BENCH PASS. The sign-off runs the testbench on the RTL and on the
netlists, measures its coverage and counts the mutants that it catches.

The rules of verification are listed below with the run that covers each.
Bench runs are named by their ``+test`` value, and ``gatesim``,
``coverage``, ``mutants``, ``equiv``, ``rtl`` and ``crossings`` are checks
of ``signoff run signoff/gloxinia_brx.toml``. The run ``lane_reset`` ends
with the reset edge checks, which also run alone with
``+test=reset_edges``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Rule
     - Run
     - Check
   * - Every output against the reference model
     - every bench run but ``mac_port``
     - Every cycle of each window is compared with the case's expected
       words, and ``sts_flags`` and the accepted beats at its end.
   * - Malformed packets
     - ``config``
     - Before its bursts the case sends 21 malformed packets of section
       9.1: two of unknown types, a descriptor that ends on its first beat
       and one that runs to a third, a register that does not end on its
       beat, a descriptor with each reserved bit of its first beat (27 to
       31) set and one with bit 16 of its second beat set, P of 31 and 241,
       W of 0 and 9, L of 0, a register with bit 32 set, one with data
       above ``REL_SHIFT``'s width, registers at 0x06 and 0x80, and a tap
       store header with bit 0 set. The model drops each, and the window's
       comparison shows any that the block keeps where it changes a burst
       or a flag.
   * - Lane faults
     - ``lane_faults``
     - Six words of skew at the worst lane phase with the release edge
       checked, two markers in a row dropped on every lane with the
       alignment kept, a corrupted marker and three dropped markers that
       end it. A lane 40 ps fast and one 40 ps slow must end the alignment
       with bit 0 set before the lane presents its next marker, counted
       from a drift that starts 16 to 64 words after a marker, so the
       buffer's overflow and underflow flags (sections 3.5 and 3.6) and
       not a later marker check end it.
   * - Each reset alone
     - ``lane_reset``
     - Each lane reset and the core reset alone, 16 cycles each. After each
       lane reset ``sts_flags`` bit 0 is set, after an idle one nothing
       else, and the release target follows the relock. Descriptors queued
       before a lane reset are kept.
   * - Each reset in mid-traffic
     - ``lane_reset``, ``reset_phase``
     - Lanes 0 and 2, the core, all four lanes and the core with the lanes
       while a case's last bursts are sent. The core five times and each
       lane once at a random cycle of a window. Each window is checked up
       to the reset and the next one in full.
   * - An access in the first cycle after each reset ends
     - ``lane_reset``, ``mac_port``
     - A MAC beat presented from the cycle in which ``core_rst_n`` rises is
       accepted on the sixth edge, and ``mac_ready`` rises exactly five
       edges after the pin. Each lane reset pin rises one lane edge before
       a marker is presented. That marker must be found, so each lane's
       ``lane_ok`` rises within 16 lane cycles of the next marker slot and
       the release target is the marker's number plus 2. In zero-delay
       simulation the first word that marker lock reads after a lane reset
       is the one presented on the first lane edge after the pin rises.
   * - No port accepts a transfer while the logic behind it is in reset
     - ``mac_port``, ``lane_reset``, every bench run
     - A beat is offered in every cycle around six core resets.
       ``mac_ready`` must be low from the edge that asserts the top's reset
       until the fifth edge after the pin rises, and every beat accepted
       before the reset must reach the parser. Every run checks that
       ``mac_ready`` and ``sym_valid`` are low from the eighth cycle of a
       core reset and ``mac_ready`` in the four cycles after it.
       A marker presented on the last lane edge before each lane reset pin
       rises must be ignored, so ``lane_ok`` rises only at the slot two
       markers later and the target is the marker's number plus 3.
   * - Minimum reset length, each reset alone
     - ``lane_reset``, ``reset_phase``
     - Every reset is held for 16 cycles of its own clock.
   * - Minimum reset length, all resets together
     - ``lane_reset``, ``latency``
     - ``core_rst_n`` and the four lane resets together for 16 cycles, at a
       random cycle of a window and 20 times between windows.
   * - Resets from a random start state
     - ``random_start``, ``lane_reset``, ``gatesim``
     - Four resets of a random kind (the core, a random set of lanes, or
       both) at random times and of 16 to 40 cycles. The core and all
       lanes for 16 cycles at a random cycle of a window. Every run on the
       synthesized netlist from three random flip-flop states and from all
       ones.
   * - Resets in each cycle of a transfer between clocks
     - ``reset_phase``, ``lane_reset``
     - The core reset asserted in each of the five core cycles after a lane
       write, and a lane reset in each of the four lane cycles after a core
       edge. A second core reset 0 to 23 cycles after the first ends, and a
       second reset of every lane 0 to 11 lane cycles after its first ends,
       both inside the flush handshake. Every ``lane_ok`` must return
       within 64 cycles of the second core reset, and the windows that
       follow are checked. Lane resets on five lane edges in turn, whose
       flushes reach the core side from two core edges before to three
       after the release edge, must either prevent the release and leave
       bit 0 clear, or lose it within 16 cycles with bit 0 set.
   * - Release after a core reset alone
     - ``core_reset_marker`` (partition's sign-off)
     - Eight core resets alone, each placed so that a marker is the first
       or second word that one lane writes after the flush. The release
       target and the release on edge c0+13 are checked at the top.
   * - A port on a divided clock
     - none
     - Not applicable, since no clock is divided (section 2.1).
   * - Throughput
     - ``workload``
     - 486 words in every 625-cycle block of the sustained stretch. This
       run also gives the activity for power.
   * - Latency
     - ``latency``
     - One value of the latency of section 8 over power-up and 20 resets
       of the core and all lanes, with new random lane phases and up to six
       words of skew each time. The release must come 13 edges after c0.
   * - Four-state simulation
     - ``make four-state``
     - Icarus from unknown values. No output other than ``scan_out`` may
       be unknown in the 600 core cycles after reset. ``make
       test-four-state`` shows a parser without one reset rejected.
   * - Scan shift simulation
     - ``make scan-shift-lane``, ``make scan-shift-top``
     - A random pattern shifted through every chain of the partition and
       top netlists. ``make test-scan-shift`` shows a cut and a swapped
       chain rejected.
   * - Testbench on the netlists
     - ``gatesim``
     - Every run passes on the synthesized and the final netlist.
   * - Coverage
     - ``coverage``
     - All runs together reach 90% of the RTL's lines and branches.
   * - Mutants
     - ``mutants``
     - At least 26 of 30 mutants over all modules and 14 of 20 in control
       logic are caught, in the top's draw and in the partition's. The
       survivors are explained in sections 13.1 and 13.2.
   * - Protocol models
     - ``make model``
     - The three runs of section 10.2 and the two known-bad variants of
       ``make -C formal mutate``.
   * - Each counterexample of section 10.3 as a test
     - ``lane_reset``, ``reset_phase``, ``bursts``, ``make -C formal chain``
     - Counterexample 1 by the core and lane resets together, 2 by the
       second resets inside the flush handshake, 3 by ``reset_phase``, 4
       by the lane resets around the release edge, and 5 by the full-size
       cycle model and the short burst between long ones in ``bursts``.
   * - Netlist against the RTL, clock crossings
     - ``equiv``, ``rtl``, ``crossings``
     - Equivalence of each netlist and register pairing against the RTL,
       and every crossing under a declared scheme.

The power-up of every run holds ``core_rst_n`` for 28 core cycles and each
lane reset for 20 lane cycles. A power-up from random flip-flop states with
every reset at exactly 16 cycles is therefore not run.

13.1 Surviving mutants
----------------------

Control mutants 90, 93 and 108 of the sign-off's draw on the RTL of commit
6b9e1ec survive (108 was numbered 107 on commit b467d83). No port can show
any of them, for the reasons below, so each is answered by its reason and
not by a test.

Mutant 90 removes the term ``request & remote_acknowledge_seen`` from the
flush of the lane side of ``u_lane3``, so the lane side no longer zeroes
its write pointer when its own request is acknowledged. The lane side
requests a flush only on its own reset, since its overflow input is tied
low, and that reset also returns marker lock to HUNT. The core side
therefore resumes with its read pointer at zero against the old write
pointer, and in DISCARD it reads at most 31 stale entries within as many
cycles. ``lane_ok`` is low during those reads because the lock is down, so
deskew clears the notes of their marker reports. The lane cannot lock
again before CONFIRM ends 2,048 words later, and by then the two pointers
are equal and the buffer behaves as after a normal flush.

Mutant 93 forces bit 18 of ``burst_start`` to 1 where the scheduler
reloads ``pointer`` at the end of a training pass. Only ``pointer[7:0]``
(the replay read address) and ``pointer[10:0]`` (the erasure flag of a
word at offset 0) are read. ``pointer[26:11]`` feeds nothing but its own
increment, which carries only into higher bits of the same unread field,
so synthesis removes those 16 flip-flops and the synthesized top holds
``pointer[0]`` to ``pointer[10]`` alone.

Mutant 108 removes ``~acknowledge`` from ``active`` of the core side of
``u_lane0``. The core side then counts as active in the one cycle after it
stops seeing the lane's request while its own acknowledgement is still
high. It acknowledges only a lane request, which only a lane reset raises.
In that cycle its flush is still high through the acknowledgement, so its
copy of the write pointer and its read pointer are held at zero, the
buffer reads as empty and nothing is read. The other load of ``active`` is
``lane_ok``, which is low then because the lane's lock dropped with the
same reset.

13.2 Partition mutants
----------------------

The partition's sign-off (``signoff run signoff/brx_lane.toml``) draws
50 mutants from the partition's RTL and runs them through the four
instances of ``gloxinia_brx_tb``. Its bench runs are ``workload``,
``bursts``, ``lane_reset``, ``reset_phase``, ``lane_faults``,
``random_start`` and ``core_reset_marker``. With ``workload`` alone, as
in every run up to 023, five mutants survived (28 of 30 caught over all modules and 17 of 20 in
control logic), and the other runs catch three of them (29 of 30 and 19
of 20, the same with and without ``core_reset_marker``).

The table below gives the survivors of the partition's draw on the RTL
of commit 6b9e1ec with each set of runs.

======  ============================================  ==========  =========
Mutant  Change                                        workload    all runs
                                                      alone
======  ============================================  ==========  =========
6       core side flush also high in WAIT             survives    survives
22      low bit of an FFE product's first row sum 0   survives    caught
97      lock lost on any word after two missed slots  survives    caught
101     miss count skips 2, so lock is never lost     survives    caught
108     miss count not cleared in CONFIRM             survives    survives
======  ============================================  ==========  =========

Mutant 108 removes ``state == CONFIRM`` from the clearing of ``misses`` in
``brx_marker_lock``. ``misses`` is read only in LOCKED, and LOCKED is
entered only from CONFIRM on a slot whose word matches, which clears
``misses`` in the original and in the mutant alike. The state register's
reset value is HUNT, so no port can show the mutant.

Mutant 6 sets ``request`` to 1 in the term
``request & remote_acknowledge_seen`` of the flush of every core side, so the core side also flushes in WAIT. The
read pointer is already zero there and nothing is read, so only the
synchronizer of the write pointer is affected. It takes the lane's write
pointer only from the edge on which WAIT ends instead of throughout WAIT,
and the first words that the lane writes after the flush are read, and
their markers reported, up to one edge later in zero-delay simulation.
Deskew uses a report only for its marker number. The target is the number
of the report that completes the set plus one (section 4), and every report
that counts comes after the flush, so the target marker is written at least
2,048 words after the late reads. The reader has caught up long before,
since it reads one word per cycle against 0.78 written, and ``hold`` and
the release on c0+13 come on the same edges as in the design. The run
``core_reset_marker`` places core resets so that a marker is the first or
second word that a lane writes after the flush, and it passes with this
mutant with the same targets and releases. Only the partition's
``mk_valid`` shows the late report, and the sign-off bench watches only
the top's ports. Note that the mutant also lets the synchronizer take a
pointer that has moved two steps from zero, which changes two bits of the
Gray code at once and which a simulation without metastability cannot show.
