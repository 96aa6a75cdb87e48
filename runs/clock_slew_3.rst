Clock slew 3: release 1.1's new leaf buffers on copies of their drivers
=======================================================================

Continues run record Clock slew 2, whose ECO'd top of release 1.1 failed
the own check ``make clock-slew`` at SS (65.7 ps, 16 pins) and setup by
2.2 ps. This run is the third attempt on release 1.1's clock tree. Thread
counts: the ECO's flow at 8 threads (``TOP_THREADS``), ``make clock-slew``
at 3 sessions of 2 threads, ``make flat-timing`` at 4 threads in 2
sessions, ``signoff run`` at ``-j 6``.

Cause
-----

Read on the ECO'd top of Clock slew 2 (its ``6_final.odb`` and
``6_final.spef``) against release 1.0's top, with scratch scripts that are
not part of the repository:

- Every pin over the limit was on two parent nets, the input nets of the
  leaves that took new leaf buffers: ``clknet_4_7_0_clk_regs`` (a BUFx12f,
  12 leaves and 4 new buffers) and ``clkstage_clkbuf_4_5_0_clk_regs_net``
  (a BUFx8, 3 leaves and 3 new buffers). Their worst sinks read 44.9 and
  35.2 ps at SS on release 1.0 and 64.2 and 63.7 ps (leaves) and 65.7 and
  64.5 ps (new buffers) on the ECO'd top.
- The four BUFx8 inputs add 3.3 fF, but the nets' wires grew more. The
  ECO routed both nets again, since their pins changed:

  ========================================  ==============================  ===============================
  Net                                       Release 1.0 (wire, vias, C)     ECO'd top, Clock slew 2
  ========================================  ==============================  ===============================
  ``clknet_4_7_0_clk_regs``                 86.0 um, 58 vias, 16.0 fF       116.9 um, 105 vias, 22.4 fF
  ``clkstage_clkbuf_4_5_0_clk_regs_net``    59.4 um, 18 vias, 8.7 fF        81.8 um, 36 vias, 14.9 fF
  ========================================  ==============================  ===============================

  Wire is summed over M2 to M6 from the databases; C is the net's total in
  the final SPEF.
- The trial of Clock slew 2 gave ``clknet_4_7_0_clk_regs`` a larger driver
  and the rule ``clock_spine`` and still read 67.4 ps: the far sinks'
  slew comes from the rerouted wire, not from the driver.
- Setup: the third timing round read -2.2 ps on ``u_regs.corrected[6]`` to
  ``u_regs.ecc_count[13]`` (new logic), upsized four cells, and gave the
  four back since a cell may not grow over its neighbour; every cell of the
  patched database counted as routed, the ECO's own cells too.

Changes
-------

``flow/eco/functional_eco.tcl``, step 6 and step 10 of chapter Release 1.1
ECO:

- The new leaf buffers of a parent net hang on a copy of that net's driver
  (same cell, fed from the driver's own input net, placed beside it), so
  that the routed parent net keeps its pins and wires. A driver whose input
  net carries a non-default rule (the lane crossings ``clknet_4_4_0`` and
  ``clknet_4_5_0``, rule ``clock_cross``) gets no copy, since the crossing
  would be routed again; its new buffers hang on the parent net itself.
- A new leaf buffer stands beside its leaf, not at its flops' centre, so
  that a parent net that takes it gets a short branch.
- In a timing round, a cell that the ECO added keeps the size that the
  resizer gives it and is legalised again; only release 1.0's cells keep
  their places (``FUNCTIONAL_RELEASE_INSTANCES``, the release's instance
  list).

Run
---

``make eco-ecc-count`` from the patch on (the synthesis was unchanged),
22:14 to 23:14 after the patch's 26 minutes:

- Patch: 703 gates and 50 flops added, 109 gates removed; three driver
  copies (``eco_ecc_count_clkleaf_drive_1`` to ``_3``, BUFx12f, beside
  ``clkbuf_4_6_0``, ``clkbuf_4_7_0`` and ``clkbuf_4_1_0``) feed 9 of the 15
  new leaf buffers; the other 6 hang on ``clkstage_clkbuf_4_4_0``,
  ``clkstage_clkbuf_4_5_0``, ``clkland_clkbuf_4_4_0`` and
  ``clkland_clkbuf_4_5_0``'s nets. Setup -268.7 ps before the repair on
  estimates, +25.5 after; 1,110 nets routed, 0 markers.
- Rounds (extraction before, estimate after): round 1 -55.5 to +31.1 ps
  (6 ECO cells resized and placed again, one scan hold buffer), round 2
  +9.2 to +29.7 (1 ECO cell), round 3 +27.8 to +30.3 (1 ECO cell); hold
  +2.7 ps at the worst corner after round 1.
- Mend: 4 markers with every wire in place, 0 after pass 1; the wires of 89
  nets changed, the clock nets' rules kept.

The parent nets with a copy keep release 1.0's wires: ``clknet_4_7_0``
reads 86.0 um and 58 vias as in release 1.0. ``clkstage_clkbuf_4_5_0``'s
net, routed again, reads 70.2 um and 35 vias.

``make eco-ecc-count-checks``: top targets, scan shift (72 chains, 4 start
states), four-state reset (patched RTL and netlist) and flat timing passed
(top alone at SS: setup +19.2 ps; hold +2.7 ps at FF). ``make
clock-slew`` passed at every corner and mode:

========  ===========  ==========================================================  ============
Corner    Modes        ``core_clk`` worst                                          ``apb_clk``
========  ===========  ==========================================================  ============
SS        func, shift  60.0 ps, ``eco_ecc_count_clkleaf_9/A`` (limit 60.0)         27.9 ps
TT        func, shift  53.8 ps, ``u_regs.corrected[0]/CLK``                        21.7 ps
FF        func, shift  51.7 ps, ``u_regs.corrected[0]/CLK``                        18.8 ps
========  ===========  ==========================================================  ============

At SS, sinks of the nets named above (release 1.0 in brackets):
``clkbuf_leaf_136/A`` 45.9 (44.9), ``clkbuf_4_7_0/Y`` 36.7 (35.9), the copy
``eco_ecc_count_clkleaf_drive_2/Y`` 21.4, its new buffers' inputs 25.4 and
26.4; ``clkbuf_leaf_4/A`` 59.7 (35.2) and ``eco_ecc_count_clkleaf_9/A`` 60.0
on ``clkstage_clkbuf_4_5_0``'s net, which has no copy. The new flop
``u_regs.corrected[0]`` reads 59.9 ps at its clock pin: its buffer, now
beside ``clkbuf_leaf_136`` at x = 155 um, drives ten flops from x = 117 to
155 um.

The limit is met with no margin at SS, on the net whose driver sits behind
a crossing and on the longest new leaf net. The placement of a new buffer
trades its parent's wire against its own; this run did not try placing
buffers on copied drivers at their flops' centre.

Sign-off
--------

``signoff run signoff/fsed_top_ecc_count.toml --record -j 6`` (a first run
failed only because the ``signoff/pending`` row of the old setup miss no
longer named a failure; the row and the clock-slew row were removed and the
run repeated): **SIGNOFF PASS**, 30 passed; not applicable: antenna,
rebuilt, faults, record. Setup +19.2 ps at SS (``u_regs.corrected[1]`` to
``u_regs.ecc_count[10]``), hold +2.7 ps at FF, port-register skew 33.0 ps at
SS and 22.2 at FF, clock-pin slew 53.8 ps at TT, drop 0.94% on VDD and
0.91% on VSS, 317.6 mW, DRC (default draw) and LVS clean, mutants and
coverage passing; ``frozen`` 7 of 7 with 860 cells added, 109 removed, 0
moved, 19 routed cells resized and 1,316 nets routed again. No run with
``--release`` was made, and the hand-off of 1.1 was not run on this build.

.. image:: clock_slew_3.png

*Release 1.1's ECO'd top of this run: the 860 cells that the patch and the
rounds added (red) and the 109 removed ones (green, at their places in
release 1.0), from the two final DEFs and the ECO's cell lists by
``scripts/eco_picture.py``.*
