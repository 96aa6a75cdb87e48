Lane clock tree 1: tree, macro clocks and hold repair
======================================================

The clock tree stage (``make lane-cts``) was built on the placement of run 4
in five runs. Timing repair follows the tree in ``POST_CTS_TCL``
(``flow/fsed_lane/cts_post.tcl``), after the SDC is read again with the tree
marked as built, so that the port budgets count from the mean arrival of the
registers. The stage times the functional and the shift paths together: the
SDC's flow mode (``both``) leaves ``scan_en`` and ``test_mode`` free at the
functional period, so that hold repair also sees the scan links, and those
behind clock gates, which OpenSTA leaves untimed while a gate's SE is held
at 1. Setup and hold are repaired at SS and FF in one session.

Tree
----

``cts_pre.tcl`` sets the clock wire estimate to M5, swaps the clock gates to
LVT and takes the eight macro clock pins off the clock net. After the tree is
built, ``cts_post.tcl`` gives each macro a buffer of its own beside its clock
pin, a twin of the nearest leaf buffer of the register tree, fed from the
same net. The macro's 25 fF pin would otherwise slow a whole leaf.

==========================================  ===================================
Setting                                     Value
==========================================  ===================================
buffers                                     BUFx4, BUFx8, BUFx12f (LVT)
register clusters                           20 flops within 20 um
clock gate clusters                         4 gates within 20 um
clock wire estimate                         M5 (19 ohm/um)
hold margin                                 10 ps, SS and FF
==========================================  ===================================

Runs
----

The first run stopped on a typing error in the hook. The second timed
``scan_en`` at 1.0 GHz, since the flow mode leaves it free, and read a
setup slack of -9.7 ns on its 3,600 loads before buffering. The flow mode now
declares both test controls false path starts, as they are static in every
real mode.

The third run met setup (+61.8 ps) but found 4,657 hold violations at a
20 ps margin and stopped on the buffer limit::

   [INFO RSZ-0046] Found 4657 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3146 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree builder had balanced the gated and the free registers at SS with
a chain of five delay buffers on the free side. The clock gate of the wrapper
is RVT and the buffers are LVT, so at FF the gated registers came 50 ps
before the free ones (135 against 190 ps), and every scan link and read port
path from a line buffer into ``rd_data`` failed hold::

   135.1 ^ u_line_buffers.gen_buf[2].gen_pair[26].pair_q[6]$_DFF_P_/CLK
   190.1 ^ u_line_buffers.rd_data[158]$_DFF_P_/CLK
   -39.1   slack (VIOLATED)   fast corner, before repair

The fourth run swapped the clock gates to LVT, let hold repair use the kit's
delay cells (``HB*xp67``, barred by the platform's ``*xp*`` pattern) and took
the margin to 10 ps. Hold repair then finished but left 4.9 ps, and the input
capture registers of the ingress stood about 40 ps before the mean arrival.
The clock gates are macro sinks for the tree builder, which clusters them by
default in fours within 84 um. Clusters within 20 um (the fifth run) brought
the registers on port paths within -20 to +35 ps of the mean at SS.

=================================  ============  ============  ============
Figure                             run 3         run 4         run 5
=================================  ============  ============  ============
setup WNS, SS                      (stopped)     +11.7 ps      +9.0 ps
hold WNS, SS and FF                (stopped)     -4.9 ps       +8.4 ps
hold violations before repair      4,657         3,481         3,309
delay cells and hold buffers       3,146         2,871         3,423
port registers from the mean, SS   not measured  about -40     -20 to +35
=================================  ============  ============  ============

Figures are from placement parasitics with the tree propagated, in the flow
mode. The mean arrival of the registers is 261 ps at SS and 149 ps at FF.
The macros' clocks arrive 20 to 45 ps after the mean of the registers.

At the typical corner no clock pin exceeds 60 ps of slew (a trial with
``set_max_transition 60 -clock_path`` found no violator).

Cost
----

Hold repair put 2,691 ``HB4xp67`` delay cells and 732 buffers on the scan
links and on the inputs, which must hold with a minimum input delay of 0 from
the mean arrival. The worst setup path now runs from ``rd_valid`` through
two of those delay cells into ``rd_data``.

Not checked
-----------

The 19 ``rd_data`` registers that stand 31 to 35 ps after the mean are
within 5% of the period but not within 30 ps. Which of the two the
specification's port check applies is judged at sign-off.
