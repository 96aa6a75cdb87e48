Top routing 1: first top to GDS
===============================

The top was taken from its global route to GDS in a copy of its build
folder, with the flow's route and final stages run directly (detailed
route, fill, final report, GDS merged with the lane's GDS), since its global
route had missed setup by 107.8 ps and the flow's gate (20 ps) would have
stopped it. It ran on the RTL before the active flags got registers of their
own, with the old lane clock buffers and the first grid, and took 57 min 9 s
with 4 threads. Detailed routing ended without a marker. The layout checks
of ``signoff run`` were then run on it, drc and the RTL checks left out
(6 min 24 s).

Results
-------

==========================================  ============================================
Check                                       Result
==========================================  ============================================
routing, LVS, grid, macros, placement       pass
antenna, corners, parasitics, clocks        pass
power (workload)                            316.7 mW
sdc, constrained, exceptions                pass
structure                                   7 unread APB bits not listed
crossings                                   78 crossings with no entry
setup, func SS                              -37.7 ps internal (102 endpoints),
                                            -106.1 ps to ``out1_active``
slew                                        138 pins over 320 ps at SS, worst 535 ps
static drop                                 5.00% VDD, 7.57% VSS (limit 1.6%)
==========================================  ============================================

Causes and fixes
----------------

Synthesis had merged ``in_active``, ``out0_active``, ``out1_active`` and the
lane reset register, which are equal, into one register at the west end of
the spine, 320 um from the ``out1_active`` pin::

   lane_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      95.67  632.11
   place8989/Y -> output707/A                      124.23  924.70
   output707/Y -> out1_active                       96.12 1099.78
   slack (VIOLATED)                                          -107.83

Each of these registers now stands alone (``keep`` on its process).

The slew misses are the long wires from the south pins and to the north
pins. The only rows between the pins and the spine were those of the clock
channel, and none lay on the north side, so no repeater could stand on
those 100 um. The channel between lanes 1 and 2 now has rows too, kept for
repeaters by a soft blockage as in the clock channel.

The drop comes from the mesh. M7 to M9 have 0.4 ohm a square in sign-off,
and the M8 and M9 straps of 1.6 um at a 25 um pitch covered 6% of the area
for each rail. The cells' rails read 30 mV on VSS, and each lane, whose 55 mA
the solver draws at one node of its M6 pins, 34 to 53 mV. The mesh now uses
the layers' widest wire (2 um) every 10 um for each rail, and the M7 pairs
over the lanes stand twice as dense.

The internal misses run from the scoreboard's one-hot release pointer to its
tag-in-use flags (``u_scoreboard.pointer_hot[14]`` to
``u_scoreboard.tag_in_use[47]``, -37.7 ps), which the repair at global route
had left at -2 ps with its estimate.

The APB bits and the crossings are now listed in the sign-off configuration
with their reasons. Both checks passed on this database with those entries.

Not checked
-----------

drc, bench, gate-level simulation, equivalence and the RTL checks were not
run on this database.
