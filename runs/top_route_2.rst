Top routing 2: the whole flow and a full sign-off run
=====================================================

The lane and the top were built from a clean build folder by the committed
flow (``make lane-final lane-views``, then ``make top-final``) on the frozen
RTL, and ``signoff run signoff/fsed_top.toml --record -j 11`` ran on the
result. The lane's rebuild repeated the signed-off lane exactly (same router
iterations, setup +5.3 ps, hold +5.8 ps, SIGNOFF PASS again, ``runs/
lane_signoff_2.rst``). The top ran at 12 threads.

.. image:: top_route_2.png
   :width: 600

*The routed top with its placement density: lanes 0 to 3 north (R0), 4 to 7
south (MX), the spine between them, the clock channel between lanes 5 and 6.*

Stages
------

===================  ==========  ===================================================
Stage                Time        Result
===================  ==========  ===================================================
placement            about 9 m   21,279 cells, 2,988 flops, SLVT 0%, setup +10.1 ps
clock tree           2 m 37 s    setup -70.7 ps, TNS -7,394 ps (placement parasitics)
global route         28 m 53 s   no overflow; setup -184.7 ps (flow's estimate)
detailed route       56 m 20 s   0 markers
ECO                  stopped     see below
fill, report, GDS    7 m         GDS merged with the lane's GDS
===================  ==========  ===================================================

With extracted parasitics after detailed routing, in the flow's mode at SS
and FF: setup -85.4 ps, TNS -7,229 ps, hold +4.0 ps.

The ECO's repair took setup from -85.4 to -39.5 ps on its own estimate, with
400 cells resized (304 of them threshold-voltage swaps), one buffer and one
clone. Every net of a resized cell counted as touched, so 700 nets were
routed again; the router's first iteration took 25 minutes and left 4,552
markers, and the run was stopped after 40 minutes. The top's ECO is now off
by default (``TOP_ECO``), and the routed database went to fill unchanged.
Legalisation no longer moves the cells that the repair left alone (21,561 of
them were locked), but the threshold-voltage swaps still mark their nets.

Sign-off
--------

``signoff run signoff/fsed_top.toml --record -j 11`` took 44 minutes, of
which its drc ran 41 beside the other checks. Its verdict was SIGNOFF FAIL, since the pending list
still held the rows of the first partial run: every check that failed did so
on a row with nothing under it ("remove the row"), except the four below,
which now form the whole list. The run recorded its figures in
``runs/signoff.csv``.

===============================================  ==========================================
Check                                            Result
===============================================  ==========================================
lock, size, design, bench, coverage, mutants     pass
goals                                            pass (4.504 cycles a line, 42 cycles)
gatesim, equiv, rtl                              pass (equivalence with ``scan_en`` = 0)
structure, crossings, sdc, constrained,          pass
exceptions
placement, macros, grid, routing, lvs            pass (lanes traced to their pins)
drc                                              pass in the 233 windows drawn of 1,161;
                                                 214,305 markers in 18 rules that stock
                                                 blocks break too are not judged
corners, parasitics, levels                      pass
antenna                                          N/A, the kit has no antenna rules
power (workload)                                 316.8 mW, the lanes at 38.36 mW each
hold, every corner and mode                      +5.2 ps
clock skew, port skew                            37.4 ps, 25.0 ps
**slack**                                        setup -85.4 ps at SS, 177 of 8,482
                                                 endpoints, TNS -6.72 ns; outputs -56.6 ps
                                                 at SS (22 endpoints), -5.8 ps at TT (1)
**electrical**                                   124 pins over 320 ps at SS, 24 at TT and
                                                 FF; 67 ``scan_out`` ports unbuffered
**clocks**                                       75.5 ps slew at one clock pin at TT
**ir**                                           2.44% VDD, 2.41% VSS (limit 1.6%)
===============================================  ==========================================

A second run, ``--only`` on the checks whose verdict the list decides
(``--out build/signoff_top_pending``), was made with the new list:
14 passed (lock, size, placement, structure, equiv, crossings, grid, macros,
parasitics, corners, exceptions, constrained, sdc, levels), antenna N/A, and
ir, slack, clocks and electrical open on their rows: SIGNOFF PARTIAL, with no
failure outside the list (8 min 4 s). The checks left out of it (design,
bench, coverage, mutants, gatesim, rtl, routing, power, drc, lvs, goals)
had passed in the full run without a row.

Worst paths
-----------

Setup at SS, functional mode, 177 endpoints missing::

   u_lane3/clk (fsed_lane)                               0.2337
   u_lane3/st_buf[1] (fsed_lane)             0.4158      0.6495
   place11088/Y (BUFx12f_ASAP7_75t_L)        0.0738      0.7566
   place11086/Y (BUFx12f_ASAP7_75t_L)        0.1997      0.9563
   ... tag lookup: OR2, OAI21, AO21, NOR2, AND3, AO32, AO221, OR5, OA211
   u_scoreboard.err_stream[56]$_SDFF_PN0_/D              1.4889
   slack (VIOLATED)                                     -0.0854

The lane's status leaves its pin 416 ps after the lane's clock pin (its own
tree, clock to output and output buffer), crosses up to 200 um of spine, and
is then decoded against 64 tags and ORed over eight lanes. The same shape
reaches ``err_ecc`` and ``done``. The top's RTL selects the done tag by
``st_buf`` from the dispatch's buffer-to-tag table and compares it with every
entry; a lookup by each entry's own lane and buffer, or a register stage
(which would take the latency from 42 to 43 cycles, the limit), is the RTL
change that this report calls for. No RTL was changed here.

Output at SS, ``u_output.out0_data[91]`` to ``out0_data[91]``, -56.6 ps
(-5.8 ps at TT): the output registers stand in the spine and the north pins
lie over the lanes, with no rows on the 100 um between.

Slew: 124 pins over 320 ps at SS, worst ``input263/A`` (683 ps), the input
buffer of ``in_data[60]``. The stream pins on the south edge and the output
pins on the north edge join the spine over the lanes on M7, and the only
rows near them are the clock channel's, so the ports' drivers drive 100 um of
wire. The 67 ``scan_out`` ports are driven by their chains' last flops with
no buffer between.

Clock slew: one pin, ``u_regs.command_addr[11]``, 75.5 ps at TT.

Static drop: 2.44% on VDD and 2.41% on VSS (limit 1.6%), worst at
``u_lane0`` and ``u_lane4``, against 5.00% and 7.57% on the first top with
the thinner mesh.

The project's own checks
------------------------

All ran on this build (``make own-checks`` targets, one at a time):

=====================  =====================================================
Check                  Result
=====================  =====================================================
lane-checks            pass: 56.00% starting utilization, chains of 451
withdrawn              pass: no ``fakeram_256x64`` in either level's
                       netlists or GDS
top-bumps              pass: the bump sites match the grid
top-targets            pass: rows, channels (9.996 um widest), SLVT 0% top
                       and 14.0% lane, 72 chains of at most 451 flops, pins
                       on their edges, routing up to M7
scan-shift             pass: 8 lane chains (450 to 451 flops) and 72 top
                       chains (82 to 451), four start states each
four-state             pass: top (synthesized netlist), lane RTL and netlist
flat-timing            **fail**, below
=====================  =====================================================

Flat timing, both routed netlists with each level's SPEF, against each
level's own timing (ps)::

   corner mode  check  paths        flat WNS   own WNS   delta
   slow   func  setup  lane to top     -77.4     -85.4     8.0
   slow   func  setup  top only        -81.4     -57.0   -24.5
   slow   func  hold   top only         -5.8      15.3   -21.1
   slow   func  hold   lane to top      60.5      94.3   -33.8
   fast   func  hold   top only          2.5       5.2    -2.7
   typ    func  setup  top only        -16.0       (one endpoint)

Inside the lanes flat timing equals the lane's own (setup +5.3, hold +5.8
at FF). At the top it reads setup 24.5 ps and hold 21.1 ps worse at SS than
the top does with the lanes' views, and shows a hold miss of 5.8 ps at one
top endpoint that sign-off, on the views, passes. The lanes' clock pins sit
at 174 to 246 ps at SS (lanes 6 and 4), a spread of 72 ps that the views
take one lane at a time.

Not done
--------

The ECO on the routed top (stopped, above). The mend of the slack, slew,
clock slew and drop misses is open; each stands in ``signoff/pending``.
