Top placement 3: spine congestion and the bus pins
==================================================

Three runs took the top through global routing with the lane's views from
its trial tree (top placement 2): run B with the pins as first planned, runs
C and D with the two changes below. The RTL of the top changed between runs
B and C (17,349 to 17,677 cells at synthesis). Runs C and D skipped the timing
repair after global routing (``TOP_GRT_REPAIR=0``), which run B had not
finished after 30 minutes.

Diagnosis
---------

Run B routed without overflow, but only after 29 rounds of rip-up, in 28
minutes. Its congestion report after the fifth round held 10,126 gcells,
most of them vertical ones over the north lanes with no capacity at all::

   violation type: Vertical congestion
           srcs: net:out0_tag[5]
           comment: capacity:0 usage:1 overflow:1
           bbox = (145.3500, 177.8400) - (145.9200, 178.4100) on Layer -

The output nets did not run straight over lanes 1 and 2 on M7 as planned.
Their drivers stood in the spine up to 50 um east or west of their pins, and
the router took them up through the channels and along the 5 um margin at the
north edge, as its congestion map showed (the channels and the margin
around lanes 1 and 2 ran hot). Routing single nets on an empty copy of the database showed
why. ``in_data[100]``, whose pin stands over lane 5, went along the south
margin to the clock channel and up it on M3, even with nothing else routed.
With the lanes removed it ran straight up on M7. With the lanes' obstructions,
pins and the grid all removed it still went round them, and only a lane
master of another class than BLOCK freed M7 (the resources of M7 rose from
975,317 to 2,730,549). The global router of this OpenROAD takes the whole
area of the lanes as blocked up to M7, the top's last layer, so every bus
reaches its pins through the channels and the margins.

Fix
---

The pins were placed for those routes:

- run C: the 280 stream pins three M7 tracks apart and the 534 output pins two
  apart, each group centred on the gap between the pin rows of the lanes
  beside it (the middle channels);
- run D: in addition, bit k of ``out0_data`` and ``out1_data`` side by side,
  in the lanes' bit order, since both come from bit k of every lane's read
  data, with channel 0's controls to the west and channel 1's to the east,
  three tracks apart (157.7 to 260.0 um).

===========================================  ===========  ===========  ===========
Figure                                       run B        run C        run D
===========================================  ===========  ===========  ===========
overflowing gcells after round 5             10,126       6,003        10,036
of which horizontal, in the spine            1,325        776          36
overflow after round 10                      1,686        508          21
rounds to zero overflow                      29           27           12
global routing time                          28 min       24 min       7 min
wire length                                  907,083 um   874,537 um   788,780 um
setup WNS at global route, before repair     not read     -1,363 ps    -104 ps
setup TNS at global route, before repair     not read     -124,515 ps  -15,779 ps
placed setup WNS (SS, ideal clocks)          -15.5 ps     -23.1 ps     -1.0 ps
placed setup TNS                             -25.3 ps     -256.2 ps    -1.0 ps
===========================================  ===========  ===========  ===========

Run D's early vertical overflow over the north lanes comes from the first
straight routes of the output nets, which the first rounds move into the
channels. The spine itself is now the only hot area: its middle, where the
broadcast beat and the two output chains meet the ingress and output
registers, stays dark on the map, but it needed no more than 12 rounds.

Not checked
-----------

Detailed routing was not run, so the spine's track use and the channels'
density are global-route figures only. The grid's M7 straps take whole gcell
columns at the die's edge, where some pins stand under them. Timing at global
route was taken before any repair there.
