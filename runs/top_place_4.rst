Top placement 4: the lane's routed views
========================================

This run took the top through global routing with the views of the routed
lane (its stage 6 database and parasitics), written by ``make
top-lane-views``, and the pins of run D of top placement 3. The lane's new
outline, 96.228 by 98.28 um, gave a top of 425.142 by 267.03 um by the rule of
the floorplan. ``make top-grt TOP_GRT_REPAIR=0`` took 18 min 51 s with 6
threads, synthesis included.

.. image:: top_place_4.png
   :width: 600

Congestion map after global routing, with the lanes shown full since they
block every layer to the global router.

Cells
-----

===========================  ==========  ==========  ===========
Figure                       synthesis   placed      global route
===========================  ==========  ==========  ===========
cells (taps aside)           17,677      20,465      21,015
flip-flops                   2,985       2,985       2,985
LVT share                    28.8%       20.6%       21.6%
SLVT share                   0           0           0
===========================  ==========  ==========  ===========

The top's own logic has 14% more cells at synthesis than the estimate of
15,500. The lanes' views no longer load ``scan_en`` with 3.7 pF (24.5 fF at
the slow corner), so the top's slew misses on that net are gone.

Timing
------

Setup at SS, func mode. At placement the clocks are ideal, so the lane's
insertion delay (about 200 ps) is taken off every path into a lane. Global
routing was not followed by repair.

==========================================  ===========  ===========
Figure                                      placed       global route
==========================================  ===========  ===========
WNS, placement parasitics                   -86.1 ps     -142.6 ps
TNS, placement parasitics                   -295.9 ps    -700.3 ps
WNS, global-route parasitics                             -234.8 ps
TNS, global-route parasitics                             -6,829 ps
hold WNS, global-route parasitics                        -0.4 ps
==========================================  ===========  ===========

Every failing path with placement parasitics is a functional-mode path from a
west ``scan_in`` pin to the far east lanes (3 and 7), about 400 um::

     500.0 1044.1 v input external delay
     206.9 1300.8 v place11052/Y (BUFx16f_ASAP7_75t_L)
     105.7 1406.5 v u_lane7/scan_in[7] (fsed_lane)
      14.2 1264.0   library setup time
    -142.6   slack (VIOLATED)

The port budget counts from the mean register arrival (544 ps), while the
lane pin is clocked at 280 ps, since the tree does not yet deliver the lane
pins early by the lane's insertion delay.

Global route
------------

==========================================  ===========
Figure                                      this run
==========================================  ===========
overflowing gcells after round 5            10,184
of which horizontal, in the spine           172
overflow after round 10                     125
rounds to zero overflow                     17
global routing time                         9 min 42 s
wire length                                 819,816 um
M4 and M6 use (whole die)                   31.6%, 23.6%
==========================================  ===========

Not checked
-----------

The repair after global routing, detailed routing, shift mode and flat timing
were not run. The top's own scan chains are not stitched yet, so
``scan_in[64]`` to ``scan_in[71]`` still drive nothing.
