ECO ECC count 3: the timing rounds at margins of 30 and 3 ps
============================================================

This record follows run record ECO ECC count 2, on the same build folder
(8 flow threads). The patch and its first route were those of that record's
fifth try; only the timing rounds, the mend and the final stages ran again.

The change
----------

The rounds' setup margin (``ECO_ROUND_MARGIN``) rose from 14 to 30 ps and
their hold margin on scan inputs (``ECO_HOLD_MARGIN``) from 1 to 3 ps. A
round ends about 16 ps above what the next extraction reads (run record ECO
ECC count 2), so a margin of 14 ps had left the new logic at +2.1 ps, under
the release's worst setup slack of +13.7 ps; a margin of 30 ps is to leave it
above. The hold margin of 1 ps had left a new scan link at +1.4 ps at
sign-off, under the release's +2.5 ps.

The first run of the changed stage stopped in its first round: the rounds
read and rewrote the database that the top's ECO stage passes through, so
that a second run started from the first one's result and met its hold
buffers' names again (``invalid command name "NULL"`` from the buffer that
could not be created). The rounds now start from a copy of the patched and
routed database (``5_2_drt.odb``) and write ``5_2_rounds.odb``, which the
mend reads; the mend writes the database that fill and the final stages read.

``make eco-ecc-count`` of that state then ran the rounds (8.3 min), the
mend (9.7 min) and fill, extraction and GDS (4.7 min):

=================  =============  ==========  ===========  ==========  ==========
Stage              Setup before   after       Hold after   new cells   nets routed
=================  =============  ==========  ===========  ==========  ==========
patch (estimates)  -233.2         +25.2       (estimates)  819         1,126
round 1            -30.8          +30.2       +1.4         13          63
round 2            +15.9          +30.1       +1.5         3           26
round 3            +16.7          +31.4       +1.4         4           27
=================  =============  ==========  ===========  ==========  ==========

Setup and hold in ps, in each round's own view (the extraction read over
placement estimates, both repair corners; hold at FF). Round 1 gave one hold
buffer each to ``u_dispatch.bc_sel[0]/SI`` (-0.1 ps) and
``u_regs.ecc_count[8]/SI`` (+1.4 ps). The router left 0, 0 and 4 markers in
the rounds; the mend found none with every wire in place and changed the
wires of 76 nets. Extraction after fill (``6_finish.rpt``) read +17.22 ps of
setup at SS and no negative slack.

An earlier trial with the same margins in a folder of its own (run record
ECO ECC count 2, section Trial) read -34.2 ps before its first round where
this build read -30.8, and added 835 cells where this build added 839; the
two folders' patched databases differ in their bytes, and the cause was not
looked for. The figures below are this build's; the release run (run record
Make signoff 3) gave the same patched database and final DEF byte for byte.

Sign-off
--------

``signoff run signoff/fsed_top_ecc_count.toml --record -j 8`` on this build
(31 minutes) gave SIGNOFF PASS, 30 checks passed, with antenna (no rules in
the kit), rebuilt, faults and record not applicable; its 17 figures replaced
the configuration's rows of ``runs/signoff.csv`` (setup, hold, cell area and
wire length moved). Beside it, ``make own-checks OWN_CHECKS='withdrawn
top-bumps eco-ecc-count-checks'`` passed (top targets with 25,831 cells after
routing, 72 scan chains of 82 to 451 flops shifted, four-state reset, flat
timing).

==========================  ==========================  =========================  ==========================
Figure (sign-off)           release 1.0 (``fsed_top``)  margins 14 / 1 (record 2)  margins 30 / 3 (this run)
==========================  ==========================  =========================  ==========================
setup at SS                 +13.7 ps                    +2.1 ps                    +17.2 ps
hold at FF                  +2.5 ps                     +1.4 ps                    +3.3 ps
port skew SS / FF           45.2 / 48.0 ps              44.2 / 47.4 ps             44.1 / 47.3 ps
clock-pin slew at TT        29.6 ps                     54.8 ps                    55.0 ps
static drop VDD / VSS       0.97% / 0.85%               0.97%                      0.97% / 0.87%
power (workload)            317.4 mW                    317.5 mW                   317.5 mW
cell area                   3,298.2 um2                 3,389.3 um2                3,390.1 um2
wire length                 751,646 um                  772,281 um                 772,368 um
DRC, default draw           0 markers                   0 markers                  0 markers
cells added / removed       n/a                         830 / 109                  839 / 109 (bounds 880 / 153)
cells moved                 n/a                         0                          0 (bound 0)
nets routed again           n/a                         1,315                      1,333 (bound 1,720)
==========================  ==========================  =========================  ==========================

The worst setup path is new logic, ``u_regs.ecc_count[8]`` to
``u_regs.ecc_count[7]`` (the count's adder and floor). The worst hold path
is a scan link of release 1.0, ``u_dispatch.lane_set[6]`` to
``u_dispatch.bc_data[4]/SI`` at FF, at +3.3 ps. The release's own worst
paths, read with the report script of the top's ECO stage
(``flow/common/eco_report.tcl``) on the final database and its extraction:
``u_scoreboard.release_ptr[1]`` to ``u_dispatch.bc_sel[0]`` +78.0 ps of
setup (+13.7 in 1.0, +20.1 in record 2), and the scan link
``u_output.read_tag[0]`` to ``u_output.out0_data[0]/SI`` +9.4 ps of hold
(+2.5 in 1.0). That script's own hold figure is +1.4 ps; it reads hold
below sign-off, as stated in chapter Release 1.1 ECO, step 10.

The clock-pin slew at TT rose by 0.2 ps over record 2, on
``u_regs.corrected[0]``, whose leaf took new flops; it stays within 60 ps.
Port skew did not grow.

``eco_ecc_count_3.png`` shows the die, the eight lanes, the 839 added cells
(red) and the 109 removed ones (green, at their places in release 1.0),
generated from the two final DEFs and the ECO's cell lists by
``scripts/eco_picture.py``.

.. image:: eco_ecc_count_3.png

Not run on this build: the hand-off of 1.1 and the DRC deck's seeds 7 and 11
(they ran on the build of record 2). The release run runs the hand-off.
