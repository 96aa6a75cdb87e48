Floorplan
=========

The lanes are near-square blocks with their eight macros away from the spine
and all their pins on the edge that faces it. The top places them in two rows
of four around a horizontal spine, which holds the top's logic and the buses
between the lanes and the pins. Track pitches and cell sizes below are those of
the ASAP7 platform's LEF files (rows of 0.27 um on a 0.054 um site, M2 to M7
pitches of 0.036, 0.036, 0.048, 0.048, 0.064 and 0.064 um, M8 and M9 of 0.080
um). Figures that rest on the cell estimate or on the macro's typical-only view
are marked as estimates.

Lane outline
------------

The lane outline is fixed at RTL freeze from a starting utilization of 56%,
taken as standard cells, taps and macros over the core area, on the synthesized
netlist at the floorplan. The core is near-square, with its side the square
root of that area over 0.56 in whole rows. The die adds 4 rows (1.08 um) on
each side for the pins' wires. The flow takes the outline from the synthesized
netlist by this rule, and its figure supersedes the estimate below.

The outline was fixed at RTL freeze. The synthesized lane has 12,321 cells
(1,990.0 um2), which the scan swap and the split of tie cells bring to
2,254.6 um2, and its eight macros take 2,809.0 um2. At 56.00% the core is
94.068 by 96.12 um (1,742 sites by 356 rows, 9,041.8 um2), and the die is
96.228 by 98.28 um (9,457.3 um2). The flow stops if a netlist gives another
outline.

Before the first synthesis the area is estimated as follows.

==========================================  ========  ===========  ===========
Item                                        Count     Area each    Area (um2)
                                                      (um2)
==========================================  ========  ===========  ===========
scan flip-flops (``SDFHx1``, estimate)      3,300     0.365        1,203
clock gates (``ICGx1``)                     96        0.262        25
other cells (mean of 0.09 um2, estimate)    16,604    0.09         1,494
taps (``TAPCELL``, estimate)                1,800     0.029        52
macros (8.36 x 42 um)                       8         351.1        2,809
**total**                                                          **5,584**
==========================================  ========  ===========  ===========

5,584 / 0.56 = 9,971 um2 gives a side of 99.86 um, which rounds up to 370 rows.
The estimated core is thus 99.9 by 99.9 um (1,850 sites wide) at 55.95%, and
the estimated die 102.06 by 102.06 um.

Macro placement
---------------

The macros stand upright (42 um tall) in four columns of two, flush with the
north edge of the core, which is the edge away from the spine. Copy A fills the
two columns against the west edge and copy B the two against the east edge. Set
0 takes the outer column of each copy and set 1 the inner one, with the even
bank above the odd bank. Each macro has its signal pins on M4 along one long
side, and the two columns of a copy face each other with their pin sides across
a 14 um channel. The outer columns are mirrored for this.

==================  ========================  ============  ==========================
Column              x from the core's west    Orientation   Macros (north, south)
                    edge (um)
==================  ========================  ============  ==========================
west outer          0 to 8.36                 MY            ``s0ae``, ``s0ao``
west inner          22.36 to 30.72            R0            ``s1ae``, ``s1ao``
east inner          W - 30.72 to W - 22.36    MY            ``s1be``, ``s1bo``
east outer          W - 8.36 to W             R0            ``s0be``, ``s0bo``
==================  ========================  ============  ==========================

W is the core width. The two rows take 84.048 um of the core's height, and
rows keep a halo of 1.08 um (4 rows, 20 sites) around each macro. The odd
bank stands one M4 track lower than the even bank above it, since the even
macro's lowest pin wire would otherwise break the M4 spacing to the odd
macro's obstruction. The macros' supply
pins are M4 bars across their whole width, reached by the lane's M5 straps. The
macros block M1 to M4.

Each channel holds its copy's bank and set multiplexers and its SEC-DED
decoder, about 60 um2 of cells (estimate) in rows 11.84 um wide after the
halos. On a trial floorplan the platform's tap step placed a tap at both ends
of each channel row, so every cell there is within 12 um of a tap, against the
30 um rule. The channel carries about 100 vertical wires (read data of the
north macros down to the set multiplexers, write data, address, enables and
clock), against 388 M3 tracks and about 270 free M5 tracks. Only the decoded
entry and the address cross the inner column, over the macro on M5 and M6.

The centre, 38.46 um wide between the inner columns (36.3 um of rows after the
halos), holds the ingress entries, the bit reader, the stage-1 registers and
the state update, about 1,750 um2 of cells in 3,049 um2 of rows (about 57%,
estimate). The band along the south edge of the core, 15.9 um tall across the
whole width, holds the line buffers, their clock gates, the read multiplexer
and the ``rd_data`` register, about 800 um2 in 1,481 um2 of rows (about 54%,
estimate). The ingress entries were moved out of this band to keep it below
60%.

Lane pins
---------

All 596 signal pins are on the south edge, on M5, two tracks apart or more.

==================================================  =====
Group                                               Pins
==================================================  =====
``bc_*`` (beat, header, select)                     271
``tw_*``                                            38
``rd_valid``, ``rd_buf``, ``rd_beat``               4
``rd_data``                                         256
``st_*``                                            7
``clk``, ``rst_n``, ``scan_en``, ``test_mode``      4
``scan_in``, ``scan_out``                           16
**total**                                           **596**
==================================================  =====

The estimated 102.06 um edge has 2,126 M5 tracks. An M5 strap pair spans 0.312
um, and with the 0.024 um spacing and half a wire on each side it blocks 0.384
um, which is 8 of the 112 tracks in its 5.4 um pitch. That leaves 1,975 tracks,
or 987 places two tracks apart, and the pins use 60% of them, one pin in 0.17
um on average. ``bc_data`` and ``rd_data`` each keep their bit order along the
edge, so that the spine's buses reach them without crossing. The clock pin
stands in the middle of the edge.

Top outline
-----------

The top is a wide rectangle with lanes 0 to 3 in the north row (orientation R0)
and lanes 4 to 7 in the south row (MX), so that the pin edge of each lane faces
the spine. Neighbouring lanes are 9.99 um (185 sites) apart, within the
specification's 10 um. These channels are plain and hold no cells, except the
one between lanes 5 and 6, where the clock enters and only its repeaters may
stand. The spine is 60.21 um (223 rows) tall. A margin of 5.13 um (19 rows)
along the outline holds the pins' wires and no rows, so the port buffers
stand in the spine. With a lane die
of width W and height H the outline is

- width: 4 W + 3 x 9.99 + 2 x 5.13 um,
- height: 2 H + 60.21 + 2 x 5.13 um.

With the frozen lane (96.228 by 98.28 um) the top's die is 425.142 by 267.03
um (113,525.7 um2).
Lane ``k`` of the north row (``k`` = 0 to 3) stands at x = 5.13 + k (W + 9.99)
and y = 5.13 + H + 60.21, and lane ``k + 4`` at the same x and y = 5.13.

The input buffer, dispatch, scoreboard, release control, table-write unit,
register file and the output registers sit in the middle of the spine, below
the channel between lanes 1 and 2. The APB bridge and its synchronizers sit at
the west end of the spine. The stages of the output chains stand at each lane's
pins.

Spine tracks
------------

The spine's height is set by the horizontal nets that pass beside its middle. A
cut just west of the middle crosses the following nets, and a cut east of it
about the same number.

==========================================================  =====
Nets                                                        Count
==========================================================  =====
broadcast beat and header, and the selects of four lanes    274
table-write bus                                             38
output chains, two channels                                 512
read requests of four lanes                                 16
status of four lanes                                        28
lane reset, ``scan_en``, ``test_mode``                      6
scan chains of the far lanes and of the top                 80
APB holding registers and handshake                         84
**total**                                                   **1,038**
==========================================================  =====

They run on M4 and M6, and M2 is left to the cells' pins. The 60.21 um spine
has 1,254 M4 and 940 M6 tracks, 2,194 in all. The grid takes about 6% of them
(estimate). Its three M6 strap pairs block 19 tracks each, 57 in all, and the
via stacks of the M5 straps interrupt some M4 tracks. The router's layer
adjustment of 0.25 keeps 75% of the rest, which leaves about 2,194 x 0.94 x
0.75 = 1,547 usable tracks. The nets use 67% of them. A 40 um spine would give
about 1,030 usable tracks for the same 1,038 nets.

Top pins
--------

==========================================  ======  =====  =========================================  =====
Interface                                   Edge    Pins   Place                                      Layer
==========================================  ======  =====  =========================================  =====
``clk``, ``rst_n``                          south   2      channel between lanes 5 and 6              M7
``in_data``                                 south   256    centred on the middle south channel        M7
other ``in_*``                              south   24     beside ``in_data``                         M7
``out0_*``                                  north   267    centred on the middle north channel        M7
``out1_*``                                  north   267    interleaved with ``out0_*`` by bit         M7
APB, ``irq``, scan and ``test_mode``        west    231    spine edge, from its top downward          M4
**total**                                           1,047
==========================================  ======  =====  =========================================  =====

The stream pins stand three M7 tracks apart at x = 180 to 235 um, and the
output pins at 156 to 258 um, with bit ``k`` of ``out0_data`` and
``out1_data`` side by side. Both groups are centred between the pin rows of
the lanes beside them, because the global router takes the lanes as blocked
up to M7 and brings every bus to its pins through the middle channels. The
plan's routes straight over lanes 1, 2, 5 and 6 on M7 are therefore not used
(``runs/top_place_3.rst``). The west pins stand four M4 tracks (0.192 um)
apart and take 44.4 um of the spine's 60.21 um edge.

Power grid
----------

=====  ==============  ===================================================================
Level  Layer           Use
=====  ==============  ===================================================================
lane   M1, M2          rails along the rows, 0.018 um wide
lane   M4              the macros' own supply bars
lane   M5              vertical straps in VDD and VSS pairs, 0.12 um wide at a 5.4 um
                       pitch, joined to the rails. Over each macro, three pairs of its
                       own at a 2.7 um pitch, joined to its M4 bars and the M6 straps
lane   M6              horizontal straps in pairs, 0.288 um wide at a 5.4 um pitch. They
                       are the lane's supply pins.
top    M1, M2          rails along the rows of the spine and the margins
top    M5              pairs 0.12 um wide at a tenth of the lane pitch (about 11.2 um),
                       one in the middle of each channel
top    M6              three pairs in the spine, 0.288 um wide, away from the lanes' pins
top    M7              pairs 0.544 um wide at a twentieth of the lane pitch (about 5.3 um)
                       across the whole top, joined to the lanes' M6 pins and the top's
                       M6 straps
top    M8, M9          mesh of straps 2 um wide (the layers' widest), one of each rail
                       every 10 um, fed at bump sites on a 50 um pitch for each rail. M9
                       carries the top's supply pins.
=====  ==============  ===================================================================

M7 to M9 have 0.4 ohm a square, so a strap of 1.6 um at a 25 um pitch
covered 6% of the area for each rail and the top's drop read 5% to 7.6% in
its first layout (``runs/top_route_1.rst``). The 2 um straps every 10 um cover
a fifth.

The top's 425.142 by 267.03 um die has 8 x 5 = 40 bump sites for each rail.
A VDD site sits on every fifth VDD strap of M9 from the second, 25 um from
the south edge and every 50 um above, and a VSS site on the VSS strap east of
it, 25 um higher. Sign-off feeds each site at seven points along 15 um of its
strap, the width of a bump's pad (``scripts/bump_sites.tcl``).

Static IR drop
--------------

The limit is 2% of the supply per rail, shared as 0.4% in the lane and 1.6% at
the top. It is judged at the typical corner (0.70 V) with 1.5 mW for each
``fakeram7_256x32`` macro. The logic's power comes from the workload run and is
added to the figures below.

=====================  =======  =========
Level                  Share    Drop
=====================  =======  =========
lane                   0.4%     2.8 mV
top                    1.6%     11.2 mV
together               2.0%     14.0 mV
=====================  =======  =========

=========================  ==========  ==========  ==========
Item                       Macro       Lane        Block
=========================  ==========  ==========  ==========
macros                     1           8           64
macro power                1.5 mW      12 mW       96 mW
macro current at 0.70 V    2.14 mA     17.1 mA     137 mA
=========================  ==========  ==========  ==========

The lane's drop is measured from its M6 pins and the top's from the bump sites
to the lanes' pins. At the top the macros alone draw about 3.0 mA per bump site
and rail.

Clock
-----

``clk`` enters at the middle of the south edge, in the channel between lanes 5
and 6. Its trunk runs up that channel, on M7 with repeaters in the channel
where needed, for about 137 um to the middle of the spine. From there a
balanced tree reaches the eight lane clock pins, which stand in the middle of
each lane's pin edge, and the spine's registers. The tree delivers each lane
pin earlier than the top's registers by the lane's insertion delay, taken from
the lane's timing view, so that the registers of both levels are clocked
together. Flat timing of both levels checks this.

In the lane the tree runs from the clock pin to the flip-flops, the clock gates
and the eight macro clock pins. The macro clock pins are leaves of the register
tree with the same target arrival as the flip-flops.

``apb_pclk`` enters at the west end of the spine and clocks only the bridge and
its synchronizers.

Routing layers
--------------

======  ====================  ===========================================
Level   Signals               Power
======  ====================  ===========================================
lane    M2 to M6              M1, M2, M5, M6 (pins on M6)
top     M2 to M7              M1, M2, M5, M6, M7, and M8 and M9
======  ====================  ===========================================

No signal or clock net of the lane is routed above M6, and none of the top
above M7.
