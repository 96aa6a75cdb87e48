Lane routing 2: first clean route
==================================

With the odd macros one track below the even ones, the lane was rebuilt
from the floorplan with ``make lane-checks lane-route`` (48 min 52 s with 8
threads), then filled and streamed with ``make lane-final``. The placement
checks passed again on the new columns. Detailed routing ended without a
marker in its sixth iteration.

==========================  =========  =========  =========  =========
Iteration                   0          1          2          3 to 6
==========================  =========  =========  =========  =========
markers                     6,788      972        622        21, 3, 3, 0
==========================  =========  =========  =========  =========

Timing through the stages
-------------------------

Setup at SS, hold at SS and FF, in the flow's mode (functional and shift
paths together), 10 ps hold margin.

============================  ============  ============  =============
Figure                        tree          global route  routed (RCX)
============================  ============  ============  =============
setup WNS                     +1.0 ps       +7.3 ps       -14.1 ps
hold WNS                      +9.0 ps       +10.0 ps      +6.7 ps
overflow                                    0
router markers                                            0
============================  ============  ============  =============

The routed figures are those of the sign-off run on this database (func
mode, one corner a session). The tree stage repaired 3,087 hold endpoints
with 574 buffers and the kit's delay cells, global route 57 more.

Routed design
-------------

==============================  ===========
Figure                          Value
==============================  ===========
placed cells (no fill, taps)    15,912
cell area                       2,705.4 um2
utilization with macros         61.7%
signal wire length              124,930 um
vias                            189,462
run time, detailed routing      36 min 49 s
==============================  ===========

Setup fell by 21 ps between global and detailed routing, against the 20 to
45 ps gain that other ASAP7 blocks showed. The worst paths run from the bit
reader's ``idle`` register into the window refill, through a BUFx10 that
drives 115 loads, whose far end reached a 368 ps slew (the same net fails
the slew check). The sign-off run on this database is recorded in "Lane
sign-off 1".
