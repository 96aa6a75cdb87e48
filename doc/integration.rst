Integration
===========

Dhule-FSED is placed once for each memory channel, between the memory
controller's read path on its south edge and the CXL fabric on its north edge,
with the APB on its west edge. It is one hard block of 425.142 by 267.03 um
that holds its eight lanes. Its ports, protocols and registers are defined in
the chapter Interface, and its floorplan in the chapter Floorplan. The figures
below come from the routed top of the run record Top routing 4, the lane of
the run record Lane sign-off 2, and where named the run records Make signoff
1 and Make signoff 2. Both levels are signed off in release 1.0, the run
record Make signoff 2, whose top has the figures of Make signoff 1 given
here.

Pins
----

Every signal pin stands at the die's edge, on M7 along the south and north
edges and on M4 along the west edge. The east edge has none. Pins are 0.032 by
0.512 um on M7 and 0.512 by 0.024 um on M4. Places are pin centres, x from the
die's west edge and y from its south edge. Every bus runs in bit order, with
bit 0 at the west end of the south and north edges and at the south end of the
west edge.

.. list-table::
   :header-rows: 1
   :widths: 44 8 7 7 22 12

   * - Pins
     - Edge
     - Layer
     - Count
     - Place (um)
     - Pitch (um)
   * - ``in_data``
     - south
     - M7
     - 256
     - x = 181.584 to 251.664
     - 0.192
   * - ``clk``, ``rst_n``
     - south
     - M7
     - 2
     - x = 213.328, 213.584
     - 0.256
   * - ``in_valid``, ``in_ready``, ``in_last``, ``in_active``, ``in_tag``,
       ``in_set``, ``in_len``, ``in_release``
     - south
     - M7
     - 24
     - x = 251.856 to 257.808
     - 0.192
   * - ``out0_valid``, ``out0_last``, ``out0_err``, ``out0_tag``,
       ``out0_credit``, ``out0_active``
     - north
     - M7
     - 11
     - x = 155.856 to 157.776
     - 0.192
   * - ``out0_data`` and ``out1_data``, interleaved by bit (``out1_data[k]``
       east of ``out0_data[k]``)
     - north
     - M7
     - 512
     - x = 157.968 to 296.400
     - 0.384 in each bus
   * - ``out1_valid``, ``out1_last``, ``out1_err``, ``out1_tag``,
       ``out1_credit``, ``out1_active``
     - north
     - M7
     - 11
     - x = 296.592 to 300.048
     - 0.192
   * - ``apb_paddr``
     - west
     - M4
     - 13
     - y = 111.420 to 113.724
     - 0.192
   * - ``apb_pclk``, ``apb_penable``
     - west
     - M4
     - 2
     - y = 113.916 to 114.108
     - 0.192
   * - ``apb_prdata``
     - west
     - M4
     - 32
     - y = 114.300 to 120.252
     - 0.192
   * - ``apb_pready``, ``apb_presetn``, ``apb_psel``, ``apb_pslverr``
     - west
     - M4
     - 4
     - y = 120.444 to 121.020
     - 0.192
   * - ``apb_pwdata``
     - west
     - M4
     - 32
     - y = 121.212 to 127.164
     - 0.192
   * - ``apb_pwrite``, ``irq``, ``test_mode``, ``scan_en``
     - west
     - M4
     - 4
     - y = 127.356 to 127.932
     - 0.192
   * - ``scan_in``
     - west
     - M4
     - 72
     - y = 128.124 to 141.756
     - 0.192
   * - ``scan_out``
     - west
     - M4
     - 72
     - y = 141.948 to 155.580
     - 0.192

The 1,047 pins keep the pitch in each row except where one of the top's M7
supply pairs crosses it, about every 5.3 um, where the step is 1.6 to 1.92 um.
``clk`` and ``rst_n`` stand in such a gap between ``in_data[117]`` and
``in_data[118]``, above the channel between lanes 5 and 6.

The supply pins are the M9 straps, 2 um wide at a 3 um pitch and alternating
from VSS at x = 2 um, 71 of VSS and 70 of VDD, each across the die's full
height.

Clocks
------

``clk`` runs at 1.0 GHz, the DDR5-8000 rate at 1:4, and ``apb_pclk`` at 100
MHz. The two are asynchronous and need no phase relation. In scan shift both
run at 100 MHz. ``clk`` enters in the middle of the south edge and
``apb_pclk`` at the west end of the spine (section Pins). Both clocks must
run while a reset is asserted, because the resets in the block act on clock
edges. ``apb_pclk`` may stop while no transfer is in flight and neither reset is
asserted; ``irq`` is then not updated until it runs again.

The port budgets count from the mean clock arrival at the top's own
registers, so the chip's clock tree must deliver ``clk`` to the pin earlier
by that insertion delay. The arrivals below were measured at SS (0.63 V,
100 C) in ``func``, on the routed top with its extracted parasitics, the
lanes timed flat on their own parasitics. Each is taken midway between the
early and the late arrival, which differ by the 5% derates.

=====================================  ======  ==========  ================
Registers                              Count   Mean (ps)   Range (ps)
=====================================  ======  ==========  ================
top, ``clk``                           2,714   468.4       434.6 to 524.8
lanes, ``clk``                         28,808  430.4       374.9 to 485.1
top, ``apb_pclk``                      82      70.0        69.0 to 71.4
=====================================  ======  ==========  ================

The lanes' means run from 396.5 ps (lane 6) to 458.2 ps (lane 4), and their
clock pins see the edge at 165.4 to 225.9 ps. The output registers in the
north margin are the latest of the top's (mean 501.9 ps, up to 524.8 ps), up
to 56.4 ps after the top's mean. The clock stages added since then bring
that skew to 45.2 ps at SS and 48.0 ps at FF on the top of the run record
Make signoff 1 and of release 1.0, against the specification's 50 ps, with the insertion delay at 478.6 ps at
SS, 360.6 ps at TT and 294.3 ps at FF (mean over the top's registers, as
sign-off gives it).

Port budgets
------------

The port budgets are those of the specification. Each counts from the mean
clock arrival at the top's registers given above.

===========================================  ======  ============  ============
Ports                                        Edge    Input delay   Output delay
===========================================  ======  ============  ============
``in_*``                                     south   400 ps        400 ps
``out0_*``, ``out1_*`` (credits included)    north   500 ps        500 ps
``apb_*``, ``irq``                           west    4.5 ns        4.5 ns
``scan_*``, ``test_mode`` in ``func``        west    500 ps        500 ps
every port in ``shift``                      all     4.0 ns        4.0 ns
===========================================  ======  ============  ============

The minimum delay of every port is 0, from the same reference. ``rst_n`` and
``apb_presetn`` are asynchronous and have no budget, since each enters
through a reset synchronizer.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB bridge. Each must
be held low for at least four ``apb_pclk`` periods (40 ns, or 40 ``clk``
cycles), with both clocks running. The chapter Clocks, resets and test,
section Minimum reset length, derives that length. At power-up both are
asserted together and may be released in either order. While the core domain
is in reset, and for up to four ``apb_pclk`` cycles after ``rst_n`` rises,
each APB transfer ends with ``apb_pslverr``. Firmware therefore releases
``rst_n`` first and waits, or retries.

A core reset alone loses the lines not yet released. The tables are kept and
need no reload, but the memory controller must issue the reads of the lost
lines again. An APB reset alone leaves traffic and tables as they are. The
transfer in flight at an APB reset may or may not have been carried out, and
firmware writes it again.

The sender
----------

The memory controller's read path may send a line with tag ``t`` only while
``(t - r) mod 64`` is below 32, where ``r`` is the latest ``in_release`` it has
seen since ``in_active`` rose, and only after the previous line with tag ``t``
has been released. It must send every tag in turn, since the block waits for a
missing tag. When ``in_active`` falls, every line not yet released is lost,
and the sender starts again with a first beat and tag 0 once ``in_active`` is
high. The rules are complete in the chapter Interface, section Compressed
stream input. While firmware loads a table set, the sender sends no line of
that set. Such a line would wait at the input for each table write, and so
would the lines behind it.

The receivers
-------------

Channel 0 carries the even tags and channel 1 the odd tags, each to its own
receiver. A credit is one beat. Each channel's counter is 0 after reset and
counts a credit in each cycle in which ``outN_credit`` and ``outN_active`` are
both high, and a receiver may hold at most 32 credits outstanding. When
``outN_active`` falls, the receiver takes back every outstanding credit and
discards a line of which it has only the first beat, and it may return
credits again from the first cycle in which ``outN_active`` is high. The rules
are complete in the chapter Interface, section Output channels. A line with
``outN_err`` high is discarded.

Registers
---------

The register map, the table window and the data word of a table write are
given in full in the chapter Interface, section APB interface. ``ECC_COUNT``
(0x01C) exists from release 1.1. In release 1.0 that offset completes with
``apb_pslverr``, so firmware that serves both can tell them apart by it.

Loading tables
--------------

Firmware builds each set from normalized symbol counts, as in the chapter Line
and table format. To replace a set while traffic runs:

1. Choose the set that the sender is not using and stop the sender from using
   it. Lines of that set already sent finish decoding before the first write
   is carried out.
2. Leave ``ECC_FLIP`` at 0.
3. Write the 512 entries to the table window of that set. Each write ends only
   when the entry is in all lanes. An OKAY response thus needs no read-back.
4. If any write ends with ``apb_pslverr``, or an APB reset interrupts the load,
   load the whole set again.
5. Switch the sender to the new set.

A table write takes about five ``apb_pclk`` cycles when no line of its set is
in decode. A set thus loads in about 26 us (estimate). ``STATUS.ECC_CORR`` and
``STATUS.ECC_UNCORR`` report table errors seen during decoding, and a set that
reports them is loaded again. ``irq`` is a level, high while an enabled
``STATUS`` bit is set, and it is cleared by writing 1 to the bit.

From release 1.1, firmware reads ``ECC_COUNT`` to decide when and which set to
load again. ``SET_MAP`` names the sets whose lines read corrected entries, so
only those are rewritten, and ``COUNT`` gives the rate. To clear the register,
write back the value read: corrections that arrive between the read and the
write stay counted.

Scan
----

The block has 72 chains, each with a ``scan_in`` and a ``scan_out`` pin on the
west edge, numbered as in the chapter Interface. Chains 0 to 70 are clocked by
``clk`` and chain 71 by ``apb_pclk``, and none holds more than 600 flip-flops.
In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 100 MHz,
and both reset ports are held high, because ``test_mode`` makes them act
directly. In functional mode both are tied to 0 and all ``scan_out`` pins are
low. A shift can overwrite table entries, so firmware loads both sets again after
scan test.

Power and layers
----------------

The block has one supply, VDD and VSS, on its M9 straps. The static drop
inside the block is budgeted at 2% of the supply per rail, 0.4% in the lane
and 1.6% at the top, and the chip's drop up to the bump pads adds to it. The
block uses all layers up to M9, and no chip signal is routed over it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - Lane, each
     - Top, whole block
   * - Workload power
     - 38.3 mW, of which 34.6 mW for the eight macros (run record Top
       routing 4, the lane's recorded sign-off)
     - 317.4 mW (run record Make signoff 1); on top routing 4, 317.3 mW,
       of which the eight lanes drew 306.7 mW and the top's own cells 10.7 mW
   * - Static drop, worst rail
     - 0.35% (2.4 mV) from the lane's M6 pins (run record Lane sign-off 2)
     - 0.97% (6.8 mV) on VDD and 0.85% on VSS, in the spine (run record
       Make signoff 1)

Power is that of the workload run over its measured window at the typical
corner, and the drop is judged at the typical corner (0.70 V) with 1.5 mW for
each macro. Both rest on the macro's typical-only view and are estimates. At
0.70 V the block draws about 0.45 A. The drops of the two levels add at the
lanes' pins, which gives at most 1.32% for the block against its 2%.

The block is fed through 70 bump pads on the pad layer, 35 for each rail,
placed as in the chapter Floorplan, section Bumps. The chip's bump layer must
hold them as given there:

==================  ===========================================================
Item                Value
==================  ===========================================================
pad                 20 by 20 um
columns (x)         the centre line of each lane (x = 53.25, 159.43, 265.65,
                    371.87 um) and midway between neighbouring lanes (106.34,
                    212.54, 318.76 um)
rows (y)            14.65 um and every 26.415 um above it, up to 252.38 um
rails               VDD where the column's and the row's indices, counted
                    from 0 at x = 53.25 and y = 14.65 um, add up to an even
                    number, VSS where they add up to an odd one
straps under a pad  three or four M9 straps of each net. V9 vias join the pad
                    only to those of its own net.
==================  ===========================================================

The block's drop figures hold only with pads of this size at these places.
M9 has 0.4 ohm a square, so the drop rises quickly with fewer or smaller pads.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final databases
into ``build/handoff``, with the installed tools and the restricted-kit
set-up, in which the macro set has no ``fakeram_256x64`` (``make kit``).
The views of release 1.1 (``make eco-ecc-count-handoff``, which ``make
signoff`` runs) are those of the ECO'd top with the lanes of release 1.0,
whose views do not change; ``make handoff`` gives those of release 1.0. A manifest lists every
file with its size, SHA-256 and the command that made it.

=======  ==============================  ==========================================  ==========================================
View     Files                           Made by                                     Checked by
=======  ==============================  ==========================================  ==========================================
GDS      ``fsed_lane.gds``,              the final GDS of each level; the top's      top: the eight lane instances hold the
         ``fsed_top.gds``                has the lanes' layout merged                lane's own layout, and no cell is empty
                                                                                     except the table macro; both: no
                                                                                     withdrawn macro
LEF      ``fsed_lane.lef``,              ``write_abstract_lef`` in the slow          both: against the routed database, the
         ``fsed_top.lef``                session of the views script; the top's is   outline equals the die, every port has
                                         written in both modes and must be equal     exactly its shapes, and every wire and
                                                                                     instance on a routing layer lies under
                                                                                     that layer's obstruction or on a pin;
                                                                                     lane: the top's flow is built on it
Liberty  ``LEVEL_slow.lib``,             the views script, one OpenROAD session      lane: flat timing (``make flat-timing``);
         ``LEVEL_typical.lib``,          for each corner and mode, from the          top, slow corner: every port slack
         ``LEVEL_fast.lib``,             level's SDC without its driving cell,       within 5 ps (``func``) or 10 ps
         ``fsed_top_shift_CORNER.lib``   with measured arcs; the lane in mode        (``shift``) of the routed netlist's
                                         ``both``, the top in ``func`` and in        with its SPEF
                                         ``both``, the top in ``func`` and in
                                         ``shift``
netlist  ``fsed_lane.v``,                the final netlist of each level; the top    no withdrawn macro; linked by the SDC
         ``fsed_top.v``                  instantiates ``fsed_lane`` eight times      sessions
SPEF     ``fsed_lane.spef``,             the final extraction of each level          read by the SDC sessions and the view
         ``fsed_top.spef``                                                           check
SDC      ``LEVEL_func.sdc``,             each level's constraints resolved for the   read back alone in OpenSTA on the
         ``LEVEL_shift.sdc``             mode with the clock tree built              netlist and SPEF, with the same worst
                                                                                     setup and hold slack
=======  ==============================  ==========================================  ==========================================

The kit has one set of extraction rules, so each level has one SPEF, which
serves every corner. The top has a Liberty for each mode, and the lane one
for its flow's mode ``both``, whose paths are those of both modes. Each
Liberty is written in a session of its own, because with several corners
loaded the fast view takes the slow clock-to-output delay, which hides hold
misses at the chip level. The table macro has only a typical view with
derates, so every view that contains it is an estimate at the slow and fast
corners.

On the top of the run record Top routing 4, the top's slow view gave every
port slack within 2.57 ps of the routed netlist's in ``func`` (1.92 ps at the
fast corner, run by hand) and within 6.96 ps in ``shift``, and on the top of
release 1.0 within 2.67 ps and 7.40 ps. The largest
``shift`` differences are on ``scan_out`` setup, where the view reads less
slack than the netlist, against 5.2 ns of slack at the 10 ns shift clock. The
check fails on a view whose ``in_valid`` setup table was raised by 25 ps. On
the same top and on its lane, both abstracts matched their databases (1,049
and 598 ports, 630,180 and 369,693 wire points). The abstract check fails on
a copy of the top's LEF with one pin moved by 0.1 um and the M7 obstruction
cut at x = 200 um, naming the pin and 1,516 wire points outside.

For flat timing the chip team reads both levels' netlists, links the top, and
reads one flat SPEF in which each lane's nets are joined to the top's at the
lane pins, as the project's flat timing check writes it. A lane SPEF read once
for each lane instance leaves the loads behind the lane's ports out of their
drivers' nets. The sign-off status of the views is given in the README.
