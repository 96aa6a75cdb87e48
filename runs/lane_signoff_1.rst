Lane sign-off 1: first full run on the routed lane
===================================================

``signoff run signoff/fsed_lane.toml --out build/signoff/fsed_lane -j 7`` ran
on the database of "Lane routing 2" in 9 min 32 s. It ended with SIGNOFF
FAIL: 21 checks passed, and equiv, rtl, structure, ir, slack, electrical and
record failed.

Results
-------

==============  ======  ==============================================================
Check           Result  Figure or cause
==============  ======  ==============================================================
slack           FAIL    setup func SS -14.1 ps, 13 endpoints, 64.5 ps in all; hold +6.7 ps (FF)
electrical      FAIL    79 pins over the 320 ps slew limit at SS and TT, 92 at FF, worst 0.38 ns
ir              FAIL    VDD 0.430% (3.01 mV), VSS 0.437% (3.06 mV), limit 0.4%
structure       FAIL    unread inputs ``bc_len[6]`` and ``test_mode``, not under ``[[allow]]``
equiv, rtl      FAIL    scan chains and ``scan_out`` differ from the netlist and RTL, no ``[[inserted]]``
record          ERROR   ``runs/signoff.csv`` has no row for the lane
clocks          PASS    skew 50 ps, port skew 25 ps, clock pin slew 32 ps at TT
routing, drc    PASS    no router marker, no DRC rule beyond the stock markers
lvs, grid       PASS    macros taken as black boxes by their LEF pins
placement       PASS    taps, legal placement
bench, gatesim  PASS    4.50 cycles a line, 42 cycles of latency
==============  ======  ==============================================================

The three flow failures share causes:

- **Setup and slew.** The BUFx10 ``place2485`` drives 115 loads over the
  south half of the lane (78 fF). Its far end, the input of ``place2483``,
  reached 368 ps at SS, which both breaks the slew limit and adds 122 ps of
  wire and 103 ps of cell delay on the path from ``idle`` into the window::

     500.4 v place2485/Y (BUFx10_ASAP7_75t_L)     78.1 fF
     622.2 v place2483/A (BUFx2_ASAP7_75t_L)      slew 367.8
     725.0 v place2483/Y (BUFx2_ASAP7_75t_L)
    -14.1   slack (VIOLATED)

  Global routing's estimate saw neither. The flow now repairs with 20%
  slew and capacitance margins and a 20 ps setup margin after the tree and
  at global route, and an ECO stage (``make lane-eco``) repairs slew, setup
  and hold on the routed database against extracted parasitics before the
  fill.

- **Static drop.** The worst node is the macro ``u_ram_s1ae`` (27.67,
  76.37). Each macro hung on one M5 pair of the standard cell grid, with 55
  M4 to M5 vias and 8 M5 to M6 stacks per rail. Sign-off counted 34.6 mW of
  macro power in this run, against the plan's 12 mW for eight macros, and
  most of the drop lies in those few vias. The macro grid now has M5 pairs of its own at
  a 2.7 um pitch (three to a macro, 162 M4 to M5 vias and 21 stacks to M6 per
  rail).

The supplies were fed over the 18 M6 pin shapes of each rail, as the top's
M7 straps, 10.6 um apart over the lane, meet every one of them.

Not the flow's
--------------

The structure, equiv and rtl failures are configuration of the functional
checks: the two unread inputs need ``[[allow]]`` entries with their reasons,
and the scan inserted by the flow needs ``[[inserted]]``. The record check
needs a run with ``--record``. None of these was changed here.
