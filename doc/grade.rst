Speed grade DDR5-8400
=====================

The DDR5-8400 product runs its channels at 8400 MT/s, so the core clock of
the block rises to 1.05 GHz (1:4) and the block is closed again at a period of
952 ps. Release 1.2 is that grade. It keeps release 1.1's function, with the
corrected-read count, and release 1.0's outlines, pins, macro places and
orientations, channels and power grid, so that it drops into the same chip
floorplan. Clock, mode, port and instance names are those of release 1.1.
Its levels are signed off as ``fsed_lane_8400`` and ``fsed_top_8400``.

Build
-----

The grade is a new base layout, not an ECO. Its sources are ``rtl/`` with the
patches of ``eco/ecc_count`` applied to a copy in ``build/grade_8400/src``,
followed by any patch in ``grade/8400``, and its bench is release 1.1's
(``tb/`` with ``eco/ecc_count/tb.patch``) with the same runs and seeds. The
lane's RTL is unchanged by release 1.1, so the grade's lane differs from
release 1.0's only by the period that it is built for.

The flow scripts of releases 1.0 and 1.1 build the grade. They take as
settings the functional period (``FSED_PERIOD``, in ps, read by both SDC files
and by synthesis), the level names (``LANE_NAME``, ``TOP_NAME``), the build
folders and the source folder (``RTL_DIR``). ``make grade-TARGET`` makes a
target of the lane or top flow with the grade's settings (for example
``make grade-lane-place``); the lane is built in ``build/fsed_lane_8400`` and
the top in ``build/fsed_top_8400``. With the settings left empty, the same
scripts give the commands of releases 1.0 and 1.1.

The lane's outline step takes the frozen outline of 96.228 by 98.28 um as its
input (``LANE_OUTLINE_FROZEN = 1``) instead of deriving it from 56%
utilization, and reports the utilization on it. The grade's netlist at 952 ps
has the cell area of release 1.0's, 5,063.5 um2 with scan flops and macros,
so its starting utilization is 56.00%, the same as release 1.0's.

Budgets
-------

========================================  ===============  ===============
Item                                      Release 1.0      Grade
========================================  ===============  ===============
core clock period                         1000 ps          952 ps
period less setup uncertainty (30 ps)     970 ps           922 ps
port-register skew, 5% of the period      50 ps            47.6 ps
stream input, 400 ps external delay       600 ps           552 ps
output channels, 500 ps external delay    500 ps           452 ps
APB to core crossing, reset bound         1000 ps          952 ps
macro power for the drop                  1.5 mW           1.575 mW
static drop shares, lane and top          0.4% and 1.6%    0.4% and 1.6%
clock-pin slew at TT                      60 ps            60 ps
hold uncertainty                          8 ps             8 ps
========================================  ===============  ===============

The external port delays are those of release 1.0 in absolute time, so each
port path loses the whole 48 ps. Macro power scales with the clock, and the
static drop with it, by about 5%: about 0.37% in the lane and 1.02% at the top
against release 1.0's 0.348% and 0.97%.

The lane's ports are budgeted in the top's time. Release 1.0 gave the top
400 ps of each input path (a register in the spine and up to 250 um of wire)
and 500 ps of each output path (the output chains), and the lane the rest. At
952 ps the split was derived again from the slack that each side showed on
the first grade build, whose lane was built with the split scaled by the
period (381 and 476 ps):

==========================================  ===============  =================
Path class (SS, ``func``)                   Lane's own side  Top's side, after
                                                             the tree
==========================================  ===============  =================
top to lane, read request (``rd_valid``,    +9.8, +12.5 ps   +96.9, +105.6 ps
``rd_buf``)
top to lane, other inputs                   +103 ps or more  +47.8 ps
                                                             (``tw_valid``)
lane to top (``st_buf``, ``st_done``,       +197 ps or more  -46.6 ps
``rd_data``)
==========================================  ===============  =================

The lane's read-request inputs were its tightest paths, and the top had
about 100 ps to spare on them, so the top's share of every input path drops
to 360 ps and the lane gets 592 ps. The lane's outputs leave registers and
need about 230 ps from the mean clock arrival, while the top's paths from
them through the spine are the longest of the boundary, so the top keeps
600 ps of each output path and the lane 352 ps. The budgets stand in the
lane's SDC and in its sign-off configuration.

Lane
----

The grade's lane has release 1.0's netlist: synthesis at 952 ps gives the
same cells and nets as at 1000 ps, so the lane differs only by placement,
tree, repair and routing. On the first build it met timing with +9.1 ps of
setup and +6.2 ps of hold at sign-off, but VSS dropped by 0.438% of the 0.4%
share at a ``BUFx12f`` branch buffer of the tree that stood at the end of a
row against a macro's halo, 4 um from the nearest M5 strap. The lane's clock
tree hook now stands the tree's root and branch buffers on the nearest M5
strap away from the macros (``FSED_CLOCK_STRAPS = 1``), as it already did for
the macros' own clock buffers.

Clock tree of the top
---------------------

At 952 ps the port registers may spread by 47.6 ps, and release 1.0's tree
measured 48.0 ps at FF. Each branch that crosses a lane to a margin now ends
at a landing buffer among its far leaf buffers (``FSED_CLOCK_LANDING = 1``),
so that the 100 um wire over the lane drives one input instead of up to 11
leaf buffers and the margin's wire. The trial on release 1.0's placement
(run record Top clock tree 8400 1) read 21.2 ps at FF after global routing,
against 26.1 ps for release 1.0's tree, and 20.0 against 37.9 ps on placement
estimates. A wider M7 wire was not used, since the kit's extraction rules hold
M7 at one width and would give it the narrow wire's resistance.

The top adds SLVT cells (``TOP_SLVT = 1``). After its first tree at 952 ps,
with LVT and RVT alone, the top's paths from the lanes' outputs to the
scoreboard missed by 46.6 ps.

Schedule
--------

``make signoff`` builds release 1.2 from a clean checkout. Its lane starts
at once and its top as soon as the lane's views exist. The plan below takes
the stage times of release 1.1's run (run record Make signoff 3) for the
stages that the grade repeats, and the times of the grade's own builds in
this release for the rest:

========================  =========  =============================================================
Step                      Time       Beside it
========================  =========  =============================================================
lane to its views         42 min     nothing that needs a layout
top to its GDS            56 min     the lane's sign-off (6 jobs, 13 min), then the lane's own
                                     checks (5 min)
top's sign-off            35 min     the top's own checks (18 min), then the hand-off (4
                                     threads, 14 min)
========================  =========  =============================================================

The steps in the first column run one after the other, about 2 h 15 min on
the machine of run record Make signoff 3. On a machine of the same kind that
ran 2.3 times slower, the same steps take about 5 h 10 min, within the aim of
about 5.5 hours. Release 1.1 is no longer part of ``make signoff``; ``make
signoff-1.1`` builds it with its own schedule (chapter Release 1.1 ECO,
section Schedule).
