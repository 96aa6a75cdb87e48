Top placement 5: the buses over the lanes and the port cells by their pins
==========================================================================

Two changes to the top's floorplan were judged at global route, on the
scoreboard RTL of commit d257bdf: the buses cross the lanes on M7, and the
port registers and buffers stand in rows beside their pins. The flow of
commit 51e712d ran from synthesis to global route at 8 threads
(``make top-grt``).

.. image:: top_place_5.png
   :width: 600

*Congestion after global routing. The buses leave the spine straight north
and south over lanes 1, 2, 5 and 6 to their pins (pink).*

The lanes on M7
---------------

The lane's abstract blocks M1 to M6 over its core and has nothing on M7, yet
this OpenROAD's global router took the whole area of every lane as blocked up
to M7 (top placement 3). The router's resource table showed it: with the lane
master of class BLOCK, M7 had 880,545 tracks of resource, and with the class
changed to RING it had 2,454,833, while M2 to M6 stayed within 1% of their
BLOCK figures, since the abstract's obstructions still block them. The router
reads a RING master's obstructions and pins as drawn, which is what the
detailed router reads for a BLOCK. The top's pre-route hook now gives the lane
master the class RING, and the post-route hook gives back BLOCK before the
database is written, so every later stage and sign-off see a BLOCK.

Both classes were routed on the clock-tree database of top routing 2 (same
placement, no timing repair, 4 threads):

======================================  ===========  ===========
Figure                                  BLOCK        RING
======================================  ===========  ===========
M7 resource (tracks x gcells)           880,545      2,454,833
M7 demand after routing                 16,048       97,939
rounds to zero overflow                 14           4
global routing time                     11 min 38 s  1 min 23 s
wire length                             849,264 um   787,751 um
``out0_data[91]``                       311.2 um     157.9 um
``in_data[60]``                         222.3 um     163.6 um
======================================  ===========  ===========

The two nets still run further than the pins' distance to the spine on that
database, because their drivers had been placed for the detours.

Rows in the margins
-------------------

The core is now the whole die. The floorplan keeps rows in the spine (2 um
from the lanes' pin edges), in the clock channel and in the north and south
margins, whose rows meet the lanes' outer edges. The first floorplan put a
row on the die's south edge, and the grid removed every via of its outer
rail::

   [WARNING PDN-0195] Removing 11809 via(s) between M1 and M2 at (212.5710 um, 0.0010 um) for VSS
   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (10.4240 um, 0.0010 um) for VSS

That row is left out, so the south margin has 18 rows and the north 19. The
margin rows reach the grid through an M6 pair in each margin. The lane grid's
halo keeps 2 um on the lanes' pin edges only, so that the M5 straps reach the
margin rows.

After global placement a hook moves each output's last register, with the
inverter and buffers between it and the pin, and each input's buffer, beside
the pin: 2,727 cells of 1,045 ports. The scan chains are stitched after the
move, by location, so that the margin registers are chained along the
margins; before, the chains were stitched before global placement. The port
buffering now runs with the test controls' case analysis lifted, so the 64
lane ``scan_out`` ports, which it had skipped as constant, have buffers, and
each of the top's 8 chains gets a buffer by its ``scan_out`` pin. The
detailed placer legalised all of them without a failure, and the stop seen
in an earlier trial with rows in the margins (DPL-0036, not recorded then)
did not recur, so its cause was not found.

Pins are now placed after the grid and skip its M7 straps, which cross the
margins to the die's edge. No M7 pin lies within 0.1 um of a strap.

Figures
-------

====================================  ================  ==============
Figure                                top routing 2     this run
====================================  ================  ==============
cells at synthesis                    17,677            18,627
flip-flops                            2,988             2,796
cells at global route                 21,279 (placed)   24,484
setup, placed (ideal clocks)          +10.1 ps          +25.7 ps
setup after the tree (estimate)       -70.7 ps          -60.8 ps
setup at global route, flow metric    -184.7 ps         +20.8 ps
hold at global route, flow metric     n/a               +5.1 ps
overflow                              0                 0
global route stage                    28 min 53 s       6 min 52 s
wire length                           not kept          801,940 um
====================================  ================  ==============

The cells grew by 3,200 between synthesis and global route (2,700 on the
last run), mostly repeaters on the nets from the spine to the margin
registers. The scoreboard change removed the 192 flops of the dispatch's
buffer-to-tag table.

The tree's and the global route's estimates in the stage report (-60.8 ps
both) and the flow's own metric (+20.8 ps) disagree. The report estimates
every wire from placement with the platform's clock wire of 51 ohm a um,
which puts the lanes' clock pins 60 to 130 ps late, and the flow's metric
reads its own global routes. Neither matched the routed figure on the last
run (-70.5 and -184.7 ps against -85.4); the report now takes the global
route's parasitics in the next flow.

Failed and discarded
--------------------

A first attempt ran ``make top-images`` with two threads beside a
``make top-grt`` with eight. The thread count stands in every stage's stamp,
so the image target built the top again from synthesis while the other make
used the databases, and the figures of that attempt were discarded. The
top's thread count is now pinned at 8 in the flow, which every target uses.

Not checked
-----------

Detailed routing and sign-off follow in the next record. The pins' distance
from the straps was checked on the floorplan database only.
