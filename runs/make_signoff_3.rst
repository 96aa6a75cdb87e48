Make signoff 3: release 1.1
===========================

``make signoff SIGNOFF_FLAGS=--release`` ran once on a fresh clone of commit
0b84374 with an empty build folder, at the Makefile's pinned thread counts
(``FLOW_THREADS=8``, ``TOP_THREADS=8``, ``SIGNOFF_JOBS=8``,
``LANE_SIGNOFF_JOBS=6``, ``TOP_SIGNOFF_JOBS=6``, hand-off at 4 threads). It
ran from 15:52 to 18:38 (2 h 46 min) and exited with status 0. It built the
lane and the 1.0 top from RTL to GDS, the ECO on the 1.0 top's routed
database, ran ``signoff run --release`` on all three configurations, the
project's own checks of the lane and of the ECO'd top, and the hand-off of
1.1.

**SIGNOFF PASS** for ``fsed_lane`` (29 passed), ``fsed_top`` (30 passed) and
``fsed_top_ecc_count`` (31 passed, ``record`` included), with
``signoff/pending`` empty. Every own check and the hand-off passed.

Stages
------

==============================  ===========  ==============  ================================================
Step                            Start        Time            Result
==============================  ===========  ==============  ================================================
lane, synthesis to views        15:52        41.5 min        detailed route 28.2 min
lane sign-off, release          16:34        10.3 min        SIGNOFF PASS, 29 passed (beside the top's flow)
lane's own checks               16:44        1.6 min         pass
top, synthesis to ECO stage     16:34        51.2 min        detailed route 32.8 min; ECO stage setup +13.7,
                                                             hold +0.9 ps (flow's view)
top's fill, report and GDS      17:25        4.2 min         beside the ECO
1.0 top's sign-off, release     17:29        35.2 min        SIGNOFF PASS, 30 passed (beside the ECO)
ECO                             17:25        40.9 min        see below
ECO'd top's sign-off, release   18:06        27.9 min        SIGNOFF PASS, 31 passed
ECO'd top's own checks          18:06        18.0 min        pass (beside its sign-off)
hand-off of 1.1                 18:24        14.2 min        21 files (beside its sign-off, then alone)
==============================  ===========  ==============  ================================================

======================================  ==========  ===========================================
ECO step                                Time        Result
======================================  ==========  ===========================================
patched RTL and its synthesis           0.5 min     19,104 cells
patch and first route                   12.4 min    703 gates and 50 flops added, 109 removed;
                                                    setup -233.2 to +25.2 ps on estimates; 1,126
                                                    nets routed, 4 markers
the top's ECO stage (pass-through)      0.6 min     extraction and report
three timing rounds                     9.8 min     as in run record ECO ECC count 3, to the
                                                    tenth of a ps
mend                                    12.1 min    0 markers with every wire in place; wires of
                                                    76 nets changed
fill, extraction and GDS                5.5 min     setup +17.22 ps after fill
======================================  ==========  ===========================================

The steps in series (lane, top, ECO, ECO'd top's sign-off) took 2 h 41 min;
the plan of chapter Release 1.1 ECO, section Schedule, was about 2 h 35 min.
The ECO took 41 minutes against the 35 of its own build, since the 1.0 top's
sign-off ran beside it.

Results
-------

===========================  ==============  ==========================  ===================================
Figure (sign-off, release)   Lane            Top, release 1.0            Top, release 1.1 (ECO)
===========================  ==============  ==========================  ===================================
setup at SS                  +5.3 ps         +13.7 ps                    +17.2 ps (new logic,
                                                                         ``u_regs.ecc_count[8]`` to ``[7]``)
hold, worst corner           +5.8 ps (FF)    +2.5 ps (FF)                +3.3 ps (FF, scan link
                                                                         ``u_dispatch.lane_set[6]`` to
                                                                         ``bc_data[4]/SI``)
port-register skew           21.6 ps (SS)    45.2 ps (SS), 48.0 ps (FF)  44.1 ps (SS), 47.3 ps (FF)
clock-pin slew at TT         33.8 ps         29.6 ps                     55.0 ps
static drop VDD / VSS        0.333 / 0.348%  0.97 / 0.85%                0.97 / 0.87%
routing and DRC markers      0, 0            0, 0                        0, 0
power (workload)             38.3 mW         317.4 mW                    317.5 mW
cell area                    2,728.7 um2     3,298.2 um2                 3,390.1 um2
wire length                  124,930 um      751,646 um                  772,368 um
mutants killed               100%            96.7%                       96.7%
lines, branches covered      100%, 100%      99.7%, 99.6%                99.7%, 99.6%
frozen                       n/a             n/a                         7 of 7: 839 cells added (goal 880),
                                                                         109 removed (153), 0 moved (0),
                                                                         1,333 nets routed again (1,720)
bench                        4.775 cycles a  4.775 cycles a line,        4.775 cycles a line, latency 42
                             line, latency   latency 42
                             42
===========================  ==============  ==========================  ===================================

Every figure equals that of the recorded runs in ``runs/signoff.csv``
(``record`` passed on each configuration). The lane's and the 1.0 top's
figures equal those of run record Make signoff 2 (release 1.0), and the
ECO'd top's those of run record ECO ECC count 3.

Files of this build against those of the build of run records ECO ECC count
2 and 3 (another build folder, from commits with the same lane and top
sources): the lane's netlist, DEF, LEF and three Liberty views, the 1.0
top's netlist and DEF, the ECO'd top's netlist and DEF and the patched
database before the rounds are equal byte for byte. The three GDS files
differ only in the date fields of their library and structure headers
(equal once those are cleared); the ``.odb`` files were not compared past
their checksums, which differ.

Own checks
----------

Lane: placed lane, lane targets, scan shift of its 8 chains, four-state
reset. ECO'd top: withdrawn macro (9 netlists and GDS files), bump sites,
top targets (rows, channels 9.996 um of 10.0, SLVT 0% top and 14.0% lane,
72 chains of at most 451 flops, 1,047 pins on their edges, 28,368 routed
nets up to M7, 25,831 cells), scan shift (72 chains of 82 to 451 flops, from
four start states), four-state reset on the patched RTL and netlist, flat
timing. All passed.

Hand-off
--------

``make eco-ecc-count-handoff HANDOFF_THREADS=4`` wrote 21 files with the
ECO'd top and the unchanged lane: the lane merged 8 times in the top's GDS,
both abstracts equal to their databases (598 and 1,049 pins), the top's
views within 2.62 ps of the routed netlist at the ports, the SDC of both
modes read back, no withdrawn macro.

Other draws of the DRC deck
---------------------------

On the same build, after the make, ``signoff run signoff/NAME.toml --only drc
--seed N --out build/signoff/NAME.drc_seedN -j 3`` ran four times side by
side (47 to 48 minutes each). Each passed, with no marker in a judged rule,
on 233 of the die's 1,161 windows:

========================  ====  =========================================================
Configuration             Seed  Markers in rules that stock blocks break too (not judged)
========================  ====  =========================================================
``fsed_top`` (1.0)        7     338,519 in 17 rules
``fsed_top`` (1.0)        11    343,985 in 18 rules
``fsed_top_ecc_count``    7     338,316 in 17 rules
``fsed_top_ecc_count``    11    343,411 in 18 rules
========================  ====  =========================================================

Not run
-------

- The make runs each configuration's DRC deck on signoff's default draw
  (233 of the top's 1,161 windows); seeds 7 and 11 ran after it (above).
  Together the three draws do not cover every window of the die.
- The 1.0 top's files were compared with another build of the same sources,
  not with the files of run record Make signoff 2, whose build is gone.
