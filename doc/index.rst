Dhule-FSED
==========

Dhule-FSED is the inline entropy decoder of one DDR5-8000 channel in a CXL
memory-expansion controller. Compressed 64-byte lines arrive from the memory
controller's read path in one or two beats of 256 bits. Each line is decoded
with tANS tables held in SRAM and returned in tag order on two credited output
channels toward the CXL side. The block sustains one line every 5 cycles at 1.0
GHz, which is 12.8 GB/s, and returns a line 42 cycles after its last input beat
when there is no contention.

The block has two levels. ``fsed_lane`` is a hardened partition that decodes
one line at a time. It walks the compressed stream backward with four
interleaved tANS states, two of which advance in each cycle, and writes two
decoded bytes per cycle into one of its line buffers. It holds two table sets
of 512 entries, each protected by SEC-DED and kept in two copies, on eight
``fakeram7_256x32`` macros. ``fsed_top`` places the lane eight times and adds
the shared logic: the input buffer and dispatch, a 64-tag scoreboard that
releases lines in tag order, the output crossbar with its credit counters, and
an APB3 port through which firmware writes the tables into all lanes while the
other set stays in use.

At full size the block has 64 macros and 153,388 standard cells after routing
(16,048 in each lane and 25,004 at the top, without taps, fill and decap
cells), against the plan's estimate of about 176,000. The chapter
Architecture, section Cell count, gives the counts and the reason. It is built
in ASAP7 with OpenROAD-flow-scripts. The lanes stand in two rows of four
around a central spine, in an outline of 425.142 by 267.03 um. Lanes route on
M2 to M6, the top adds M7, and M8 and M9 carry power.

Release 1.1 adds a corrected-read count by a functional ECO on the routed top
of release 1.0. Release 1.2 is the DDR5-8400 speed grade, release 1.1's
function closed again at 1.05 GHz on the same outlines and pins.

.. toctree::
   :maxdepth: 2

   interface
   format
   architecture
   clocking
   floorplan
   verification
   ordering_model
   design_review
   eco
   grade
   integration
