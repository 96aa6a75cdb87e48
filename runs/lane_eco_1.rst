Lane ECO 1: repair on the routed lane
======================================

After the first sign-off run, the lane was rebuilt from the floorplan with
the macro grid of its own, 20 ps setup and 20% slew and capacitance margins
(``make lane-checks lane-final lane-views``). The new ECO stage
(``make lane-eco``, ``flow/fsed_lane/eco.tcl``) sits between detailed
routing and the fill. It extracts the routed lane with the kit's RCX rules in
a session of its own, since extraction drops the router's patches from the
database that it reads, repairs slew, setup and hold at SS and FF against
those parasitics, and routes again the nets whose pins changed or moved.

Rebuilt lane
------------

==========================  ============  ============  ============
Figure                      tree          global route  routed (RCX)
==========================  ============  ============  ============
setup WNS                   +19.3 ps      +29.1 ps      +15.5 ps
hold WNS                    +8.8 ps       +10.0 ps      +4.9 ps
overflow                                  0
router markers                                          0
==========================  ============  ============  ============

Flow mode, setup at SS, hold at SS and FF in one session. Detailed routing
ended clean in its sixth iteration again (6,372, 1,043, 694, 7, 6, 6, 0).

First ECO run
-------------

The first run kept margins of 10 ps for setup and 5 ps for hold. It found no
setup miss and one hold endpoint under 5 ps, put in one buffer and marked two
nets for routing. The router, on the whole routed lane, then held 702
markers through two iterations and stopped::

   [INFO DRT-0199]   Number of violations = 702.
   [ERROR DRT-1231] Pin u_line_buffers.gen_buf\[0\].gen_pair\[31\].pair_q\[3\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 76 DRT-1231

That pin's net was not touched by the repair.

Fix
---

The margins belong to the stages before the ECO, so the ECO now repairs at
0 ps and mends only what sign-off would fail. When the repair touches no
net, the routed database passes through unchanged and the router does not
run. When the router stops on a pin without an access point, that pin's net
loses its wires and routing starts again (at most five times). The second
run found nothing to repair::

   worst slack max 15.5
   worst slack min 4.9
   [INFO FLW-0930] eco: 0 nets to route again

Not checked
-----------

The retry on DRT-1231 has not been exercised, since the second run had no
net to route. A run that touches nets will show whether the 702 markers of
the first run come back.
