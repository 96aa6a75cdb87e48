Make signoff 1: both levels from a clean checkout
==================================================

``make signoff`` ran once on a fresh clone of commit 5f5c4ee with an empty
build folder, with ``FLOW_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=8
LANE_SIGNOFF_JOBS=6 OWN_JOBS=4 CHECK_THREADS=4``. It was the first top built
with the grid of commit fe9eaab (M6 pairs back in the channels, two spine
pairs by the pin rows) and the clock stages of commit 89dc75c, and the first
run of the target in which the lane's sign-off runs beside the top's flow
and the own checks beside the top's sign-off. It took 5 h 14 min, from 08:50
to 14:04.

The lane signed off. The top passed every check except ``routing`` and
``drc``, on the same two corner-spacing markers that the ECO's route left
against held wires. ``clocks`` and ``ir`` failed only because
``signoff/pending`` still listed them. Nothing failed under either row, and
``signoff run signoff/fsed_top.toml --only clocks,ir`` on the same build with
the rows removed (commit c9eef7c) passed both. Every own check passed.

.. image:: top_signoff_1.png
   :width: 600

*The routed top after fill, supply nets hidden (``flow/fsed_top/images.tcl``
with ``IMAGE_ROUTED``).*

Stages
------

=======================  ==========  ==============================================
Stage                    Time        Result
=======================  ==========  ==============================================
lane, synthesis to       2 h 02 m    detailed route 1 h 24 m; ECO passes the route
views                                through (setup +5.3 ps, hold +5.8 ps); netlist
                                     and DEF equal to those of the lane signed off
                                     before
lane ``signoff run``     20 m        SIGNOFF PASS, 29 passed (beside the top's flow)
top, synthesis to        2 h 10 m    see below
final
top ``signoff run``      1 h 00 m    26 passed; ``routing``, ``drc`` failed;
                                     ``clocks``, ``ir`` failed on their pending rows
own checks               39 m        all pass (beside the top's sign-off)
=======================  ==========  ==============================================

=====================  ==========  ===========================================
Top stage              Time        Result
=====================  ==========  ===========================================
synthesis              2 m         18,627 cells
placement              11 m
clock tree             3 m         36 clock stages added, 6 of 16 branches
                                   cross a lane
global route           9 m         no overflow; setup +34.6 ps (flow,
                                   global-route parasitics)
detailed route         1 h 27 m    10,150, 1,263, 801, 18, 0 markers
ECO                    7 m         extracted: setup +13.7 ps, hold -6.8 ps
                                   (21 endpoints); 13 hold buffers, 36 nets
                                   routed again, 0 router markers; after:
                                   +13.7 ps and +0.9 ps
fill, report, GDS      9 m
=====================  ==========  ===========================================

Results
-------

===========================  ==============  ==============  ==============
Check (top)                  Top routing 4   This run        Limit
===========================  ==============  ==============  ==============
setup at SS                  +0.3 ps         +13.7 ps        met
hold, worst corner           +1.6 ps         +2.5 ps         met
port-register skew, worst    56.3 ps         48.0 ps (FF)    50 ps
clock slew at TT             met             29.6 ps         60 ps
static drop                  5.01%           0.97%           1.6%
routing, DRC                 clean           2 markers       clean
power (workload)             317.3 mW        317.4 mW        reported
===========================  ==============  ==============  ==============

The added clock stage put the spine's registers 13 ps later and the south
margin's 16 ps later on the routed tree, in the project's own timing of the
ECO's database at SS (north margin mean 535.3 ps, spine 505.7 ps, south
485.5 ps, against 535.4, 492.3 and 469.1 ps on top routing 4). The port skew
passes by 2 ps. A second stage on the same branches, tried on this run's
placement with the tree's own estimate, closed the north margin's lead to
23 ps but left the spine registers on crossing branches 43 ps early, so it
was not taken.

The worst drop, 0.97% on VDD at (271.6, 106.1) um and 0.85% on VSS, is in
the spine, as on top routing 4 (0.97% and 1.06% there). The clock channel's
rows, 5.01% there, are fed again by their M6 pairs.

Routing markers
---------------

::

    fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (206.77, 4.19)
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (211.31, 4.12)
    Corner Spacing/M2: _16717_ and net9626 at 206.766 4.185 um
    Corner Spacing/M3: net13658 and net9626 at 211.311 4.123 um

``net9626`` (a buffer into 32 gates of the input buffer, in the south
margin) is one of the 36 nets that the ECO routed again, and the other two
held their wires. A router check of the area on the detailed-routed database
shows neither marker, and on the ECO's output both. The ECO routes with every
held wire as special wiring, which the router checks for no corner spacing,
and a check in the router's own session reads its copy of the design. Commit
105f4a1 therefore checks the area around every routed net in a session of
its own, with every wire in place, and hands markers between two nets to the
ECO's mend loop. Run again on this run's detailed-routed database (4
threads), the ECO found the two markers, routed the three nets again and
left none. The check is thus seen to fail on this bad input. The top with
that ECO has not been through sign-off.

Not run
-------

- ``make handoff`` was not part of commit 5f5c4ee.
- ``signoff run --record`` was not used, so ``runs/signoff.csv`` keeps the
  figures of top routing 4.
