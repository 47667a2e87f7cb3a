.. ==========================================================================
.. integration.rst   Notes for chip integration
.. ==========================================================================

=================================
Gloxinia-BRX integration notes
=================================

1. Block
========

Gloxinia-BRX is one hard block with an L-shaped outline around the ADC link
PHY, which sits in the lower-left notch. The block's database is a rectangle
with the notch blocked on every layer, and the hand-off LEF will give the L
outline. Signals route on M1 to M7 and power on an M8 and M9 mesh, fed from
bump points on the M9 straps at no more than one per 40 x 40 um.

The current placement (run 006) is 245.9 by 281.3 um. The partitions are
77.2 um square, and the notch is the space left by two partitions and one
channel on each side of it.

2. Lane connections
===================

Lanes 0 and 1 enter through the mouth of the channel between ``u_lane0``
and ``u_lane1`` on the notch's north edge, and lanes 2 and 3 on the notch's
east edge beside their partitions. Each lane's data must be valid from
450 ps after the rising edge of its clock at the block's pin to 60 ps after
the next rising edge. The PHY must keep each lane clock running while its
reset is asserted, and hold each reset low for at least 16 cycles of its
clock.

The pin order of each lane and the PHY's black-box view are written with
the hand-off views once the pins are final.

3. MAC and decoder
==================

The MAC stream and the decoder output are on the east edge of the corner.
The MAC must follow the rules of the interface document (section 3): bursts
in order and without overlap, each ONU's tap store entry written before its
first burst, delimiters clear of marker slots, and registers written while
no burst is in flight. A burst needs a first-word spacing of at least 60
words after the previous burst's first word to be sure of its full first
training pass (specification section 6.3).

4. Latency
==========

The marker-to-output latency, as defined in the specification (section 8),
was 788 ``core_clk`` cycles in each of 21 measurements over 20 resets with
random lane phases and up to six words of lane skew, for a burst whose
first word is 300 words after the release marker (run 004). The figure is
from zero-delay RTL simulation. It has not yet been measured on the routed
netlist.

5. Hand-off status
==================

The GDS, netlists, LEF, Liberty, SPEF and the SDC of both modes are built by
the flow from its later stages, which do not exist yet. The SDC of both
levels is in ``constraints/``.
