Lane placement 1: first placement of the lane RTL
==================================================

The lane RTL was taken through synthesis, the floorplan, global placement,
repair and detailed placement with ``make lane-place``, and the placed
database was held to the placement checks with ``make lane-checks``. The run
placed the design, but it found two faults in the flow and one in the macro
script, all fixed before the next run.

Macro derate lost between stages
--------------------------------

The flow's own stage SDC is written by OpenSTA after synthesis. In that copy
the 10% derate of the table macro, which has a typical view only, came back
as two ``-cell_check`` derates and no ``-cell_delay`` derate::

   set_timing_derate -cell_check -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
   set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
   set_timing_derate -cell_check -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
   set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]

Placement therefore timed the macro's clock to output at 5% instead of 10%.
Every stage now reads the project's SDC itself (``flow.mk`` copies it over
``1_synth.sdc`` and ``2_floorplan.sdc``). That also keeps the port budgets
in one file for the clock tree stage, where they must be read again.

Supply pins of added cells
--------------------------

The placement check reported 3,970 unconnected supply pins, all on buffers
that port buffering, repair and hold repair added after the power grid::

   check_placed: FAIL supply pin place2983/VDD is unconnected

``global_connect`` now runs at the end of placement repair
(``POST_REPAIR_TIMING_POST_PLACE_TCL``).

Macro columns and clock pin
---------------------------

The inner column of copy B was snapped to the site grid independently of the
outer column, so its channel came out at 13.996 um. It is now placed from
the outer column's snapped position, which gives 14.000 um on both sides.
The clock pin was centred on the die edge and stood half outside it; it is
now forced onto the boundary.

The first version of the macro check compared the macro origin, instead of
its pin centres, with the M4 tracks and failed every macro. That was a fault
of the check and was corrected there. In scan shift, 2,580 endpoints showed
as unconstrained because OpenSTA passes no rising edge through a clock gate
whose SE is held at 1. The check counts those apart, since sign-off times
them, and fails on any other.

Results
-------

Setup at SS (0.63 V, 100 C), func mode, placement parasitics, ideal clocks.

==============================  ===========  ===========
Figure                          before       after
==============================  ===========  ===========
WNS                             -1.6 ps      -5.8 ps
TNS                             -6.8 ps      -34.1 ps
unconnected supply pins         3,970        0
copy B channel                  13.996 um    14.000 um
placement checks                fail         pass
==============================  ===========  ===========

The worse figures after the fix are the true ones, with the macro's clock to
output at 240 ps.
