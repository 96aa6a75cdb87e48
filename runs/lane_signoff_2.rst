Lane sign-off 2: timing, slew and drop met
===========================================

The lane was rebuilt twice after "Lane sign-off 1". The first rebuild (from
the floorplan, with the macros' own M5 grid and the new repair margins) met
setup and slew but left the static drop over its share. The second (from the
clock tree) moved the macros' clock buffers onto supply straps. Sign-off on
the second, ``signoff run signoff/fsed_lane.toml --out build/signoff/fsed_lane
-j 8`` (7 min 44 s), passed every check of the layout, timing and decks.
A later rebuild from the tree with only a comment of the settings changed
gave the same router iterations and slacks, and a second sign-off run on it
(8 min 1 s) gave the same figures.

.. image:: lane_signoff_2.png
   :width: 400

Static drop
-----------

With three M5 pairs over each macro, the macro's own node came from 3.01 mV
to 1.4 mV, but the rails then read::

   fail drop/VDD: 0.42057 % (at most 0.4), 2.94 mV at clkbuf_table_u_tables_u_ram_s1ae_u_mem (21.978, 96.93)
   fail drop/VSS: 0.43643 % (at most 0.4), 3.06 mV at clkbuf_table_u_tables_u_ram_s1ae_u_mem (21.978, 96.66)

Only that buffer and the fill beside it were over 2.8 mV. It drives the
macro's clock pin (25 fF at 1 GHz) from the end of the top row, against the
macro's halo, and its current ran 5 um along the 0.018 um rails to the next
M5 strap. ``cts_post.tcl`` now puts each macro's clock buffer on the nearest
M5 strap of the channel that the pin faces, at least 1.5 um from the pin.

Results
-------

==============================  ===============  ===============  ===============
Figure                          sign-off 1       rebuild 1        rebuild 2
==============================  ===============  ===============  ===============
setup WNS, func SS              -14.1 ps         +15.5 ps         +5.3 ps
hold WNS (FF, func and shift)   +6.7 ps          +6.0 ps          +5.8 ps
hold WNS, SS                    +28.1 ps         not read         +23.4 ps
pins over the slew limit        79 (SS)          0                0
static drop, worst rail         0.437%           0.436%           0.348% (2.44 mV)
clock skew / port skew          50 / 25 ps       not read         49 / 22 ps
clock pin slew, TT              32 ps            not read         34 ps
router markers, DRC             0, pass          0, pass          0, pass
placed cells                    15,912           not read         16,048
cell area                       2,705.4 um2      2,728.7 um2      2,728.7 um2
utilization with macros         61.7%            not read         62.0%
wire length                     124,930 um       125,540 um       124,930 um
power (workload)                38.4 mW          38.4 mW          38.4 mW
==============================  ===============  ===============  ===============

The SLVT share of the routed lane is 14.0% (2,240 of 16,048 cells, count of
the final netlist). The mean clock arrival is 248 ps at SS.

The ECO stage found nothing to repair on either rebuild (setup +5.3 ps and
hold +5.3 ps in the flow's mode at SS and FF with extracted parasitics), so
the routed database went to the fill unchanged.

Remaining items
---------------

The run ended with SIGNOFF FAIL, on items that are not the layout's:

- structure, equiv, rtl, electrical, slack and ir each fail only on their
  pending row, which nothing fails under any more and which must go.
- record has no row in ``runs/signoff.csv``; the run was not made with
  ``--record``.

Not checked
-----------

Hold at FF is 5.8 ps, which is about the margin by which flat timing of
both levels has read hold inside a block worse. The macro figures rest on a
typical-only view. Timing of the top against the new views was not run
here.
