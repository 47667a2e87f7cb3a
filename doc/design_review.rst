.. ==========================================================================
.. design_review.rst   Faults found in the plan and their fixes
.. ==========================================================================

=========================
Gloxinia-BRX plan review
=========================

1. Findings
===========

The plan was read against the requirements by reviewers who took no part in
it, each working concrete cases through it by hand. The faults that they
could show are listed below with the fix now in the specification and the
test or run that covers each. Bench runs are named by their ``+test``
value.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Training got every other cycle (0.5 words per cycle against 0.778
       arriving) with an output lag of 128 words. A 128-word preamble with
       one rewind finished about 190 cycles after the output reached the
       window, and the rewind read overwritten words.
     - high
     - Training issues in every cycle that the output job leaves free. The
       lag R is 224 words, so a 240-word preamble gets one rewind after an
       idle gap. Training ends at the last pass, the deadline, the overwrite
       bound or, for repeat passes only, the next burst's first word. The
       passes that fit are tabulated and the parser flags a descriptor
       beyond them.
     - ``bursts``, ``config``; replay scheduler model
   * - 2
     - Burst A's output runs R words into burst B. B's trained taps
       replaced A's, so A's last words were equalized with B's taps.
     - high
     - A context FIFO of eight entries holds each burst's taps and
       descriptor fields until its output is done. Accepted bursts never
       overlap, which bounds the entries in use.
     - ``bursts`` (short burst between long ones, different ONUs)
   * - 3
     - Three lanes hold marker N while the fourth is still locking. Their
       buffers fill and drop N+1, and the roles swap every marker period
       without a release. A corrupted sequence number starts the same loop.
     - high
     - Deskew starts only when all four lanes are up and have reported,
       names one target after the reported number, and drops all four and
       starts again when the holds do not all arrive in the window or a
       lane passes the target.
     - ``lane_reset``, ``lane_faults``; deskew model
   * - 4
     - A lane reset zeroes the write pointer while the core side keeps its
       read pointer, so the core sees 26 words in a 16-word buffer.
     - high
     - A reset of either side flushes both through a request and
       acknowledgement, and the lane side writes nothing until the
       acknowledgement has returned and fallen. Each reset's minimum length
       covers that round trip.
     - ``lane_reset``, ``reset_phase``, ``random_start``; deskew model
   * - 5
     - The latency counted from the marker at the pins includes a fraction
       of a lane period, so it takes two values over lane phases.
     - medium
     - The count starts at the first core edge after the lane edge that
       writes the marker, a fixed number of lane edges after the pins.
     - ``latency``
   * - 6
     - The kit's two-port regfile model is single-port with other pin
       names, and both memory models OR new data into old and start at X.
     - medium
     - Own models of both macros with the LEF's pins, overwrite on write
       and old data on a read of the address being written. The scheduler
       never reads a word in its write cycle.
     - every bench run (replay wrap-around, tap store rewrites)
   * - 7
     - Eight samples of -32 with every error sign negative give a partial
       sum of +256, which wraps to -256 in 9 bits.
     - medium
     - A sample of -32 enters the FFE as -31, so a partial sum stays
       within 248.
     - ``bursts`` (full-scale preamble)
   * - 8
     - Five 16-bit taps need 80 bits and a tap store entry has 64.
     - medium
     - An entry holds the upper floor(64/TAPS) bits of each tap, at most
       16.
     - ``config`` (write-back then reuse)
   * - 9
     - The buses of ``u_lane0`` and ``u_lane1`` need 484 to 616 horizontal
       wires, an 18 um band gives about 615 tracks before straps, and the
       replay macros blocked the band's entry into the corner. With the
       band counted the top landed near 36% utilization.
     - high
     - The taps are one shared bus. The band's height follows its track
       demand at 70% use. The replay row stands below the band's level.
       Top utilization is measured over the top's placement area, and the
       partition aspect ratio and the band are set from the first
       synthesis.
     - top global route overflow map; floorplan check
   * - 10
     - Lane data is stable from 450 ps after a rising edge to 60 ps after
       the next. A rising-edge capture after 350 ps of tree insertion needs
       about 340 ps of hold delay on each of 196 inputs at SS.
     - high
     - Lane data is captured on the falling edge at the pins and retimed
       to the rising edge.
     - sign-off timing of the lane inputs at SS and FF; random lane phases
       in every bench run

2. Findings of the second review
================================

A second reading of the plan found four more cases. They were worked by
hand against the plan, and each is answered below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - Release waited for the last marker, so with lane 3 six words late
       the output moved by 7 or 8 core cycles when measured from the other
       lanes, while a count started at the latest lane's write showed no
       spread.
     - high
     - Release is a fixed 10 cycles after the earliest lane's hold reaches
       the top, which covers six words of skew. The latency count starts
       at the earliest lane's write, and the buffer fill at release is
       unchanged at 13 of 16.
     - ``latency`` (random skew up to six words), ``lane_faults``
   * - 12
     - A 240-word preamble that follows a long burst gets only 64 free
       cycles in its first 288, and the next burst's first word then ended
       its only pass after about 162 words.
     - high
     - The next burst's first word ends only repeat passes. A first pass
       runs until its last word, the deadline or the overwrite bound. A long
       run of short bursts can still leave the engine behind until a
       deadline cuts a first pass, so the MAC must space first words at
       least 60 words apart. The parser flags a closer first word with
       ``sts_flags`` bit 4 and keeps the descriptor.
     - ``bursts`` (short burst between long ones); ``mac_port`` (59 and 60
       words); replay scheduler model; full-size cycle model
       ``formal/replay_chain.py``
   * - 13
     - Descriptors whose start passes during a deskew restart blocked the
       queue until the 16-bit sequence number wrapped, about 173 ms.
     - high
     - A restart clears trained contexts and the burst in progress. After
       release the training engine drops each queued descriptor whose first
       word has passed beyond the replay buffer or whose deadline has
       passed, by a modulo comparison, and keeps later ones.
     - ``lane_reset``, ``random_start``, ``lane_faults`` (restart on the
       last word of a search window)
   * - 14
     - A delimiter that falls on a marker slot is erased, its correlation
       is near zero and the burst is lost.
     - medium
     - The MAC must keep every possible delimiter position clear of marker
       slots. The parser checks words V to V+W of each descriptor against
       the slot positions and sets a status flag.
     - ``config`` (marker-clash descriptor)

3. Findings of the protocol models
==================================

The Murphi models of the specification (section 10) found the cases below
in the flush handshake. Zero-delay simulation cannot show them, because
they need synchronizer bits that resolve on different edges.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A core reset during a lane's handshake cleared the core's
       acknowledgement for one cycle, and the lane requester in WAIT took
       the low as the end of its handshake.
     - high
     - The acknowledger and the handshake synchronizers have no reset.
     - flush model
   * - 16
     - A zeroed write pointer overtook the flush request through the
       synchronizers, so the core side saw a full buffer of stale entries.
     - high
     - A requester stops at once but zeroes its pointer only when it sees
       the acknowledgement.
     - flush model
   * - 17
     - A flush that starts on the release decision edge left the release
       to reach an emptied buffer.
     - medium
     - That release counts as an underflow, so ``lane_ok`` falls and the
       alignment fails with ``sts_flags`` bit 0.
     - align model

4. Findings of the layout runs
==============================

The runs through the clock tree and routing found the cases below in the
plan's floorplan and budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The nets that ``u_lane2`` shares with ``u_lane3`` must cross
       ``u_lane3``, where only M7 is free. The global router left M7 11.5%
       used and ran them through the notch and the 4 um strip beside it,
       with an overflow of 51,821.
     - high
     - The global router blocks its top layer over a macro that
       obstructs the layer below it, which closed M7 over the partitions.
       The route stage gives it M8 with no capacity, and detailed routing
       stops at M7. Probe overflow fell from 30,600 to 0.
     - run 009 and the next top run
   * - 19
     - ``scan_en`` had a 700 ps bound at the top's port and again at each
       partition's pin, so the two halves added up to a 224 ps miss in
       flat timing of the placed databases.
     - medium
     - None yet. The bound is to be shared out between the levels, for
       example 400 ps to the partition pin and 300 ps inside it.
     - ``make flat-timing STA_STAGE=place``
   * - 20
     - The top's tree balanced the partitions at their ``core_clk`` pins,
       which leaves their flops about 190 ps after the top's registers.
     - medium
     - The tree is to balance on the latency that the partition views
       give, now that they are written with the partition's tree.
     - run 009
   * - 21
     - The replay SRAMs stood on the row grid, which put their M4 pins
       6 nm off the tracks. Detailed routing found no path to eight pins
       in the 4 um access channels (DRT-0255).
     - high
     - Each SRAM moves by less than a pitch so that its pins lie on the
       M4 and M5 tracks, and the floorplan stops if one does not.
     - run 011 detailed routing
   * - 22
     - The tree reached the top's registers at 613 to 739 ps at SS. The
       test mux took 170 ps before the tree, each clock gate clocked its
       registers through a subtree of its own, and the SRAM pins loaded
       register leaves.
     - high
     - Mux and root buffer stand under the ``core_clk`` pin, gated
       registers are clustered with the rest and their gate is cloned in
       place of each leaf buffer, and each SRAM pin has its own driver.
       The tree stage then gave 350 to 440 ps over all sinks.
     - run 011 tree report, ``make clock-tree``
   * - 23
     - The decode of a MAC register beat reached the parser's register
       clock gates 50 ps late at placement and 143 ps late after the
       tree, since a gate's enable has a setup time of 53 ps at SS.
     - medium
     - The decoded write and its data are registered first, so a
       register takes its value one edge later (section 9.2).
     - ``config`` and the top's timing from run 012

5. Findings of the MAC input stage review
=========================================

The MAC port register, its reset and the parser's spacing flag were read
against their requirements and driven by directed testbench cases. These
covered resets of one cycle and at each edge of a packet, stalls on a tap
store write and on a full descriptor FIFO, gaps in ``mac_valid``, and first
words across the 2^27 wrap, after a reset and after a dropped descriptor.
Full rate, beat order, the effect edges of interface section 3 and the
spacing flag held in every case. The cases that failed are listed below
with their fix and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The parser stalls on the edge on which it takes a tap store write or
       a descriptor that must wait, and the beat that the port accepts on
       that edge waits in the port register. When that edge is the fourth
       after ``core_rst_n`` falls, or the reset comes during a longer
       stall, the port register's reset clears the beat one edge later and
       the parser never takes it. The reset sweep of ``mac_port`` sent tap
       store headers with a reserved bit set, which never stall the parser.
     - high
     - The parser's ready is set for the one cycle after the top's reset
       asserts, whatever its stall, so that it takes the beat left in the
       port register one edge before its own reset clears the beat's
       effects. Interface section 5 says that a beat held by a stall is
       also taken on the fifth edge.
     - ``mac_port`` (tap store writes with the reset swept over six
       offsets, a reset while a fifth descriptor waits); the port
       register's assertion
   * - 25
     - A tap store write whose last beat is accepted on the second edge
       after ``core_rst_n`` falls is written into the macro on the fifth,
       with the internal reset already asserted. One accepted on the third
       or fourth edge is lost without a flag, although the tap store keeps
       its contents over a core reset. The interface gave neither outcome.
     - medium
     - Interface section 5 states that a write is made when it is granted
       before the internal reset is asserted. The MAC can take a write as
       made once ``mac_ready`` has been high after its last beat, and must
       send any other write again after the reset.
     - ``mac_port`` reset sweep, with the macro's writes traced in
       simulation; not compared at the ports
   * - 26
     - The port register's assertion is checked on every edge of its
       reset, the first after power-up included, when the register is
       still unknown. It failed at 5.5 ns in the four-state simulation,
       which passed all the same because it reads only the outputs, and it
       stopped ``smoke`` in 3 of 8 seeds with random initial values.
     - low
     - The check starts after the first edge of the port's reset. The
       four-state check still reads only the outputs and does not fail on
       an error in the simulator's log. Its Yosys elaboration defines
       ``SYNTHESIS``, so the RTL's assertions are not in that simulation
       at all (the elaborated netlist of ``make four-state`` holds no
       assertion); they run in the Verilator bench.
     - ``make four-state``; ``smoke`` and ``mac_port`` with
       ``+verilator+rand+reset+2`` over eight seeds
   * - 27
     - A ``core_rst_n`` pulse of one cycle, below the 16-cycle minimum,
       gives the top one cycle of reset and the parser the next, so the
       two resets never overlap. A descriptor waiting for room was pushed
       into the cleared FIFO on the parser's reset edge and stayed there
       after the reset, and a tap store write whose last beat was accepted
       on the fourth edge was still written. The comment at ``mac_reset``
       says that a reset of one cycle is handled.
     - low
     - The parser's ``desc_push`` and ``config_request`` are masked at the
       FIFO and the tap store while its own reset is asserted. The FIFO was
       then empty after the pulse and the write was not made.
     - None in the bench, whose reset checks assume the 16-cycle minimum;
       directed one-cycle resets in simulation

6. Findings of the spare cell review
====================================

The plan for spare cells and for a release within one working session was
read against the requirements, the released scripts and the run records
of release 1.0. The faults are listed below with their fix and the test
or run that covers each. Run 024 is release 1.1's first pass, which
signed off the partition and stopped in the top's first ECO round.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare scan flip-flop whose clock pin is on its island's tie net
       has no clock root, so the stitcher stops after global placement and
       the partition's placement fails. Skipped by the stitcher instead,
       the 18 partition spares read as flops off ``scan_en``, and the
       floorplan check and the scan shift simulation count 2,423 of 2,441
       flops in chains.
     - high
     - The spares are named ``spare_*``. The stitcher, the floorplan and
       scan check, the scan shift simulation and the constraint check's
       search for unclocked registers leave them out by name, and the
       floorplan check and the scan shift simulation check them apart:
       count, tied clock, SE and SI, open outputs and no chain.
     - The partition's placement and ``make check-floorplan`` in CI;
       ``make test-scan-shift`` (damage case ``spare``); the floorplan
       check at both levels and the partition's scan shift in run 024;
       the top's scan shift with spares in run 025 (16,176 flops on 20
       chains besides 110 spare flops)
   * - S2
     - Folding the slew repair into the last ECO round repeats run 021.
       That round sized and cut nets on the first round's wires and
       rerouted 173 nets, and sign-off then read 509.9 ps and 363.2 ps
       against 320 ps, because no repair sees the routes that its own
       reroute makes.
     - high
     - The slew stage stays as it is. A release at 14 threads with
       nothing beside it needs no fold for time.
     - The top's sign-off electrical check in run 025 (release 1.1's
       run): 0 pins over the slew limit, worst 316.9 ps at SS
   * - S3
     - Incremental ECO routes stopped on DRT-1231 at pins of untouched top
       cells (a scan flop's SE pin in the correlator, ``mk_seq[5]/D``) in
       runs 017, 018 and 021, each attempt costing 15 to 30 minutes.
       Clean partition pins leave that cause standing.
     - high
     - The first ECO round's full reroute stays in release 1.1. The
       metal-only ECO that follows must route only the nets that it
       changes, so the cause of the DRT-1231 stops is to be found in that
       job.
     - Run 025's stage times: the first round's reroute of every net
       took 69 minutes and ended with 0 router violations; the last
       round's incremental route stopped twice on DRT-1231 at SE pins of
       untouched scan flops 4.6 and 5.3 um from new hold buffers, and
       its third attempt ended with 51 violations in the router's report
       that the sign-off routing and drc checks do not find. In run 026
       an incremental first round that also opened the ``scan_en`` leaf
       nets near the changes stopped on DRT-1231 at an adder's CON pin and
       a scan flop's SI pin, 3.4 and 1.6 um from new hold buffers, and its
       reroute of every net then ended at 4,242 violations, so the first
       round's full reroute from the route stage's guides stays. In run
       027 the last round's incremental route stopped on DRT-1231 at
       ``mk_seq[53]``'s SE pin and again at ``_63338_/CON``, the pin of run
       026's first stop, so that stop repeats on the same placement; its
       third attempt ended at 1,605 violations on the nets that it
       rerouted, and a reroute stage now routes every net again from its
       guides after a last round that leaves any (0 violations). The
       cause is not found; the metal-only ECO is not yet run
   * - S4
     - In the 30.24 um band, a cell at the edge midway between islands
       40 um apart is 25.1 um away. The corner region has about
       6,900 um2 of rows, and two islands reach at most 2,513 um2 of it.
     - medium
     - Islands stand on a 3 x 3 lattice in the partition (26.5 um), a
       row of ten in the band (25.9 um) and a 3 x 3 lattice in the
       corner, each moved to the nearest free rows. An island is added
       wherever a point of the rows stays more than 19.5 um from every
       spare cell. The lane port buffers and clock drivers in the fences
       are listed by the floorplan check as out of reach.
     - The floorplan check's reach figure at both levels, which fails
       with island 4 removed from the partition (25.2 um,
       ``make test-check-floorplan`` in CI)
   * - S5
     - ``repair_tie_fanout`` after placement gives each spare input its
       own tie unless the tie is dont_touch. A dont_touch cell is skipped
       by ``global_connect`` and gets no supply, and a dont_touch
       flip-flop stops the tree builder.
     - medium
     - Supplies are connected when the islands are placed, and each
       spare's VDD and VSS are checked before any cell is marked. Only
       the tie, its net and the combinational spares are dont_touch; the
       flip-flops and the clock gate are left unmarked.
     - The supply check of the partition's placement in CI; the floorplan
       check's supply and dont_touch items; the sign-off grid and lvs
       checks of both levels in run 025
