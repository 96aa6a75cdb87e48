Lane routing 1: four stuck spacing markers at the macro rows
=============================================================

The first routing run (``make lane-route``) took the clock tree of the fifth
tree run through global routing, with its repair, and into detailed routing
to M6. Global routing passed the gate of the flow (no overflow, setup within
20 ps). Detailed routing came down to four markers by its fourth iteration
and kept them for 27 more, so the run was stopped by hand after 25 minutes.

Global route
------------

::

   Total           916062        216215           23.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 157285 um
   check_global_route: overflow 0
   check_global_route: setup worst slack -3.0 ps
   check_global_route: PASS, detailed routing may start

The repair at global route added 3 buffers for setup and 140 for hold. Hold
stood at +10.0 ps, the margin.

Detailed route
--------------

=============  ==========
Iteration      markers
=============  ==========
0              6,575
1              918
2              755
3              23
4 to 31        4
=============  ==========

The four markers were the same in every report::

   violation type: Metal Spacing
           srcs: inst:u_tables.u_ram_s0ao.u_mem net:u_tables.rdata_s0ae\[0\]
           bbox = (9.4160, 55.2000) - (9.4400, 55.2480) on Layer M4

One for each column: the wire on ``rd_out[0]`` of the even macro against the
obstruction of the odd macro below it. The macro's lowest pin lies 0.048 um
above its edge, and M4 wants 0.072 um from wide metal, which the abutting
macro's full M4 obstruction is. No route to that pin can keep the spacing,
so the router cannot remove them.

Fix
---

The odd macro of each column now stands one M4 track (0.048 um) below the
even one, which keeps its pins on their tracks and gives the wire 0.096 um.
The target check holds the columns to that gap (it failed on the abutting
placement of run 4 with ``a0o does not stand one track under a0e`` and its
three twins). The lane was rebuilt from the floorplan. The flow now prints
the markers left after detailed routing, which stops after 40 iterations.

Not checked
-----------

Timing after detailed routing was not measured in this run.
