Top routing 3: the scoreboard change and the new floorplan to GDS
==================================================================

The top of top placement 5 (commit 51e712d, the scoreboard RTL of commit
d257bdf, 8 threads) was routed and taken to GDS by ``make top-route
top-final``, with the ECO off, and signed off by ``signoff run
signoff/fsed_top.toml --record -j 8``. The lane and its views are those of
top routing 2, unchanged.

.. image:: top_route_3.png
   :width: 600

*Routing after fill. The stream and output buses (M7, pink) run straight over
lanes 1, 2, 5 and 6 between the spine and the margins.*

Stages
------

===================  ==========  ==========================================
Stage                Time        Result
===================  ==========  ==========================================
detailed route       1 h 30 m    0 markers after 5 rounds (10,223, 1,510,
                                 1,007, 18, 0), beside other runs
ECO                  off         extracted, in the flow's mode: setup
                                 -5.3 ps, TNS -9.7 ps, hold -4.3 ps
fill, report, GDS    9 m         GDS merged with the lane's GDS
===================  ==========  ==========================================

Sign-off
--------

The run took 61 minutes, the DRC most of it, beside the own checks. Its
verdict was SIGNOFF FAIL: 24 passed, ``levels`` failed, and ``slack``,
``electrical``, ``clocks`` and ``ir`` are open on their rows of
``signoff/pending``. Hold passes by 1.8 ps, at FF on the top's own paths.

===============================================  ==========================================
Check                                            Result
===============================================  ==========================================
lock, size, design, bench, coverage              pass
structure, crossings, equiv, rtl, gatesim        pass
placement, macros, grid, routing, lvs            pass
corners, parasitics, sdc, constrained,           pass
exceptions
power (workload)                                 pass, 317.4 mW
drc                                              pass in the 233 windows drawn of 1,161;
                                                 338,364 markers in the 18 rules that
                                                 stock blocks break too are not judged
goals                                            pass (4.775 cycles a line, 42 cycles,
                                                 113,526 um2)
**levels**                                       fail: the lane's sign-off report
                                                 predates the top's RTL change, which
                                                 the lane's design files include; the
                                                 lane's sign-off was not run again
**slack**                                        setup -5.3 ps at SS func on 3 of 8,098
                                                 endpoints (TNS -9.7 ps); every other
                                                 mode and corner, hold included, passes
**electrical**                                   20 pins over 320 ps at SS (worst 364 ps);
                                                 ``scan_in[68]`` without a buffer
**clocks**                                       clock-pin slew 129.2 ps at TT at one pin;
                                                 port skew 59.5 ps at one register (50)
**ir**                                           VDD 1.69% (limit 1.6), VSS passes
===============================================  ==========================================

Against top routing 2 the setup miss fell from -85.4 to -5.3 ps and from 177
to 3 endpoints, the slew misses from 124 pins (worst 683 ps) to 20 (364 ps),
the unbuffered ports from 67 to 1, and the static drop from 2.44% and 2.41%
to 1.69% and a pass.

The worst setup path is the top's own release decision, from the one-hot
release pointer through the entry at the pointer to ``tag_in_use``::

   u_scoreboard.pointer_hot[2]$_SDFFE_PN0P_/CLK                   0.4906
   u_scoreboard.pointer_hot[2]$_SDFFE_PN0P_/QN   0.1479           0.6385
   ... NOR2, OR5, OR4, BUF, OR4, OA211, NOR2, AO211, three buffers
   u_scoreboard.tag_in_use[62]$_SDFFE_PN0P_/D                     1.4142
   slack (VIOLATED)                                              -0.0053

The lane-status paths of top routing 2 now pass. The worst slew is on the
net of ``in_data[66]``'s input buffer (a ``BUFx2`` in the south margin),
which runs 100 um over lane 5 to three loads in the spine. ``scan_in[68]``
reaches the first flop of its chain directly, since the top's chains are now
stitched after the port buffering; their ``scan_out`` ports have buffers.
The clock pin with 129.2 ps of slew is ``u_regs.response_data[8]``, and the
register with 59.5 ps of port skew is ``u_dispatch.bc_sel[4]``, clocked at
399.8 ps against a mean of 459.3 ps. The worst drop, 11.8 mV, is at a spine
buffer at (272.5, 106.1) um, just above the south lanes' pin edge, where
the spine's own rails and M5 straps carry most of it.

The project's own checks
------------------------

=====================  =====================================================
Check                  Result
=====================  =====================================================
top-targets            pass: pins on their edges, routing up to M7
scan-shift (top)       pass: 72 chains of 82 to 451 flops
four-state             pass: top (synthesized netlist), lane RTL and netlist
top-bumps              pass: 1,250 VDD and 1,200 VSS points
flat-timing            **fail**, below
=====================  =====================================================

The lane's own checks were not run again, since the lane did not change.

Flat timing reads setup -5.3 ps on the top's own paths, as sign-off does, and
no other miss. Hold on the top's own paths at FF is +1.8 ps. Fifteen classes
of path across the lanes' edge differ from the top's timing with the lanes'
views by more than the 10 ps tolerance (ps, SS func)::

   class         check   flat    views   delta
   top to lane   setup   36.1    68.0    -31.9
   lane to top   setup   33.0    23.2     +9.8
   lane to top   hold   140.3   166.3    -26.0
   top to lane   hold   165.8   169.8     -4.0

The views take each input's checks at 0 ps of input slew, since they are
written without a driving cell, and give one clock-to-output table, the
lane's late one, which the top's early derate then shortens too little.

Not done
--------

The ECO, which would mend the setup and slew misses, was not run on this
route. The clock slew, the port skew, ``scan_in[68]`` and the drop need the
flow changes listed in the README.
