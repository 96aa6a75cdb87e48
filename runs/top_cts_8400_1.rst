Top clock tree 8400 1: landing buffers at the crossings
========================================================

At the DDR5-8400 grade's period of 952 ps the port-register skew may be 47.6
ps, and release 1.0's tree measured 45.2 ps at SS and 48.0 ps at FF when
routed. The clock tree stage was run twice on a copy of release 1.0's placed
top, once with the release's hooks and once with ``FSED_CLOCK_LANDING=1``,
with the flow's variables as ``make -n top-cts FSED_PERIOD=952`` prints them
and ``FSED_PERIOD=952`` in the environment, at 4 threads. Each tree was then
routed globally twice: in a session of its own (pin access, then
``global_route`` with the flow's layer settings and the lane master as RING,
without repair), and by the flow's global route stage with its repair, as
``top-grt`` runs it, with a hook that also wrote the stage's parasitics as a
SPEF. ``scripts/clock_skew.tcl`` read the trees at SS, TT and FF in
``func``, on the tree's own placement estimate and on each SPEF.

Cause
-----

Four branch buffers in the spine's top rows each drive one net to the north
margin. The net runs about 100 um over a lane, where no cell can stand, and
then along the margin to up to 11 leaf buffers, so the wire's 1.25 kohm on M7
carries the leaves and the margin's wire as its load. Release 1.0 gives every
other branch one more buffer stage to match, which left the north margin's
registers 28 ps after the spine's on the placement estimate at SS (30 ps on
the routed release).

Change
------

With ``FSED_CLOCK_LANDING=1`` the clock tree hook ends each crossing branch at
a landing buffer (``BUFx12f``) among its far leaf buffers, so that the long
wire drives one input. The landing buffer is that branch's extra stage, and
leaf buffers near the branch buffer get a stage of their own beside it. A
branch from the spine to a margin moves its buffer along the spine's edge to
stand below its landing, both at least 10 um inside the lane's width, so that
the crossing is one straight wire. The two other crossing branches, which run
along the spine to its west end, get a landing buffer in the same way. Without
the setting the hook gives the release's database byte for byte: on the same
placement the tree of the release's scripts and that of the changed ones have
the same SHA-1 (fc80c70a), and so do both on a top placed with the lane's
stand-in outline (729a3d7e).

::

   [INFO FLW-0945] cts_post: 6 crossing branches end at a landing buffer, 4 branch buffers moved below their landing
   [INFO FLW-0944] cts_post: 22 clock stages added, 6 of 16 branches cross a lane

A wide M7 route was not used. The layer's width table allows 0.032, 0.16 um
and wider, not double width, and the kit's extraction rules hold M7 at
0.032 um only: two 100 um M7 wires extracted with them gave 1,251.4 ohm at
0.032 um and 1,253.0 ohm at 0.16 um, so a wide wire adds capacitance and
keeps its resistance at sign-off.

Calibration
-----------

On release 1.0's tree the script reads less skew than the routed release.
The placement came from a build of releases 1.0 and 1.1 from a clean
checkout, whose own tree (8 threads, 1000 ps) reads the same figures as the
4-thread tree below.

=============================================  =======  =======  =======
Release 1.0's tree, port-register skew (ps)    SS       TT       FF
=============================================  =======  =======  =======
routed, sign-off (run record Make signoff 2)   45.2              48.0
placement estimate                             35.6     37.3     37.9
global-route estimate                          22.6     24.9     26.1
=============================================  =======  =======  =======

The placement estimate reads 9.6 ps low at SS and 10.1 ps low at FF, and the
global-route estimate 22.6 and 21.9 ps low.

Results
-------

=============================================  =====================  =====================
Figure (``func``, 952 ps)                      release 1.0 tree       landing buffers
=============================================  =====================  =====================
port skew, placement, SS/TT/FF                 35.6 / 37.3 / 37.9     21.1 / 20.3 / 20.0
port skew, own global route, SS/TT/FF          22.6 / 24.9 / 26.1     22.4 / 21.0 / 21.0
insertion delay, placement, SS/TT/FF           500.6 / 374.6 / 303.5  502.2 / 374.5 / 302.5
insertion delay, own global route              510.2 / 382.3 / 310.4  514.5 / 384.5 / 311.6
north, spine, south mean, placement, SS        524.0, 495.6, 486.3    518.3, 499.3, 486.3
north, spine, south mean, own route, SS        523.9, 507.8, 496.0    529.7, 512.0, 496.6
clock-pin slew at TT, placement, own route      26.5, 29.1             26.5, 29.1
clock buffers                                  221                    231
hold buffers of the stage's repair             390                    315
hold at FF, placement, own route               +10.0, +1.3            +9.9, -2.8
setup at SS, placement, own route               -10.8, -39.9           -12.9, -43.8
=============================================  =====================  =====================

Times are in ps. Hold and setup are the top's own paths before the repair at
global route. The hold miss at FF is a scan link between neighbouring output
registers in the north margin (``u_output.out0_data[108]`` to
``out0_data[107]``). The worst setup path at SS is a scan link into the
input buffer (``u_input_buffer.entry_data[587]``) in both trees.

The flow's global route stage, with its repair, gave:

========================================  =====================  =====================
Figure (``func``, 952 ps)                 release 1.0 tree       landing buffers
========================================  =====================  =====================
port skew, SS/TT/FF                       22.6 / 24.8 / 26.1     22.6 / 21.2 / 21.2
insertion delay, SS/TT/FF                 510.5 / 382.4 / 310.6  515.5 / 385.4 / 312.4
north, spine, south mean, SS              524.2, 508.1, 496.4    531.3, 512.9, 497.5
clock-pin slew at TT                      29.0                   29.1
hold at FF                                +4.3                   +4.7
hold buffers added, endpoints under 5 ps  52, 80                 8, 8
flow's own setup and hold (both modes)    +30.5, +4.9            +29.0, +5.0
overflow                                  0                      0
========================================  =====================  =====================

These forms of the change were tried on the same placement, the last being
the one kept (port skew at FF, ps):

==================================================  ===========  ============
Form                                                placement    global route
==================================================  ===========  ============
landing among the leaves, branch buffer in place    23.2         31.6
landing above the branch buffer                     21.5         29.4
buffer moved only clear of a channel                23.3         34.6
buffer below the landing, near stage left behind    19.9         23.6
buffer below the landing, near stage beside it      20.0         21.0
==================================================  ===========  ============

In the forms that read worse at global route, part of the crossing ran along
the margin or up the channel between lanes 1 and 2 on M5. In the last form
one crossing (``clknet_4_14_0_clk_regs``) still runs on M5 at the channel's
edge, the other three on M7. Adding each estimate's offset from the routed
release to the last form's reading gives 30.1 ps (placement) and 42.9 ps
(global route) at FF, within the 47.6 ps limit; only a routed tree can
decide between them.

Not checked
-----------

- No trial tree was routed in detail or extracted, and the sign-off's clocks
  check did not run on it. The target of 40 ps at every corner is met on both
  estimates but not shown on a routed tree.
- The trial used release 1.0's netlist and placement, not the grade's.
- Each global route ran once for each tree. The router's layer choices
  changed from run to run among the forms tried.
- Hold after detailed routing and the ECO was not measured, nor the
  ``shift`` mode.
