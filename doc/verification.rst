Verification
============

The block is verified against the chapters Interface and Line and table format.
A Python reference model fixes the line format and the tables, a Murphi model
checks the ordering rules, and a self-checking testbench drives the top at full
size. Sign-off is the installed ``signoff`` command, configured in ``signoff/``
for each level, together with a few checks written by the project. Run results
are recorded in ``runs/``. A check that has no record there has not been run.

Reference model
---------------

``model/fsed_model.py`` follows the chapter Line and table format. It
normalizes symbol counts, builds a table set, encodes and decodes lines with
their error flags, computes the SEC-DED codeword and its syndrome, and gives
the APB addresses and words of a table load. Its tests, in ``model/tests``, run
in CI. ``tests/gen_cases.py`` uses the model to write the bench's vectors into
``tests/cases``: table sets, lines with their expected bytes and error flags,
and the codewords used by the ECC run.

Ordering model
--------------

The release order, the buffer reservation, the tag window, the table-write hold
and the credit rules are model-checked in Murphi, with tags arriving out of
order, before the scoreboard and output RTL is written. The model, what it
leaves out and its counterexamples are described in the chapter `Ordering model
<ordering_model.html>`_. ``make model`` runs it outside CI.

Testbench
---------

The testbench (``tb/``, top ``fsed_tb``) is written from the specification by
someone other than the RTL's author. It drives lines on the input and transfers
on the APB from its own stimulus, with ``apb_pclk`` at a random phase to
``clk``, and returns credits as each run requires. It checks every output beat
against the expected bytes, tag, error flag and channel of its line, the
release order, the credit rules, each APB response and the ``STATUS`` and
``irq`` behaviour. The lanes are tested where they stand, and the lane's
sign-off configuration takes its activity from ``dut.u_lane0`` in the same
bench.

Each run ends with ``BENCH PASS`` when no check failed, and a watchdog fails a
run that hangs. All runs together take less than 40 s of simulation, because
gate simulation and mutants repeat them.

=============================  ====================================================================================
Run                            Stimulus and checks
=============================  ====================================================================================
``+test=workload +seed=1``     2,000 lines on both sets with random lengths, tags up to the window edge out of
                               order, credits returned at once. Prints ``FIGURE cycles_per_line`` and the window
                               of the measurement, which is the activity for power. Malformed streams, bit counts
                               of 10 to 15 and ECC cases follow the measured window.
``+test=latency +seed=2``      One line at a time, one and two beats, both sets. Prints ``FIGURE latency_cycles``,
                               the largest latency seen.
``+test=tables +seed=3``       Rewrites of the idle set during traffic, writes to the set in use, a write swept
                               over every cycle around a line's acceptance, a new table in set 1. Each line
                               decodes with a word that the ordering rules of the chapter Interface allow.
``+test=tags +seed=4``         The window filled out of order, tags ahead of, far ahead of and behind the window,
                               duplicates, each followed by a table write to the same set, the window edge and
                               the tag wrap.
``+test=credits +seed=5``      Each channel stalled alone, random stalls, a core reset with 32 credits
                               outstanding, then credits returned from the first active cycle.
``+test=ecc +seed=6``          Every codeword bit corrected in both copies of every lane, check-bit pairs
                               uncorrectable per copy, ``ECC_CORR`` and ``ECC_UNCORR`` per lane.
``+test=registers +seed=7``    Every register and region, write 1 to clear, ``IRQ_ENABLE`` and ``irq``, unmapped
                               addresses and table-window reads, registers across each reset.
``+test=reset_traffic``        From a random start: core reset alone, APB reset alone, both, overlapping in either
                               order, random lengths, in traffic with register reads in the background.
``+test=reset_sweep``          Each reset, and both, at the minimum length, its start swept in 1 ns steps over an
                               APB transfer with a read outstanding, and an access in the first cycle after.
``+test=reset_load``           Two core resets inside a table load, then lines that check every OKAY write in
                               every lane; an APB reset and a core reset on a table write waiting behind a half
                               sent line.
=============================  ====================================================================================

Every run checks each output beat (data, tag, ``err``, ``last``, channel and tag
order), that no beat goes without a credit, and that outputs are low in core
reset. ``+test=reset_traffic`` also takes ``+verilator+rand+reset+2``.

The two figures become ``bench_cycles_per_line`` and ``bench_latency_cycles``,
whose bounds are the goals of the top's limits file.

Sign-off checks
---------------

``signoff run`` checks each level in the groups below. The lane runs first, and
the top's ``levels`` check requires the lane's run at its level to have passed
on the same GDS and RTL.

==========  ===================================================  ===================================================
Group       Checks                                               Notes for this design
==========  ===================================================  ===================================================
function    design, bench, coverage, mutants, gatesim            One bench for both levels. Gate simulation runs
                                                                 all bench runs on the synthesized and final
                                                                 netlists from random and all-ones starts.
logic       size, equiv, rtl, structure, crossings, frozen       The crossings are the schemes listed in the
                                                                 chapter Clocks, resets and test.
timing      corners, parasitics, slack, clocks, electrical,      Both modes, ``func`` and ``shift``, at the slow
            sdc, constrained, exceptions                         and fast corners with 5% OCV. Each exception
                                                                 has a written reason.
layout      placement, macros, grid, routing, antenna, power,    IR drop against each level's share, with the
            ir                                                   workload's activity.
decks       drc, lvs                                             On each level's GDS.
project     lock, rebuilt, levels, goals, faults, record         ``goals`` holds the two bench figures.
==========  ===================================================  ===================================================

CI runs ``signoff run --only lock,design,bench`` on both levels at each
landing, adding mutants from the first landing whose bench passes and coverage
from RTL freeze. It also runs ``signoff run --early`` on each level, the lane
on its placed database and the top on its synthesized netlist, and the flow
through global placement of the lane. ``make signoff`` rebuilds both levels
from a clean checkout and runs the whole command and the checks below outside
CI.

Project checks
--------------

These cover what ``signoff`` does not measure. They run from ``make signoff``,
and the floorplan check also runs in CI.

============================  ========================================================================
Check                         Method
============================  ========================================================================
scan shift                    Simulates the final netlist in ``shift`` with both clocks at 100 MHz,
                              shifts a pattern through each chain (72 at the top, 8 in the lane) and
                              compares it at ``scan_out``. It reports each chain's length, which must
                              be at most 600 flip-flops.
four-state reset              Icarus simulation from an all-unknown state. After each reset alone and
                              both together, at the minimum length, no control output (``in_ready``,
                              ``in_active``, ``in_release``, ``outN_valid``, ``outN_last``,
                              ``outN_err``, ``outN_tag``, ``outN_active``, ``apb_pready``,
                              ``apb_pslverr``, ``irq``, ``scan_out``) may be unknown. The lane runs on
                              its RTL and its netlist. Icarus cannot elaborate the top's RTL (variable
                              indices into packed arrays), so the top runs on its synthesized netlist.
flat timing                   OpenSTA on both levels' final netlists with one flat SPEF, in which each
                              lane's parasitics are joined to the top's at the lane pins, at every
                              corner and mode. It compares each class of path (inside a lane, across
                              the lane boundary, top only) with each level timed alone, and reports the
                              clock arrival at the lanes' and the top's registers.
bump sites                    The bump sites in the top's sign-off configuration are those that
                              ``scripts/bump_sites.tcl`` finds on the top's M9 straps.
withdrawn macro               No instance of ``fakeram_256x64`` in any netlist or GDS.
SLVT share                    At most 25% of the cells of each level are SLVT.
floorplan and scan targets    On the placed design and the flow's settings: lane utilization,
                              channel widths, keep-outs, pin sides, macro orientation, scan chains and
                              routing layers against the chapters Floorplan and Clocks, resets and
                              test.
============================  ========================================================================

Each of these checks is first tried on a bad input, on which it must fail. A
check that cannot run fails.
