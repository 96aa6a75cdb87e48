Clock slew 1: clock-path slew at every corner and mode
======================================================

The SDC of the top limits the slew on clock paths to 60 ps
(``set_max_transition 60 -clock_path`` on ``core_clk`` and ``apb_clk``), and
the specification asks for it at every corner and mode, at every pin of the
clock tree. ``signoff``'s clocks check reads register clock pins at TT only.
The own check ``make clock-slew`` (``scripts/clock_slew.tcl``, chapter
Verification, section Own checks) reads every pin of both trees, flat over
both levels, at SS, TT and FF in ``func`` and ``shift``.

Check on bad inputs
-------------------

- With a top folder that holds no netlist or SPEF (``make clock-slew
  SLEW_TOP=/tmp/empty_top``): ``clock_slew: FAIL the SPEF files could not be
  stitched``, exit 2.
- Its first session on the top below counted the tree builder's dummy loads
  (``clkload*``, whose outputs drive nothing) as clock drivers without
  parasitics and failed on them. Such drivers are now left out; a driver of a
  net with loads and no parasitics still fails it.

Release 1.0's top, rebuilt
--------------------------

Build: the lane and release 1.0's top from an empty build folder, ``make
lane-final lane-views`` (8 threads) and ``make top-final`` (8 threads), with
the flow of commit 77729f7, on which the releases' figures stand. ``make
clock-slew`` on that routed top, 6 sessions of 2 threads, 45,488 clock pins
of ``core_clk`` and ``apb_clk`` in both levels:

========  ======  ==================  ===================  ================================
Corner    Mode    ``core_clk`` worst  pins over 60 ps      ``apb_clk`` worst
========  ======  ==================  ===================  ================================
SS        func    187.5 ps            43                   28.0 ps
SS        shift   187.5 ps            43                   28.0 ps
TT        func    184.2 ps            37                   21.8 ps
TT        shift   184.2 ps            37                   21.8 ps
FF        func    185.6 ps            37                   18.9 ps
FF        shift   185.6 ps            37                   18.9 ps
========  ======  ==================  ===================  ================================

The worst pin at each corner is ``clkbuf_leaf_10_clk_regs/A``, the input of a
leaf buffer. The pins over the limit are all inputs of tree buffers:

- leaf buffers of the branches that cross a lane to the north margin
  (``clkbuf_leaf_10`` to ``19`` and ``32`` to ``38``, 127 to 188 ps at SS):
  one branch buffer drove up to 11 leaf buffers on both sides of a lane over
  one wire of about 100 um;
- the lanes' stage buffers (``clkstage_u_lane0`` to ``7``, up to 180.6 ps at
  SS): the tree builder hung four lanes on one buffer, whose net ran 125 um
  along the spine to the farthest lane.

The worst register clock pin reads 42.4 ps at SS, 33.8 at TT and 30.3 at FF
(``u_lane0/u_ingress.entry0_low[239]``); 33.8 ps at TT is the figure of
``signoff``'s clocks check on the lane. So the limit held at every register
and failed inside the tree, where nothing measured it. Releases 1.0 and 1.1
(whose ECO keeps 1.0's tree) were called signed off without this
measurement, and the speed grade's top was built with the same tree and the
same misses on global-route parasitics (237 ps at a lane stage, 146 ps behind
a wire-repair buffer).

Attempt 1: the tree built to the limit at SS
--------------------------------------------

Changes to the top's flow, for every top (chapter Floorplan, section Clock):

- the lanes' clock laid out again in the spine: a pair buffer for each column
  of lanes in the middle of the spine, driving the two lanes' pins 27 um
  away; the buffer of each half moved midway between its two columns; a
  repeater between it and the root. The lanes keep three buffers below the
  root;
- landing buffers on branches that cross a lane (``FSED_CLOCK_LANDING = 1``,
  until now the grade's alone), with the branch buffer a BUFx24;
- a buffer beside the ``clk`` pin, whose first tree cell stood 70 um away up
  the channel (71.7 ps at SS on placement estimates, with the SDC's driving
  cell);
- last, any tree buffer whose net reads over 45 ps at SS on placement
  estimates is upsized, up to BUFx24.

On release 1.0's top after the tree stage (placement estimates, the flow's
``cts_post.tcl`` log and ``scripts/clock_skew.tcl`` at SS): 6 buffers were
upsized and no clock net stayed over 45 ps by the flow's own estimate; a
separate session on the written database, with the M5 clock estimate, read 4
pins over 60 ps, the landing buffers' inputs at the end of the 108 um
crossings (61.1 to 66.4 ps, against 70 ps with the BUFx12f). Port skew 26.2
ps at SS (1,362 port registers), setup +31.6 ps and hold +28.1 ps in
``func``, lanes' clock pins at 257 to 259 ps.

The routed result was read on the detailed route's extraction (``5_2_drt``,
before the top's timing ECO stage), below. The ECO'd top of release 1.1 and
the grade's top were not built on this tree in this work: the grade's first
top, on the old tree, stopped in its timing ECO stage when a child process
was killed, and release 1.1's ECO was not run.

Attempt 1, routed
-----------------

``make top-final`` (8 threads) rebuilt release 1.0's top from the tree stage
on. Its detailed route's database was written out as a netlist (OpenROAD
``write_verilog``, no tap or filler cells) and read with the detailed route's
SPEF by ``make clock-slew SLEW_TOP=build/scratch/a1_drt`` (45,494 clock
pins). The top's timing ECO stage and the FF sessions of the check were
stopped unfinished to free the machine for CI, so the final stages, the FF
figures and a ``signoff run`` on this tree are not available.

=======================  ======================================================
Figure                   Value
=======================  ======================================================
SS, func and shift       ``core_clk`` 115.8 ps worst, 4 pins over 60 ps;
                         ``apb_clk`` 28.0 ps
TT, func and shift       ``core_clk`` 113.8 ps worst; ``apb_clk`` 21.8 ps
FF                       not read
=======================  ======================================================

The four pins over the limit at SS are the inputs of landing buffers at the
end of the crossings: ``clkland_clkbuf_4_14_0`` 115.8 ps,
``clkland_clkbuf_4_15_0`` 88.0, ``clkland_clkbuf_4_13_0`` 67.7 and
``clkland_clkbuf_4_4_0`` 64.2. Every other pin is within the limit: the next
are leaf buffers' inputs at 54.1 ps, the lanes' pair buffers read 38.7 ps at
their inputs, and the worst register clock pin 42.4 ps. The lanes'
distribution and the leaves are mended; the crossings are not. The four
crossing wires read 61 to 66 ps on placement estimates and 64 to 116 ps
extracted, so the routed wire is longer or on slower layers than the
straight M7 crossing that the landing places assume. That route has not
been read yet; it is the next attempt's first step.
