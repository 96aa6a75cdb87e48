ECO ECC count 2: timing of the patch, and the first complete ECO
================================================================

This record follows run record ECO ECC count 1. The builds below started from
an empty build folder: ``make signoff SIGNOFF_FLAGS=--record`` of commit
9d0c4e4 (8 flow threads) built the lane, the 1.0 top and the ECO; the ECO was
then run again with the changes of the following commit, one stage at a time
where only a later stage had changed. The machine was faster than that of run
record Make signoff 2: the lane reached its views in 40 minutes (1 h 42 there)
and the top its routed database in 47 minutes (1 h 59 there).

Release 1.0 on this build
-------------------------

``signoff run signoff/fsed_lane.toml --record`` (6 jobs, 10 minutes) and
``signoff run signoff/fsed_top.toml --record`` (6 jobs, 34 minutes) gave
SIGNOFF PASS with the figures of release 1.0 to the last digit (lane setup
+5.29 ps, hold +5.81 ps; top setup +13.67 ps, hold +2.51 ps, 317.37 mW), so
``runs/signoff.csv`` did not change.

First try: repair on global-route parasitics
--------------------------------------------

The ECO of commit 9d0c4e4 repaired setup on global-route parasitics before
routing, from -270.1 to +0.3 ps, with 813 new cells. After its route (1,084
nets, 4 markers, 0 after the mend) the top's ECO stage extracted it:

=====================  ==============  ===========================================
Figure                 Value           Where
=====================  ==============  ===========================================
setup at SS            -168.3 ps       ``u_scoreboard.release_ptr[0]`` to
                                       ``u_dispatch.bc_sel[0]``, the release's own
                                       worst path (+13.7 ps in release 1.0)
hold at FF             -1.1 ps         scan link to ``u_dispatch.lane_set[3]/SI``
pins over slew limit   148             loads of routed nets with new loads
=====================  ==============  ===========================================

``release_ptr[0]`` drove 26.3 fF in place of 4.6, and its output slew was
338 ps in place of 60. The incremental global router gives routes only to
the nets that it routes, so every held net counted as wireless in the repair.
The same routed top, timed with placement estimates of every net, read -140.7
ps; with the release's extraction read over the estimates, +20.6 ps, since a
read of parasitics replaces every earlier estimate.

Second try: placement estimates, margin 25 ps
---------------------------------------------

The repair then ran on placement estimates: slew and capacitance first (15
nets, 33 buffers), then setup at a margin of 25 ps (74 endpoints, 31 buffers,
100 cells resized, 72 of them in threshold voltage only; 30 routed cells kept
their place at a new size, 2 got their size back). A hold buffer was added to
each new scan link. The estimates read -233.3 ps before and +25.2 ps after;
867 cells were new, 1,170 nets went to the router, which left 4 markers.
Extraction then read -33.8 ps at SS and +1.3 ps at FF, 15 pins over their
slew limit by up to 12 ps. The worst paths ended at ``u_regs.ecc_count``:
their launching flops' clock arrived up to 95 ps later than the capturing
flops' (51 ps after the common path's pessimism is removed), which the
estimates of the clock wires did not show.

On the routed top of release 1.0 the same estimates read -14.3 ps where
sign-off reads +13.7, and -41.2 ps of hold at FF where sign-off reads +2.5.
Estimates therefore err both ways by about 30 ps, and hold cannot be judged
on them.

Third try: a timing round on the extraction
-------------------------------------------

A timing round ran the ECO script with an empty patch on the routed second
try, with the extraction read for each corner. It repaired 31 endpoints (4
buffers, 22 cells resized) and read +8.9 ps after, 42 nets were routed with
every other wire held (0 markers), and the mend changed the wires of 92 nets
with no marker found. Extraction after fill read -10.8 ps: a net that the
resizer changes loses its parasitics and had none at all without an estimate
under the extraction. A sign-off run of that top (``--only`` every layout,
timing and equivalence check, into its own folder, on a copy of the build)
passed ``frozen`` (7 of 7), ``equiv``, ``rtl``, ``gatesim``, ``lvs``,
``routing``, ``power``, ``ir``, ``grid`` and ``electrical``, and failed two
items:

- ``slack``: setup at SS -10.8 ps, 6 of 8,198 endpoints, all ``ecc_count``.
- ``clocks``: clock-pin slew at TT 63.5 ps (limit 60) at
  ``u_regs.corrected[0]/CLK``, 4 of 2,846 pins, on ``clknet_leaf_136_clk_regs``,
  the nearest leaf of 12 of the 50 new flops.

Fourth try: estimates under the extraction, two rounds, four flops a leaf
-------------------------------------------------------------------------

The ECO then read placement estimates first and the extraction over them in
each round, so that a changed net is estimated; it ran two rounds, the second
on a new extraction, bounded each leaf to four new flops, and kept a hold
buffer on each new scan link. (A run of the rounds before the leaf bound read
+14.5 ps after its first round, where the third try's had read +8.9, and was
stopped for the bound.)

=================  =============  ==========  ===========  ==========
Stage              Setup before   after       new cells    nets routed
=================  =============  ==========  ===========  ==========
patch (estimates)  -233.2         +25.2       869          1,176
round 1            -44.5          +14.2       15           58
round 2            -9.4           +14.7       2            27
=================  =============  ==========  ===========  ==========

"Before" of a round is its extraction, "after" its own view once repaired.
The first route left 4 markers and the rounds none; the mend found none with
every wire in place and changed the wires of 82 nets. Extraction after fill
read -1.9 ps. The sign-off run of that top (as for the third try, into its own
folder) passed ``clocks`` (16 of 16: the leaf bound cured the clock-pin
slew), ``frozen``, ``equiv``, ``lvs`` and every other layout check it ran,
and failed only ``slack``: setup at SS -1.9 ps on 2 of 8,198 endpoints,
``u_regs.corrected[1]`` to ``u_regs.ecc_count[5]``. Its 886 added cells were
over the bound of 880 (chapter Release 1.1 ECO, section Targets).

Fifth try: hold buffers only where the extraction asks for them, three rounds
-----------------------------------------------------------------------------

The hold buffer of each new scan link went, and each round instead gives a
``BUFx2`` to each scan input under 1 ps of hold at the worst corner in its
own view; a third round was added. This is ``make eco-ecc-count`` of commit
8f189cf, run whole from the patch on:

=================  =============  ==========  ===========  ==========  ==========
Stage              Setup before   after       Hold after   new cells   nets routed
=================  =============  ==========  ===========  ==========  ==========
patch (estimates)  -233.2         +25.2       (estimates)  819         1,126
round 1            -30.8          +15.6       +1.4         10          33
round 2            -0.8           +15.1       +1.4         1           20
round 3            -2.1           +14.1       +1.4         0           19
=================  =============  ==========  ===========  ==========  ==========

Round 1 gave one hold buffer, to ``u_dispatch.bc_sel[0]/SI`` (-0.1 ps). The
first route left 4 markers and the rounds none; the mend found none with every
wire in place and changed the wires of 70 nets. Extraction after fill
(``6_report``) read +2.1 ps of setup at SS with no failing endpoint. Each round
ends about 16 ps above what the next extraction reads: the nets that it
changes are estimated from placement, while their held routes take detours.

Stage times at 8 threads: synthesis 0.5 min, patch and first route 12 min,
the top's ECO stage (extraction and report) 0.6 min, three rounds 7.7 min,
mend 9.5 min, fill, extraction and GDS 4 min: 34 minutes in all.

Sign-off of the fifth try
-------------------------

``signoff run signoff/fsed_top_ecc_count.toml --record -j 8`` on that build
(commit 8f189cf, 31 minutes) gave SIGNOFF PASS, 30 checks passed, with
antenna (no rules in the kit), rebuilt and faults not applicable; its 17
figures are the configuration's rows of ``runs/signoff.csv``. Beside it,
``make own-checks OWN_CHECKS='withdrawn top-bumps eco-ecc-count-checks'``
passed in 15 minutes (top targets, 72 scan chains of 82 to 451 flops
shifted, four-state reset on the patched RTL and netlist, flat timing), and
``make eco-ecc-count-handoff HANDOFF_THREADS=4`` then wrote the hand-off views
of 1.1 in 13 minutes (21 files, merge, abstract, view and SDC read-back
checks passed).

==========================  ==========================  ==========================
Figure (sign-off)           release 1.0 (``fsed_top``)  release 1.1 (this run)
==========================  ==========================  ==========================
setup at SS                 +13.7 ps                    +2.1 ps
hold at FF                  +2.5 ps                     +1.4 ps
port skew SS / FF           45.2 / 48.0 ps              44.2 / 47.4 ps
clock-pin slew at TT        29.6 ps                     54.8 ps
static drop                 0.97%                       0.97%
power (workload)            317.4 mW                    317.5 mW
cell area                   3,298.2 um2                 3,389.3 um2
wire length                 751,646 um                  772,281 um
DRC, default draw           0 markers                   0 markers
cells added / removed       n/a                         830 / 109 (bounds 880 / 153)
cells moved                 n/a                         0 (bound 0)
nets routed again           n/a                         1,315 (bound 1,720)
==========================  ==========================  ==========================

The worst setup path is new logic, ``u_regs.corrected[2]`` to
``u_regs.ecc_count[4]`` (the count's adder and floor), and the worst hold
path a new scan link, ``u_regs.tw_index[1]`` to ``u_regs.ecc_count[8]/SI``,
whose capturing flop's clock arrives 50 ps after the launching flop's at FF. The release's own worst paths did not
lose slack: ``u_scoreboard.release_ptr[1]`` to ``u_dispatch.bc_sel[0]`` reads
+20.1 ps (+13.7 in 1.0) and the scan link ``u_output.read_tag[0]`` to
``u_output.out0_data[0]/SI`` +9.4 ps of hold (+2.5), in the report script of
the top's ECO stage on the final database and its extraction. The clock-pin
slew rose where leaves took new flops (``u_regs`` and ``u_dispatch``), within
the limit of 60 ps.

The margins of the rounds set the new paths' slack: a round ends about 16 ps
above the next extraction, so its setup margin of 14 ps leaves about +2, and
its hold margin of 1 ps in its own view gave +1.4 at sign-off. Larger margins
would lift both at the cost of changes to release paths between 14 ps and the
new margin; they were not tried.

Other draws of the DRC deck
---------------------------

``signoff run signoff/fsed_top_ecc_count.toml --only drc --seed N`` with
seeds 7 and 11, each into its own ``--out`` (5 jobs each, side by side, 30 and
32 minutes), passed on the same build: 233 of the die's 1,161 windows each,
no marker in a judged rule (338,287 and 343,383 markers in the 17 and 18 rules
that stock blocks break too, which signoff does not judge).

``eco_ecc_count_2.png`` shows the die, the eight lanes, the 830 added cells
(red) and the 109 removed ones (green, at their places in release 1.0). It
was generated from the two final DEFs and the ECO's cell lists by
``scripts/eco_picture.py``. Most added cells sit at the west end of the spine
next to the register file, and the rest along the dispatch.

.. image:: eco_ecc_count_2.png

Trial: larger margins in the rounds
-----------------------------------

To see what the margins cost, the ECO ran once more in a folder of its own
(``make eco-ecc-count ECO_DIR=build/eco_m30 ECO_ROUND_MARGIN=30
ECO_HOLD_MARGIN=3``, same commit and threads; not the committed settings).
The patch came out as in the fifth try (819 cells); the rounds added 13, 3 and
0 cells and gave hold buffers to ``u_dispatch.bc_sel[0]/SI`` (-0.3 ps) and
``u_regs.ecc_count[8]/SI`` (+2.7 ps); the mend changed the wires of 79 nets
with no marker. The extraction after fill read +19.6 ps of setup at SS, and
+1.4 ps of hold at FF in the report script of the top's ECO stage, on
``u_input_buffer.entry_data[173]/D``, a path of release 1.0 that the same
script reads at +0.9 ps on the release's own top, where sign-off's worst hold
is +2.5 ps on a scan link and this path is not among its worst. 835 cells
were added in all. That
build has not been signed off; the committed settings remain 14 and 1 ps.
