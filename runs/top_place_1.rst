Top placement 1: test controls left unbuffered
==============================================

The first placements of the top ran ``make top-place`` with a stand-in for the
lane: a LEF of the lane's planned outline (96.282 by 96.12 um) with the 596
ports of its RTL on M5 along the south edge, and no timing view, so paths into
and out of the lanes were not timed. Each took about 7 minutes with 6 threads,
synthesis included.

Diagnosis
---------

Placed timing at SS met but for a few output paths, while the slew report was
led by every load of ``scan_en``::

   Pin                                    Limit    Slew   Slack
   _21326_/A                             320.00 1964.87 -1644.87 (VIOLATED)
   scan_en                               320.00  429.71 -109.71 (VIOLATED)
   test_mode                             320.00  326.74   -6.74 (VIOLATED)

The net of ``scan_en`` ran from its port, without a buffer, to about 150 pins:
the eight lanes, the top's clock gates and the gated ``scan_out`` ports. The
functional mode holds ``scan_en`` and ``test_mode`` at 0 by case analysis, so
``buffer_ports`` skipped both ports and ``repair_design`` left their constant
nets alone. In shift they switch, so the nets must be built for it.

The first fix lifted the case analysis for the whole flow, from the floorplan
on. That exposed the functional paths from ``scan_en`` through the gates to
the ``scan_out`` ports, which have 500 ps of input and 500 ps of output delay
in one 1 ns cycle and can never be met::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: scan_out[44] (output port clocked by core_clk)
     692.7   data arrival time
     470.0   data required time
    -222.7   slack (VIOLATED)

Sign-off holds ``scan_en`` at 0 in the functional mode, where these paths do
not exist, so timing repair would only have wasted effort on them.

Fix
---

The case analysis is now lifted for ``repair_design`` alone, in the hook
before the resizer step (``flow/fsed_top/resize_pre.tcl``). Later stages read
the constraints again and time the functional mode as sign-off does.

=====================================  ===========  ===========  ===========
Figure (SS, placement parasitics,      held         lifted from  lifted for
ideal clocks)                                       floorplan    repair only
=====================================  ===========  ===========  ===========
WNS                                    -31.9 ps     -222.7 ps    +20.1 ps
TNS                                    -59.7 ps     -68,928 ps   0
worst slew on ``scan_en``              1,965 ps     repaired     repaired
=====================================  ===========  ===========  ===========

The remaining miss of the first column was ``out1_active``, driven from the
lane reset register through an inverter and two buffers (-31.9 ps). It met
once the resizer ran with the final settings.

Floorplan
---------

``place_macro`` moves a lane until its M5 pins sit on their tracks. On the
first floorplan this widened the channels to 10.008 um, beyond the
specification's 10 um. The floorplan now computes each lane's position from
one of its pins and the M5 track grid, and rounds the columns towards the
west, which gives channels of 9.942 to 9.990 um.

Not checked
-----------

The lanes had no timing view, scan shift was not timed, and the top's own
scan chains were not stitched. The lane's own ``scan_en`` pin has the same
problem inside the lane (3.7 pF on its timing view).
