Integration
===========

Dhule-FSED is placed once for each memory channel, between the memory
controller's read path on its south edge and the CXL fabric on its north edge,
with the APB on its west edge. Its ports, protocols and registers are defined
in the chapter Interface. The outline and pins are given in the chapter
Floorplan.

Clocks
------

``clk`` runs at 1.0 GHz, the DDR5-8000 rate at 1:4, and ``apb_pclk`` at 100
MHz. The two are asynchronous and need no phase relation. In scan shift both
run at 100 MHz. ``clk`` enters in the middle of the south edge and ``apb_pclk``
at the west end of the spine. Both clocks must run while a reset is asserted,
because the resets in the block act on clock edges.

The port budgets are those of the specification. They count from the clock's
mean arrival at the block's registers, and the chip's clock tree must therefore
deliver ``clk`` to the pin earlier by the block's insertion delay, as given in
its timing views.

===========================================  ======  ============  ============
Ports                                        Edge    Input delay   Output delay
===========================================  ======  ============  ============
``in_*``                                     south   400 ps        400 ps
``out0_*``, ``out1_*`` (credits included)    north   500 ps        500 ps
``apb_*``, ``irq``                           west    4.5 ns        4.5 ns
``scan_*``, ``test_mode`` in ``func``        west    500 ps        500 ps
every port in ``shift``                      all     4.0 ns        4.0 ns
===========================================  ======  ============  ============

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB bridge. Each must
be held low for at least the minimum length given in the chapter Interface,
with both clocks running. At power-up both are asserted together and may be
released in either order. Until the core domain is out of reset, each APB
transfer ends with ``apb_pslverr``. Firmware therefore releases ``rst_n`` first
or retries.

A core reset alone loses the lines not yet released. The tables are kept and
need no reload, but the memory controller must issue the reads of the lost
lines again. An APB reset alone leaves traffic and tables as they are. The
transfer in flight at an APB reset may or may not have been carried out, and
firmware writes it again.

The sender
----------

The memory controller's read path keeps to the rules of the chapter Interface,
section Compressed stream input, with ``in_release`` as its view of the tag
window and ``in_active`` as the sign to restart. While firmware loads a table
set, the sender sends no line of that set. Such a line would wait at the input
for each table write, and so would the lines behind it.

The receivers
-------------

Channel 0 carries the even tags and channel 1 the odd tags, each to its own
receiver, which follows the credit rules of the chapter Interface, section
Output channels. A line with ``outN_err`` high is discarded. A fall of
``outN_active`` means that the lines not yet released are lost.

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

Scan
----

The block has 72 chains, each with a ``scan_in`` and a ``scan_out`` pin on the
west edge, numbered as in the chapter Interface. Chains 0 to 70 are clocked by
``clk`` and chain 71 by ``apb_pclk``, and none holds more than 600 flip-flops.
In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 100 MHz,
and both reset ports are held high, because ``test_mode`` makes them act
directly. In functional mode both are tied to 0 and all ``scan_out`` pins are
low.

Power and layers
----------------

The block has one supply, VDD and VSS, on its M9 straps, which run south to
north, 2 um wide and 1 um apart, with the rails alternating. The static drop
inside the block is budgeted at 2% of the supply per rail, and the chip's drop
up to the bump pads adds to it. The block uses all layers up to M9, and no
chip signal is routed over it.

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

The Makefile builds these from a clean checkout with the installed tools and
the restricted-kit set-up, in which the macro set has no ``fakeram_256x64``:

=============================  ==================================================
View                           Contents
=============================  ==================================================
GDS                            ``fsed_top`` with the eight lanes, and ``fsed_lane``
LEF                            abstracts of ``fsed_top`` and ``fsed_lane``
Liberty                        slow, typical and fast timing views of each level
netlist                        final Verilog netlist of each level
SPEF                           extracted parasitics of each level and corner
SDC                            constraints of each level for ``func`` and ``shift``
=============================  ==================================================

For flat timing the chip team reads both levels' netlists, links the top, and
reads the lane's parasitics once for each lane instance. The sign-off status of
the views is given in the README.
