Clock slew 2: attempts 2 and 3, and the clock ECO
=================================================

Continues run record Clock slew 1. The own check is ``make clock-slew``
(``scripts/clock_slew.tcl``): every pin of both clock trees, flat over both
levels on their extracted parasitics, at SS, TT and FF in ``func`` and
``shift``, against the SDC's ``set_max_transition 60 -clock_path``. Thread
counts: the tops' flow at 8 threads, ``make clock-slew`` at 3 sessions of 2
threads.

Attempt 2: crossings at three times the spacing
-----------------------------------------------

Attempt 1 left four pins over the limit on release 1.0's routed top, the
inputs of the landing buffers at the end of the wires that cross a lane
(64 to 116 ps at SS). The routed crossings ran on M7 beside the output buses,
and coupling was 12 to 17 fF of their 20 to 24 fF. Changes
(``flow/fsed_top/cts_post.tcl``): each crossing wire gets the non-default
rule ``clock_cross`` (three times the least spacing on every layer), and the
branch buffer and its landing stand 20 um inside the lane's width, not 10
(at 10 um one crossing took the channel 11 um away, 108 um of M5).

Release 1.0's top, rebuilt from the tree stage (``make top-final``):
global route setup +31.5 ps, hold +5.4 ps; detailed route 0 violations.
Every crossing is one straight M7 wire of 103 to 109 um with 0.1 to 7.7 fF
of coupling; the landing inputs read at most 54.3 ps at SS. One net was
still over: ``clknet_3_6_0_clk_regs``, a BUFx12f in the spine driving two
BUFx24 branch buffers 50 and 62 um away over 85 um of M4 and M5 (1,883 ohm,
18.4 fF of which 12.4 fF coupling), 70.1 ps at SS at ``clkbuf_4_13_0/A``,
65.8 at TT and 65.2 at FF. The tree's own estimate, without coupling, had it
under 45 ps.

Attempt 3: a clock ECO on the routed top
----------------------------------------

The top's ECO stage starts with ``flow/fsed_top/clock_eco.tcl`` (chapter
Floorplan, section Clock). On the detailed route's extraction at SS, every
clock net with a sink over 55 ps takes the rule ``clock_spine`` (three times
the spacing on M4 to M7) and its driver the next larger buffer, or, where
the driver is already a BUFx24, a landing buffer straight above or below
the driver takes the far sinks. The changed nets are routed again with every
other wire held, and checked around each routed net.

Release 1.0: ``clknet_3_6_0_clk_regs`` took ``clock_spine`` and its driver
a BUFx16f; 6 nets were routed again, 0 markers. The timing ECO that follows
made no change (setup +12.2 ps, hold +2.8 ps on the flow's extraction).

``make clock-slew`` on that final top, 45,494 clock pins:

========  ======  ========================================  ===================
Corner    Mode    ``core_clk`` worst                        ``apb_clk`` worst
========  ======  ========================================  ===================
SS        func    54.3 ps, ``clkland_clkbuf_4_15_0/A``      27.9 ps
SS        shift   54.3 ps                                   27.9 ps
TT        func    51.8 ps                                   21.7 ps
TT        shift   51.8 ps                                   21.7 ps
FF        func    51.4 ps                                   18.8 ps
FF        shift   51.4 ps                                   18.8 ps
========  ======  ========================================  ===================

``clock_slew: PASS every corner and mode``. Each session's log holds 1,200
warnings ``object 'NULL' not found``: they come from the tree builder's dummy
loads (``clkload*``), whose outputs drive no net, when the check looks for
their nets; the check leaves such drivers out by design and still fails on a
driver of a net with loads and no parasitics.

``signoff run signoff/fsed_top.toml --record -j 6`` on this top: **SIGNOFF
PASS**, 29 passed (not applicable: frozen, antenna, rebuilt, faults,
record), after ``signoff run signoff/fsed_lane.toml`` had judged the lane's
GDS (SIGNOFF PASS, 29 passed). Figures: setup +12.2 ps (SS, func), hold
+2.9 ps (FF), power 317.4 mW (each lane counted with the 38.34 mW of its own
run), drop 0.86% on VDD and 0.84% on VSS, port skew 31.5 ps, 4.775 cycles a
line, latency 42 cycles. An earlier run of the same command read 10.7 mW,
with ``levels`` failing, because no run of the lane had judged that GDS; its
``routing`` check was killed by the kernel's out-of-memory killer while
another top's detailed route ran beside it.

The clock ECO's split was added after this top was built. The top's ECO
stage was run again with it (``make top-final``) and wrote the same clock
ECO and routed databases byte for byte (MD5 of ``5_2_clock.odb``,
``5_2_route.odb``, ``6_final.odb``, ``6_final.gds``, ``6_final.v`` and
``6_final.spef`` unchanged), so the figures above stand for the flow as
committed.

Release 1.2's top (the speed grade, 952 ps)
-------------------------------------------

Rebuilt from the tree stage with attempt 2's tree: global route setup
+29.0 ps, hold +5.2 ps. Five pins stayed over after the clock ECO's rule
alone: the inputs of leaf buffers ``clkbuf_leaf_12`` and ``15`` to ``18`` in
the north margin, 94.3 ps at SS, 93.5 at TT and 95.1 at FF. Every other pin
read at most 55.0 ps at SS; ``apb_clk`` 23.5 ps. Cause: the tree builder's
own wire repair put ``max_length16824`` (a BUFx24) in the spine below the
channel between lanes 1 and 2, driving those five leaves over 103 um up the
channel on M5 and 55 um along the margin (97.7 ps at SS before the ECO). The
crossing rule of the tree stage counts only leaves driven by a branch
buffer, so it did not see this net. A trial at the tree stage that counted
the repair buffer's leaves as the branch's far leaves grouped them with a
leaf in the spine, and read 94.4 ps at the landing and -110 ps of setup on
placement estimates; it was not kept.

The clock ECO was then given the split, tried in a scratch folder on the
grade's detailed route (4 and 8 threads):

- a landing among the leaves (169.4, 263.7) and a BUFx24 repeater below it in
  the spine: the global router took the channel on M5 and the margin on M4,
  about 145 um, and the landing read 118.4 ps at SS;
- the same with the clock nets on M6 and M7 only: the router ran up the
  channel on M7 and back along the margin on M6, and the landing read
  119.2 ps. Over lane 1, where the output buses run on M7, it took no
  straight wire (480 M7 wires cross the north row between x = 130 and 300 um,
  none between 111 and 130);
- a landing straight above the driver (212.9, 263.7), no repeater, clock
  nets on M6 and M7: one straight M7 wire up the channel; the landing read
  44.6 ps at SS, and no clock pin was over 55.0 ps on that extraction.

The third is the committed split. Release 1.2's top was rebuilt from its ECO
stage with it (``make grade-top-final``); its figures follow.

The clock ECO split ``net16823`` (landing ``clkland_max_length16824`` placed
at (212.8, 264.3)), routed 5 nets again and mended one marker in a second
pass, 0 left. The timing ECO that follows read -9.5 ps of setup and -6.2 ps
of hold before its repair, on paths whose clock now passes the landing, and
+3.9 ps and +1.4 ps after it, 3 hold buffers added (the flow's extraction).

``make grade-own-top`` on that final top passed every own check (withdrawn
macro, bump sites, top targets, scan shift through 72 chains, four-state
reset on RTL and netlist, flat timing, clock-path slew). ``make
clock-slew``, 45,360 clock pins:

========  ===============  ========================================  ===================
Corner    Modes            ``core_clk`` worst                        ``apb_clk`` worst
========  ===============  ========================================  ===================
SS        func, shift      55.0 ps, ``clkland_clkbuf_4_15_0/A``      23.5 ps
TT        func, shift      52.6 ps                                   16.9 ps
FF        func, shift      52.2 ps                                   13.8 ps
========  ===============  ========================================  ===================

``clock_slew: PASS every corner and mode``. At SS the landing's input reads
44.6 ps and the five leaves 23.6 to 25.4 ps (94.3 before).

``signoff run signoff/fsed_top_8400.toml --record -j 3`` on that top:
**SIGNOFF FAIL**, 24 passed; open: bench; failed: coverage, mutants, gatesim,
clocks. Setup +3.9 ps (SS), hold +2.7 ps, 332.6 mW, drop 0.88% on VDD and
0.90% on VSS, DRC and LVS clean (default draw), ``levels`` passing on the
lane's own run. The figures went to ``runs/signoff.csv`` as the run's
record, from a failing run.

- coverage (error), mutants (error) and gatesim (the two runs
  ``synth`` and ``final`` of ``test=ecc_count,seed=11``) fail on the same
  run of the locked bench as the pending bench row: its probes count core
  cycles from an APB clock edge, whose phase moves at 952 ps. Coverage and
  mutants need every run to pass, so neither was measured on the grade's
  top. They are listed in ``signoff/pending`` with that cause.
- clocks: port-register skew of ``core_clk`` 90.7 ps at SS, 72.3 at TT and
  61.7 at FF, against the grade's 47.6 ps; 85 of 1,362 port registers over,
  the worst ``u_output.out1_data[14]`` at 584.7 ps against a mean of
  494.0. They are the output registers on the five north-margin leaves
  behind ``max_length16824``. On the flow's extraction that register's clock
  arrives at 622.5 ps before the clock ECO and at 623.5 ps after it, so the
  skew was there before the split. Its cause is that branch of the tree (a
  stage buffer, the wire-repair buffer and about 158 um of wire to the
  leaves), which the tree stage's crossing rule does not see and so does
  not balance like the crossings. It was not mended in this work and is
  listed in ``signoff/pending``.

Release 1.1's ECO'd top
-----------------------

``make eco-ecc-count`` (8 threads) on release 1.0's new top, with two
changes to the ECO (chapter Release 1.1 ECO): each group of up to twelve new
flops hangs on a new leaf buffer of its nearest leaf's size, fed from that
leaf's input net (15 BUFx8), where earlier runs hung up to four new flops on
each routed leaf; and the held wires keep their clock rules
(``ECO_CLOCK_RULES = 1``), on which the crossings' slew rests. The first run
stopped in the third timing round: the round's repair changed no net, and
the router stopped with DRT-0626 on the only nets left without wires, the
seven unread APB inputs, which have no guides. Such a round now routes
nothing (FLW-0979). A second try stopped when its patch route was killed by
the out-of-memory killer beside release 1.0's sign-off, and a third when its
mend pass (31 GB) was killed beside the grade's sign-off and own checks; the
mend was run again alone.

Rounds: the patch read -53.4 ps of setup on estimates; round 1 ended at
+28.1, round 2 read -6.3 on extraction and ended at +33.1 on estimates,
round 3 read -2.2 and its repair upsized four routed cells, which took their
size back since no routed cell may move; four threshold-voltage swaps stayed.
The mend found 0 markers with every wire in place and kept the rules of 22
clock nets.

``make eco-ecc-count-checks``: top targets, scan shift (72 chains) and
four-state reset passed; flat timing failed on the -2.2 ps setup path;
``make clock-slew SLEW_TOP=build/eco_ecc_count/results`` failed at SS:

========  ===============  ================================================  ===================
Corner    Modes            ``core_clk`` worst                                ``apb_clk`` worst
========  ===============  ================================================  ===================
SS        func, shift      65.7 ps, ``eco_ecc_count_clkleaf_5/A``, 16 over   27.9 ps
TT        func, shift      56.6 ps                                           21.7 ps
FF        func, shift      53.6 ps                                           18.8 ps
========  ===============  ================================================  ===================

The 16 pins over at SS are the inputs of seven of the new leaf buffers (60.7
to 65.7 ps) and of nine routed leaves beside them (61.0 to 64.2 ps), on the
nets ``clknet_4_7_0_clk_regs`` and ``clkstage_clkbuf_4_5_0_clk_regs_net``
among others, which now also drive the new buffers. The new flops' clock
pins read at most 32 ps at SS. The top's clock ECO, which would give those
nets the rule ``clock_spine`` and larger drivers, does not run in the ECO's
flow (``TOP_ECO = 0``).

``signoff run signoff/fsed_top_ecc_count.toml --record -j 4``: **SIGNOFF
FAIL**, 28 passed; failed: slack (setup -2.2 ps at SS,
``u_regs.corrected[6]`` to ``u_regs.ecc_count[13]``) and frozen
(``clock_tree``: the 15 new leaf buffers were not in the configuration's
list). Hold +2.8 ps (FF), port skew 33.7 ps at SS, clock-pin slew 30.2 ps at
TT, drop 0.94% on both rails, 317.6 mW, DRC and LVS clean on the default
draw, mutants and coverage passing. With the list completed,
``signoff run --only frozen`` passes 7 of 7: 861 cells added, 109 removed,
0 moved, 1,325 nets routed again, 17 resized.

A trial of the top's clock ECO on the ECO'd top's routed database, in a
scratch folder (``flow/fsed_top/clock_eco.tcl`` on
``build/eco_ecc_count/results/5_2_route.odb`` with the final extraction, 8
threads): two nets over 55 ps, ``clknet_4_7_0_clk_regs`` (65.7 ps) and
``clkstage_clkbuf_4_5_0_clk_regs_net`` (64.5 ps), took ``clock_spine`` and
BUFx16f and BUFx12f drivers; the routing stopped with 3 corner-spacing
markers on M2 and M3 left after three mends, and on that database's
extraction, timed at SS on the top alone (not flat), ``clknet_4_7_0``'s
sinks still read up to 67.4 ps (``eco_ecc_count_clkleaf_5/A``), eight of
them over 60. That net drives many leaves and new buffers across the
spine; a larger driver and spacing do not mend it, and it needs to be split.
This trial is not part of the flow.

Release 1.1 is not signed off. Its clock-path slew, its setup miss, the
grade's port skew and the grade's bench-bound items are listed in
``signoff/pending``.
