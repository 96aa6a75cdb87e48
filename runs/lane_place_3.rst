Lane placement 3: reworked state update and bit reader
=======================================================

The lane RTL was reworked after the second run (a separate entry decoder,
and new ingress, bit reader, state update and table logic). This run placed
it on the outline of the second run with ``make lane-checks lane-report``, in
5 min 58 s with 8 threads. Timing now closes at placement, and the outline
check fails, because the lane shrank.

.. image:: lane_place_3.png
   :width: 400

Outline check
-------------

The target check reported::

   check_lane_targets: utilization at the floorplan 54.22% (4795.0 of 8843.7 um2)
   check_lane_targets: FAIL utilization at the floorplan is 54.22%, the target is 56% within 1 points

An intermediate version of the RTL gave 58.35% on this outline. An outline
re-derived from that version (a 95.85 by 96.12 um core) gave 53.82% with the
next version, so the outline went back to the first derivation, where it
stays until the RTL is frozen. Derived the same way from this netlist,
with the same 348 rows, the core would be 1,688 sites (91.152 um) wide,
8,564.6 um2 at 55.99%.

Cells
-----

=========================  ===========  ===========
Figure                     synthesis    placed
=========================  ===========  ===========
cells                      11,417       11,752
flip-flops                 3,089        3,089
clock gates                100          100
SLVT share                 22.9%        15.9%
=========================  ===========  ===========

The eight chains hold 387 flops at most. The lane is about 8,600 cells short
of the planned 20,000.

Timing
------

Setup at SS (0.63 V, 100 C), func mode, 5% derates, 10% on the macro, 30 ps
uncertainty, placement parasitics and ideal clocks.

=================================  ===========  ===========
Figure                             run 2        run 3
=================================  ===========  ===========
WNS                                -5.8 ps      +108.6 ps
TNS                                -34.1 ps     0
worst path into a macro address    +52.3 ps     +171.4 ps
=================================  ===========  ===========

The worst path is now stage 1 of the state update, from the macro read data
through the bank multiplexer and SEC-DED to the stage-1 register::

  239.8  ^ u_tables.u_ram_s0ao.u_mem/rd_out[13] (fakeram7_256x32)
  417.7  ^ _12527_/Y (NOR2x1_ASAP7_75t_L)            fanout 11
  612.0  ^ _12697_/Y (XNOR2x2_ASAP7_75t_SL)
  829.6  ^ u_state_update.select_a[0]$_SDFF_PN0_/D   slack +108.6

The window refill of the second run is no longer among the worst paths.

Density
-------

.. image:: lane_place_3_density.png
   :width: 400

=================  ===========  ===========  =========
Region             free um2     cells um2    density
=================  ===========  ===========  =========
west channel       1,180.2      237.2        20.1%
centre             2,736.0      948.2        34.7%
east channel       1,180.2      407.8        34.6%
south band         937.5        487.1        52.0%
=================  ===========  ===========  =========

Not checked
-----------

As in the second run, the clocks are ideal, scan shift was not repaired and
the macro figures rest on a typical-only view.
