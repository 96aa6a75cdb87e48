Top routing 4: lane views with measured arcs, clock and port fixes, ECO on
===========================================================================

The top was built again from synthesis, since the lane's views were
rewritten by commit 701040c (arcs measured in the lane, one corner a
session). The flow of commit 49562a3 ran to detailed routing (8 threads);
the ECO of commits 93c0897 and 40b5b9a then ran on the routed database, and
``signoff run signoff/fsed_top.toml --record -j 8`` signed it off. The lane
itself did not change: its ECO, now on the common scripts, passed its routed
database through byte for byte, and ``signoff run signoff/fsed_lane.toml
--record`` gave SIGNOFF PASS again with the workload of commit 185b3a1.

.. image:: top_route_4.png
   :width: 600

*Routing after fill, supply nets hidden (``flow/fsed_top/images.tcl`` with
``IMAGE_ROUTED``).*

Changes
-------

- The tree builder had left single registers on branch nets of the H-tree,
  up to 80 um from their buffer: ``u_regs.response_data[8]`` had 129.2 ps of
  clock slew at TT, and ``u_dispatch.bc_sel[4]`` was clocked 60 ps ahead of
  the port registers' mean. After the tree, each such register moves to the
  nearest leaf buffer of its clock (two in this run, 26 and 5 um away).
- Each of the top's scan chains reads its ``scan_in`` port through a buffer
  placed by the pin.
- Two more M6 pairs in the spine, over its first and last rows (see below).
- Setup and slew margins of 30 ps and 30% before routing, since global
  routing read setup 26 ps and the worst port net's slew 42% better than
  extraction on top routing 3.
- The stage report gives the flow's own global-route figures.
- The ECO keeps the wires of every net whose pins did not change, and sizes
  up buffers whose own output is over the slew limit.

Stages
------

=============================  ==========  =========================================
Stage                          Time        Result
=============================  ==========  =========================================
synthesis                      2 m         18,627 cells, 2,796 flops
placement                      11 m        24,328 cells; setup +11.5 ps (ideal
                                           clocks)
clock tree                     5 m         two registers moved off the trunk
global route                   8 m         no overflow; setup +23.6 ps, hold
                                           +5.1 ps (flow, global-route parasitics)
detailed route                 1 h 33 m    10,859, 1,346, 793, 12, 0 markers
ECO                            9 m         see below
fill, report, GDS              8 m
=============================  ==========  =========================================

Extracted, setup fell from +23.6 ps at global route to -18.7 ps: the gap
was 42 ps, against 26 ps on the previous run. The ECO repaired it against
the extraction, at zero margin, with few changes:

=================================  ===============  ===============
Figure (flow's extraction, both)   before ECO       after ECO
=================================  ===============  ===============
setup at SS                        -18.7 ps         +0.3 ps
hold                               -0.8 ps          +1.6 ps
slew violators                     1 (338.6 ps)     0
cells added / resized / swapped                     2 / 1 / 2
nets routed again, markers                          11, 0
=================================  ===============  ===============

Sign-off
--------

The run took 70 minutes, the DRC most of it, beside the next build. Its
verdict was SIGNOFF FAIL: 25 passed. ``slack`` and ``electrical`` failed
only because their ``signoff/pending`` rows no longer had a miss beneath
them, and the rows are removed. ``clocks`` and ``ir`` are open.

=====================================  =========================================
Check                                  Result
=====================================  =========================================
lock, size, design, bench, coverage,   pass
mutants
structure, crossings, equiv, rtl,      pass
gatesim, levels
placement, macros, grid, routing, lvs  pass
corners, parasitics, sdc,              pass
constrained, exceptions
slack                                  pass: setup +0.3 ps at SS, hold +1.6 ps
electrical                             pass: no slew, capacitance or port-buffer
                                       miss
power (workload)                       pass, 317.3 mW
drc                                    pass in the 233 windows drawn
goals                                  pass (4.775 cycles a line, 42 cycles,
                                       113,526 um2)
**clocks**                             clock-pin slew passes; port skew 56.3 ps
                                       at SS (limit 50), 136 of 1,363 port
                                       registers over
**ir**                                 VDD 5.01%, VSS 4.94% (limit 1.6)
=====================================  =========================================

Against top routing 3, setup went from -5.3 to +0.3 ps, the slew misses
from 20 pins to none, ``scan_in[68]`` has its buffer, the clock pin's slew
from 129.2 ps to a pass, and ``levels`` passes. Port skew and the drop got
worse.

Port skew. The early register of top routing 3 is gone; now the north
margin's output registers are late. A separate timing session on the same
database and extraction (SS, func) gave these mean clock arrivals:

====================  ============  ===================  ===================
Registers             Count         Top routing 4 (ps)   Top routing 3 (ps)
====================  ============  ===================  ===================
north margin          530           535.4 (508 to 560)   514.3 (492 to 530)
south margin          160           469.1                499.5
spine                 1,978         492.3                481.8
====================  ============  ===================  ===================

The north branches leave buffers in the spine's top rows on one wire of
about 100 um over lanes 0 to 3, whose channels have no rows for repeaters;
on ``u_output.out1_valid`` the leaf buffer's stage takes 100 ps against 45
ps for a spine leaf. The tree builder balances its H-tree by its topology
and does not see this wire, so the outcome moves with each placement (the
clock tree's own estimate of the next build gives the north margin 559 ps
against 509 ps in the spine). Feeding the north branches one stage
earlier, on a scratch copy of this build's tree with placement parasitics,
moved the north's mean by only 11 ps and the south margin's registers
earlier too, so it was not kept, and feeding each distant leaf buffer one
stage earlier made the north margin later still (570 ps), since the
upstream net then carried the long wire. The remedy now in the flow
works the other way: every branch that does not cross a lane, and
every lane clock pin, gets one more buffer stage. On the fifth build's
placement, with the tree's own estimate, it gave:

===================  ==================  ==================
Registers            without (ps)        with the stage (ps)
===================  ==================  ==================
north margin         537 to 572 (559)    537 to 572 (559)
south margin         495                 518
spine                493 to 525 (509)    506 to 543 (528)
===================  ==================  ==================

It has not been routed or signed off.

Drop. The two new M6 pairs cut the spine's worst drop from 1.69% to 0.97%
(VDD) and 1.06% (VSS). The grid of this run gave the spine five pairs and
nothing more, so the clock channel's rows, between lanes 5 and 6, lost the
M6 pairs that the repeating pattern had put there, and dropped 5.0% at
(210.0, 65.6) um. Commit fe9eaab puts the repeating pattern back and keeps
the two spine pairs in addition; that grid has not been signed off.

The project's own checks
------------------------

``make own-checks`` passed every check on this build: lane checks,
withdrawn, top-bumps, top-targets, scan-shift (72 chains of 82 to 451 flops,
four start states), four-state and flat timing. Flat timing reads setup
+0.3 ps and hold +1.6 ps on the top's own paths, as sign-off does; every
class across the lanes' edge agrees with the views within 0.7 ps.

Not done
--------

The port skew and the drop stay open. The ECO's route was checked by the
router's own count, not by a standalone DRC pass.
