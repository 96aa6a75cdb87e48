Lane 8400 1: the grade's lane at 952 ps
========================================

The lane of the DDR5-8400 grade was built three times with ``make
grade-lane-final grade-lane-views`` at the pinned 8 threads, each build from
the stage that its change touched, and signed off with ``signoff run
signoff/fsed_lane_8400.toml`` (6 jobs). Synthesis at 952 ps gave release
1.0's netlist (12,321 cells, equal once the source paths of the attributes
are set aside), so the builds differ from release 1.0's lane only from
placement on. The lane's starting utilization on the frozen outline is
56.00%, as release 1.0's.

.. image:: lane_8400_1.png
   :width: 400

Build 1: port budgets scaled with the period
--------------------------------------------

With the top's shares scaled to 381 and 476 ps, placement met setup on
ideal clocks (+65 ps), the tree left +12.4 ps of setup and +5.0 ps of hold on
placement estimates, global routing +21.8 ps and no overflow, and detailed
routing 0 markers. The ECO stage found nothing to repair. Sign-off (``--out
build/signoff/fsed_lane_8400.trial``) passed every check of timing, layout
and the decks, with setup +9.1 ps and hold +6.2 ps, but not the drop::

   fail drop/VSS: 0.43814 % (at most 0.4), 3.07 mV at place2549 (22.086, 50.76)

The two cells at the peak were a ``BUFx12f`` branch buffer of the tree
(``clkbuf_2_2_0_clk``) and a repair buffer beside it, at the east end of a
row against the halo of the macro ``u_ram_s1ao``, 4 um from the nearest M5
strap. Release 1.0's lane had no tree buffer there.

The first top built on this lane showed the boundary's slack (section
Budgets of the chapter Speed grade DDR5-8400), and the port budgets were
derived again: the top keeps 360 ps of each input path and 600 ps of each
output path.

Build 2: new budgets, tree buffers on straps
--------------------------------------------

From the floorplan, with the new budgets and ``FSED_CLOCK_STRAPS = 1``, which
moved 142 root and branch buffers of the tree onto M5 straps::

   [INFO FLW-0913] cts_post: 142 root and branch buffers of the tree moved onto M5 straps

The tree left +20.9 ps of setup and +2.6 ps of hold, global routing +24.3
ps, detailed routing 0 markers, and the ECO stage +29.7 ps of setup and +4.2
ps of hold with nothing to repair. Sign-off (``--record``, not kept): setup
+20.4 ps, hold +4.2 ps, 27 checks passed, and the drop failed on the other
rail at the same place::

   fail drop/VDD: 0.40614 % (at most 0.4), 2.84 mV at delaybuf_4_core_clk (21.978, 43.47)

The cell is one of the root's 16 delay buffers (``BUFx8``), three of which
stood between x = 19.7 and 21.7 um by that halo.

An ECO with a hold margin of 6 ps was tried on this build, since hold at FF
(+4.2 ps) was under release 1.0's +5.8 ps. It added 5 hold buffers and routed
18 nets, whose markers against held wires (6, then 12) took the mend past 35
minutes. It was stopped, and the build went on without it, because the ECO
stage was then changed to keep the clock rule of held trunks (chapter
Release 1.1 ECO) and had to run again anyway.

Build 3: delay buffers on straps too
------------------------------------

From the tree, with the root's delay buffers moved onto straps as well.
The tree moved 158 root, branch and delay buffers onto straps. Global
routing read +25.3 ps and no overflow, detailed routing 0 markers, and the
ECO stage (with the clock-rule keep-out of the chapter Release 1.1 ECO)
found nothing to repair (+18.0 ps setup, +5.6 ps hold in its view).
``signoff run signoff/fsed_lane_8400.toml --record -j 6`` gave **SIGNOFF
PASS** (28 passed), and its figures are the rows of ``fsed_lane_8400`` in
``runs/signoff.csv``.

==============================  ============  ============  ============
Figure (sign-off)               build 1       build 2       build 3
==============================  ============  ============  ============
setup WNS, SS                   +9.1 ps       +20.4 ps      +9.5 ps
hold WNS, FF                    +6.2 ps       +4.2 ps       +5.6 ps
static drop                     VSS 0.438%    VDD 0.406%    both rails
                                (fail)        (fail)        under 0.4%
power (workload)                40.2 mW       40.1 mW       40.2 mW
cell area                       2,756.3 um2   2,751.2 um2   2,749.2 um2
wire length                     125,680 um    125,898 um    125,900 um
==============================  ============  ============  ============

Hold at FF is 0.2 ps under release 1.0's +5.8 ps. Flat timing of the grade's
two levels, which judges hold inside the lane as the top sees it, has not
run, because no grade top is routed yet. The drop per rail was not copied
from the report here.
