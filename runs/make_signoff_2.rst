Make signoff 2: release 1.0
===========================

``make signoff`` ran once on a fresh clone of commit 75fa1d0 with an empty
build folder, with ``FLOW_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=8
LANE_SIGNOFF_JOBS=6 OWN_JOBS=4 CHECK_THREADS=4`` and ``SIGNOFF_FLAGS="--release
--record"``. It ran from 15:18 to 20:07 (4 h 49 min) and built both levels
from RTL to GDS, ECOs included, and ran every own check and ``make handoff``.
It exited with status 2, because signoff refuses ``--record`` together with
``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Both sign-off runs of the make therefore stopped before any check.
``signoff run signoff/fsed_lane.toml --release -j 6`` and ``signoff run
signoff/fsed_top.toml --release -j 8`` were started by hand on the same
build, each at the point where the make had started its own. The figures were
then recorded in runs of their own, without ``--release``. Commit cccadb9
notes the refusal beside ``SIGNOFF_FLAGS`` in the Makefile.

Both levels are signed off with the release bars: **SIGNOFF PASS** for
``fsed_lane`` (29 passed) and for ``fsed_top`` (30 passed), with
``signoff/pending`` empty. Every own check passed.

.. image:: top_release_1.png
   :width: 600

*The routed top after fill, supply nets hidden (``flow/fsed_top/images.tcl``
with ``IMAGE_ROUTED``).*

Stages
------

==========================  ==========  ==============================================
Stage                       Time        Result
==========================  ==========  ==============================================
lane, synthesis to views    1 h 42 m    detailed route 1 h 15 m; netlist and DEF equal
                                        to those of make signoff 1
lane sign-off, release      20 m        SIGNOFF PASS, 29 passed (beside the top's
                                        flow)
top, synthesis to final     2 h 08 m    see below
top sign-off, release       1 h 01 m    SIGNOFF PASS, 30 passed
own checks                  42 m        all pass (beside the top's sign-off)
``make handoff``            15 m        18 files and the manifest (commit 75fa1d0's
                                        hand-off)
==========================  ==========  ==============================================

=====================  ==========  ===========================================
Top stage              Time        Result
=====================  ==========  ===========================================
synthesis              1.5 m       18,627 cells
floorplan              1.5 m
placement              9 m
clock tree             3 m
global route           7 m         no overflow
detailed route         1 h 27 m    10,150, 1,263, 801, 18, 0 markers, as in
                                   make signoff 1
ECO                    11.5 m      13 hold buffers, 36 nets routed again;
                                   2 markers against held wires found around
                                   43 routed nets, 3 nets routed again, 0
                                   left after one mend; setup +13.7 ps, hold
                                   +0.9 ps (flow)
fill, report, GDS      9.5 m
=====================  ==========  ===========================================

The ECO's check of commit 105f4a1 found the same two corner-spacing markers
as in make signoff 1, and ``routing`` and ``drc`` of the release run passed.

Results
-------

==============================  =============  =============  ===========
Figure (sign-off)               Lane           Top            Limit
==============================  =============  =============  ===========
setup at SS                     +5.3 ps        +13.7 ps       met
hold, worst corner              +5.8 ps        +2.5 ps (FF)   met
port-register skew, core_clk    21.6 ps        45.2 ps (SS),  50 ps
                                               48.0 ps (FF)
clock-pin slew at TT            33.8 ps        29.6 ps        60 ps
static drop                     0.348%         0.97% VDD,     0.4% lane,
                                               0.85% VSS      1.6% top
routing markers, DRC markers    0, 0           0, 0           clean
power (workload)                38.3 mW        317.4 mW       reported
cells after routing             16,048         25,101         40,000 and
                                                              31,000
wire length                     124,930 um     751,646 um
mutants killed                  100%           96.7%
lines, branches covered         100%, 100%     99.7%, 99.1%
==============================  =============  =============  ===========

The drop's worst points are in the spine: VDD 6.79 mV at (271.62, 106.11) um
and VSS 5.98 mV at (175.45, 126.36) um. The top's DRC deck ran on 233 of the
die's 1,161 windows, as signoff draws them.

Own checks
----------

Placed lane (both modes), lane targets, top targets (rows, channels 9.996 um
of 10.0, SLVT 0% top and 14.0% lane, 72 chains of at most 451 flops, 1,047
pins on their edges, routing up to M7), withdrawn macro, bump sites, scan
shift (8 lane chains and 72 top chains from four start states), four-state
reset (RTL and netlist), flat timing (18 sessions, within 5 ps of each
level's own and 10 ps across a lane's edge). All passed.

Records and hand-off
--------------------

``signoff run --record`` on the lane, on the same build, passed and left the
lane's rows of ``runs/signoff.csv`` unchanged. For the top, ``signoff run
--record --only placement,routing,power,slack,constrained,exceptions`` wrote
the figures that those checks give (setup +13.67 ps, hold +2.51 ps, 317.37
mW, 751,646 um, 3,298.19 um2 of cells), in place of those of top routing 4.

``make handoff`` of commit cccadb9, which adds the top's shift Liberty and the
check of both abstracts, ran on the same build (32 min at 4 threads, beside
the release's own runs, into a folder of its own). It passed: 21 files, the
lanes merged in the top's GDS, both abstracts equal to their databases (598
and 1,049 ports; 369,693 and 625,640 wire points under obstructions or on
pins), the top's slow views within 2.67 ps of the routed netlist in ``func``
(limit 5) and 7.40 ps in ``shift`` (limit 10), the SDC of both modes read back
with the same slacks, and no withdrawn macro.

Not run
-------

- The make's own sign-off runs stopped on the refused flag pair, so the
  make did not itself give SIGNOFF PASS. The two runs that did were started
  by hand with the same command without ``--record``.
- The top's DRC deck ran on a draw of 233 windows, not on the whole die.
