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
lies along the outline. The core is the whole die, and the north and south
margins hold rows, where each output's last register with its inverter and
buffer, and each input's buffer, stand by their pins. The north margin has 19
rows and the south margin 18, because the row on the die's south edge would
have its outer rail half outside the die, where the grid can place no via. The
spine's rows keep 2 um from the lanes' pin edges for the wires into the pins,
while the margins' rows meet the lanes' outer edges, which have no pins. With
a lane die of width W and height H the outline is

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

The stream pins stand three M7 tracks apart at x = 181.6 to 257.8 um, and the
output pins at 155.9 to 300.0 um, with bit ``k`` of ``out0_data`` and
``out1_data`` side by side. Both groups are centred between the pin rows of
the lanes beside them and skip the M7 supply straps, which cross the margins
to the die's edge. The buses run from the spine to their pins straight over
lanes 1, 2, 5 and 6 on M7, which the lane's abstract leaves free. This
OpenROAD's global router takes the whole area of a BLOCK master as blocked up
to the top routing layer, so for global routing only the lane master is given
the class RING, whose obstructions (M1 to M6) and pins are read as drawn, and
its class is restored before the database is written (run record top placement
5). The west pins stand four M4 tracks (0.192 um) apart and take 44.4 um of
the spine's 60.21 um edge.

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
top    M5              pairs 0.12 um wide at a tenth of the lane pitch (about 10.6 um),
                       one in the middle of each channel
top    M6              pairs 0.288 um wide at a third of the spine's height (20.07 um)
                       across the die: three in the spine and five in each channel,
                       where they feed the clock channel's rows. Two more pairs in the
                       spine, centred 3.4 um from the lanes' pin edges over the first
                       and last rows, and one pair along the middle of the north and of
                       the south margin
top    M7              pairs of straps 0.544 um wide and 0.072 um apart, VSS to the west
                       of VDD, twenty to a lane pitch (about 5.31 um). One pair is
                       centred on each lane's centre line. They cross the whole top and
                       are joined to the lanes' M6 pins and the top's M6 straps.
top    M8, M9          straps 2 um wide (the layers' widest) and 1 um apart, alternating
                       VDD and VSS, so that each rail has a strap every 6 um. M8 runs
                       east to west, M9 south to north. M9 carries the top's supply pins.
=====  ==============  ===================================================================

The cuts between M6 and M7 stand 0.078 um apart, which keeps the 45 nm cut
spacing, so a lane pin crossing holds 28 cuts (0.29 ohm). Those between M8 and
M9 stand 0.114 um apart. Around each lane the top's grid keeps 2 um from the
pin edge and reaches the outer edge, since the margin rows next to that edge
would otherwise have no M5 strap above them.

The drop analysis takes each lane as one load, its whole current (54.8 mA)
joined to the middle of each of its 18 M6 pins of a rail, since the lane's
abstract shows the pins and not the grid below them. Every lane pin thus
carries about 3 mA to its middle. With the M7 rails alternating every
2.65 um, the nearest VDD strap crossed the pins 1.94 um from their middle,
and that M6 length (1.32 ohm a um) and the six-cut V6 arrays took 8.5 mV, half
of the top's drop. The pair on the centre line brings both rails within
0.31 um of the middle.

Bumps
-----

The block is fed through bump pads, 20 um square, on the pad layer above M9.
The pads stand on a grid of columns and rows, with VDD and VSS alternating
along every row and every column:

- columns on the centre line of each lane and midway between neighbouring
  lanes, seven in all, 53.1 um (half the lane pitch) apart;
- rows 26.4 um apart, a sixth of the distance between the centre lines of the
  north and the south lane row, placed symmetric about each lane row's centre
  line, ten in all from y = 14.6 to 252.4 um.

Each rail thus has a pad every 52.8 um up a column, shifted by half that in
the next column, 35 pads in all. Every lane column holds two pads of each
rail, and those of one rail mirror those of the other about the lane's
centre, so both rails reach the lane alike. The pads of the outer columns
and rows lie within the die.

A pad covers three or four M9 straps of its own net and as many of the other.
Its V9 vias land only on straps of its own net. Sign-off feeds each rail at
every part of its pads that lies on one of its straps, at points 2 um apart
along the strap's centre line, so that the points tile the overlap
(``scripts/bump_sites.tcl``, which ``make top-bumps`` compares with the
configuration). On the present floorplan that gives 1,250 points for VDD and
1,200 for VSS.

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

The lane's drop is measured from its M6 pins, and the top's from the bump pads
to the lanes' pins and the top's own cells. Each lane draws its own run's
power (38.4 mW, 54.8 mA) at its pins, as described under Power grid, and the
macros alone draw about 3.9 mA per pad and rail.

The top's drop is estimated with OpenROAD's static analysis
(``analyze_power_grid``) on copies of the routed top of
``runs/top_route_2.rst``, with the grid rebuilt and each instance at its power
in the workload run. With 0.401 ohm a square on M7 to M9, the value that
sign-off takes, the analysis gives sign-off's figures for that layout (2.44%
on VDD and 2.41% on VSS) within 0.01 mV. With the flow's own values for M8 and
M9 (0.336 and 0.356 ohm a square) it reads 2.28% and 2.24%. The table splits
the drop at the worst lane by layer, each branch weighted by its share of a
unit current from the pads to that lane (sign-off's resistances, in mV).

==========================  ==========  ==========  ==========  ==========
Part                        Before,     Before,     After,      After,
                            VDD         VSS         VDD         VSS
                            (lane 0)    (lane 4)    (lane 1)    (lane 3)
==========================  ==========  ==========  ==========  ==========
M8 and M9 mesh, V8          7.20        8.25        0.68        0.98
V7                          0.20        0.23        0.21        0.26
M7 straps                   1.09        1.48        0.63        0.64
V6                          1.06        1.35        0.66        0.60
lane pins (M6)              7.49        5.57        1.77        1.71
**total**                   **17.06**   **16.89**   **3.96**    **4.19**
share of the supply         2.44%       2.41%       0.57%       0.60%
==========================  ==========  ==========  ==========  ==========

Before is the grid of ``runs/top_route_2.rst`` fed at its 40 sites a rail
(a 2 um mesh every 10 um a rail, M7 rails alternating every 2.65 um, six-cut
V6 arrays), after is the grid and bump plan above. With them the worst point
of each rail is one of the top's own cells, a clock buffer at the spine's
south edge: 1.12% on VDD and 1.07% on VSS (1.11% and 1.06% with the flow's
resistances). Of its 7.8 mV, 7.1 mV accrue below M6, in the spine's rails,
via stacks and M5 straps (3.8 mV in M5), between the cell and the nearest M6
pair. On the floorplan with
rows in the margins, placed and before the clock tree, the analysis reads
0.70% and 0.64%. These figures are estimates until a rebuilt top is signed
off. The lanes' own 0.35% adds to their 0.6%, and nothing adds to the top's
own cells.

Clock
-----

``clk`` enters at the middle of the south edge, in the channel between lanes 5
and 6, where a buffer stands beside the pin. Its trunk runs up that channel,
on M7 with repeaters in the channel where needed, for about 137 um to the
middle of the spine. The tree delivers each lane pin earlier than the top's
registers by the lane's insertion delay, taken from the lane's timing view,
so that the registers of both levels are clocked together. Flat timing of
both levels checks this. The SDC limits the slew on clock paths to 60 ps at
every corner, and the tree is built to that limit at SS.

The lanes' clock runs in the spine with no wire much longer than half a
lane's width. Each column of lanes (a north lane and the south lane below it)
has a pair buffer in the middle of the spine, which drives both lanes' clock
pins, 27 um away. One buffer for each half of the die stands midway between
its two columns and drives their pair buffers, and a repeater midway between
it and the tree's root feeds it.

Every register of the top hangs on a leaf buffer of the tree. A register that
the tree builder leaves alone on a branch of the H-tree, with a long wire and
an early edge, is moved to the nearest leaf buffer of its clock after the
tree is built. The branches that reach the north margin cross a lane on one
wire of about 105 um, since no buffer can stand over a lane and the north
channels have no rows. Each branch counted as crossing (one with a leaf
buffer 60 um or more from its branch buffer) ends at a landing buffer placed
among its far leaf buffers, so that the long wire drives one buffer input
instead of those leaves and the margin's wire between them. The landing
buffer is that branch's extra stage, and leaf buffers of the branch that
stand near it get a stage of their own beside the branch buffer; every
branch that does not cross gets one more stage to match. Where the branch
runs from the spine to a margin, the branch buffer (a BUFx24) moves along the
spine's edge to stand below its landing, and both keep 20 um inside the width
of the lane under them, so that the crossing is one straight wire over the
lane and not a wire along the margin or up a channel on M5. Each crossing
wire carries the non-default rule ``clock_cross``, three times the least
spacing on every layer: over the lanes it runs on M7 beside the buses, and
the coupling to them was most of its capacitance. A wider M7 wire is not
used, since the extraction rules hold one M7 width and give a wide wire the
resistance of a narrow one. Last, any tree buffer whose net reads
more than 45 ps at a sink at SS on placement estimates takes the next larger
size, up to BUFx24.

Routed and extracted, a net of the tree in the spine can read far more than
its estimate, since the estimate has no coupling to the spine's other nets.
The top's ECO stage therefore starts with a clock ECO on the routed database
(``flow/fsed_top/clock_eco.tcl``): every clock net with a sink over 55 ps at
SS on the route's extraction, and no rule of its own, takes the rule
``clock_spine`` (three times the least spacing on M4 to M7, the layer's own
on M1 to M3, where the routed cells' pins are), its driver takes the next
larger size up to BUFx24, and the nets changed are routed again with every
other wire held. A net whose driver is already a BUFx24 is split instead: a
landing buffer (BUFx12f) straight above or below the driver, at the mean
height of the sinks 60 um or more away, takes those sinks, so that the
driver's wire runs straight to one input; the clock nets of that ECO are
then routed on M6 and M7 alone. Such a net is one that the tree builder's
own wire repair left behind a buffer of its own, which the crossing rule
above does not see. The 5 ps under the SDC's limit leave room for the timing
ECO that follows.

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
