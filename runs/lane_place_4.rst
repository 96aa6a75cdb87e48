Lane placement 4: four line buffers and an outline from the netlist
====================================================================

The sizing rule set ``LINE_BUFFERS`` to 4, which adds a fourth 64-byte line
buffer with its 32 clock gates. The outline of the second run no longer fit
(run 3 had already fallen to 54.22% on it), so the flow now derives the
outline from the synthesized netlist on every run until RTL freeze. The lane
was built from synthesis to placement repair with ``make lane-checks
lane-report`` (6 min 16 s with 8 threads), and both placement checks pass.

.. image:: lane_place_4.png
   :width: 400

Outline
-------

``flow/fsed_lane/outline.tcl`` runs between synthesis and the floorplan. It
counts the cells of ``1_synth.odb`` as the floorplan will hold them: every
``DFFHQN`` as its ``SDFH`` twin and every tie cell split to one a load. The
core is the total over 0.56, near-square, in whole rows of the form 8k+4 and
whole sites. The die adds 1.08 um (4 rows) on each side. The result goes to
``build/fsed_lane/outline.mk``, which ``config.mk`` includes for
``DIE_AREA`` and ``CORE_AREA``. The macro rules of the second run are
unchanged: macros flush with the north edge, columns on the site grid, 14 um
channels.

==========================================  ==============
Item                                        Value
==========================================  ==============
standard cells at synthesis (12,321)        1,990.0 um2
scan swap, 3,601 flops to ``SDFH``          +262.5 um2
tie cells split (47 more)                   +2.1 um2
eight macros, 8.36 x 42 um                  2,809.0 um2
total                                       5,063.5 um2
core at 56%                                 9,042.0 um2
core height, 356 rows (8 x 44 + 4)          96.120 um
core width, 1,742 sites                     94.068 um
core area                                   9,041.8 um2
utilization at the floorplan (check)        56.00%
die                                         96.228 x 98.280 um
==========================================  ==============

The row count is the one of the form 8k+4 nearest the side of a square core
(95.09 um), and the width fills the area at that height. The target check
measured the same total on the floorplan database::

   check_lane_targets: utilization at the floorplan 56.00% (5063.5 of 9041.8 um2)
   check_lane_targets: PASS utilization, keep-outs, 596 pins on the south edge, macro columns, chains, layers M2 to M6

On the netlist of run 3 the script gives 4,795.0 um2, equal to what the
check measured there, and a 93.258 by 91.8 um core at 56.01%.

Cells
-----

=========================  ===========  ===========  ===========
Figure                     run 3        synthesis    placed
=========================  ===========  ===========  ===========
cells                      11,752       12,321       12,657
flip-flops                 3,089        3,601        3,601
clock gates                100          132          132
SLVT share                 15.9%        25.0%        17.5%
=========================  ===========  ===========  ===========

Synthesis maps 3,082 of 12,321 cells to SLVT, which is the limit. The
floorplan's repair and the placement buffers bring the share down to 17.5%
(2,220 of 12,657). The eight chains hold 451 flops at most, against 540. The
lane is about 7,300 cells short of the planned 20,000.

Timing
------

Setup at SS (0.63 V, 100 C), func mode, 5% derates, 10% on the macro, 30 ps
uncertainty, placement parasitics and ideal clocks.

=================================  ===========  ===========
Figure                             run 3        run 4
=================================  ===========  ===========
WNS                                +108.6 ps    +66.4 ps
TNS                                0            0
hold buffers at placement          (none)       21
=================================  ===========  ===========

The worst paths now end in the bit reader's window, from the ``idle``
register, whose fanout is buffered through four levels before the refill
select::

    135.7  ^ idle$_SDFFE_PN1P_/QN (SDFHx1_ASAP7_75t_L)
    434.9  v place2041/Y (BUFx5_ASAP7_75t_L)             fanout 56
    591.8  ^ _15399_/Y (AND2x2_ASAP7_75t_SL)             fanout 27
    874.8  ^ u_bit_reader.window[59]$_DFFE_PP_/D          slack +66.4

The wider window (``WINDOW`` is 8 x ``LINE_BUFFERS``) lengthens this select.

Density
-------

.. image:: lane_place_4_density.png
   :width: 400

=================  ===========  ===========  =========
Region             free um2     cells um2    density
=================  ===========  ===========  =========
west channel       1,180.2      472.6        40.0%
centre             2,731.5      966.7        35.4%
east channel       1,180.2      276.5        23.4%
south band         1,140.1      636.7        55.8%
=================  ===========  ===========  =========

The south band is 12.1 um tall on this outline (9.96 um in run 3), and the
fourth line buffer spreads from it into the centre.

Rebuilt placement
-----------------

The first routing run ("Lane routing 1") moved the odd macro of each
column one M4 track down, and the first sign-off run ("Lane sign-off 1")
gave the macros an M5 grid of their own. The lane was placed again on the
same outline, and the picture above is of that placement.

=================================  ===========  ===========
Figure                             run 4        rebuilt
=================================  ===========  ===========
cells                              12,657       12,644
SLVT share                         17.5%        17.5%
WNS, SS                            +66.4 ps     +63.7 ps
hold buffers at placement          21           17
south band density                 55.8%        55.7%
=================================  ===========  ===========

Not checked
-----------

Clocks are ideal here, and the macro figures rest on a typical-only view.
The early sign-off run on this database (``make lane-early``) passed lock,
placement taps, exceptions, constrained and sdc, as SIGNOFF PARTIAL.
