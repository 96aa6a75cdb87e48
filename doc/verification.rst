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

======================  ==============================================  ==================================================
Run                     Stimulus                                        Checked
======================  ==============================================  ==================================================
``+test=workload``      Sustained traffic on both sets at the full      The bytes and order of each line. Prints
                        input rate, tags out of order across the whole  ``FIGURE cycles_per_line`` over the run. Gives the
                        window, credits returned at once.               activity for power.
``+test=latency``       One line at a time into an idle block, with     Prints ``FIGURE latency_cycles``, the largest
                        credits in hand, one- and two-beat lines on     latency seen, checked against the chapter
                        both channels.                                  Interface.
``+test=tables``        Table writes to a set in each cycle around a    Each line decodes with the old or the new entry as
                        line's first beat, between the two beats of a   the ordering rules allow. Each OKAY write is in
                        line, and while the other set decodes.          all lanes. Writes are carried out in order.
``+test=ecc``           ``ECC_FLIP`` with one- and two-bit masks while  Corrected lines decode right and set ``ECC_CORR``
                        chosen entries are written, check bits and      on each read. Uncorrectable lines come out with
                        ``c[0]`` included.                              ``err`` and set ``ECC_UNCORR``. ``irq`` follows
                                                                        ``IRQ_ENABLE``.
``+test=malformed``     Each stream fault of the chapter Line and       Both beats carry ``err``, ``STREAM_ERR`` is set,
                        table format and each header fault of the line  and the lines around them are unaffected.
                        checks.
``+test=tags``          The window filled out of order, a duplicate     Dropped lines give no output and set ``TAG_ERR``.
                        tag, a tag outside the window, and a table      The table write after a dropped line completes.
                        write to the set of a dropped line.             The release order is kept.
``+test=credits``       Credits returned in the first cycle of          No beat without a credit. Lines are released as
                        ``outN_active``, slowly on one channel, and up  soon as two credits are held. Both channels carry
                        to ``CREDIT_MAX`` outstanding.                  beats in one cycle.
``+test=core_reset``    Core reset alone at the minimum length, in      Outputs low in reset, the sender's restart rule,
                        mid-traffic, during a table load with credits   each OKAY write in all lanes, ``apb_pslverr`` for
                        outstanding, and in each cycle of an APB        transfers caught by the reset, credits taken back,
                        transfer. A beat and an APB access in the       and the first access after the reset.
                        first cycle after.
``+test=apb_reset``     APB reset alone at the minimum length in each   A waiting write is cancelled, no transfer is
                        cycle of a transfer, with a read outstanding    repeated or invented, the first transfer after is
                        and with a table write waiting on a set in      carried out once with its address and data, and
                        use.                                            lines continue.
``+test=resets``        Both resets together and overlapping in either  As for the two runs above, and the block returns
                        order, at the minimum length, from a random     to idle.
                        point in traffic and in each cycle of a
                        transfer.
``+test=regs``          All registers and address regions.              Reset values, access types, RW1C with an event in
                                                                        the same cycle, unused bits, ``apb_pslverr`` on
                                                                        unmapped addresses and table reads, ``CONFIG``,
                                                                        ``LINES`` and ``RELEASE``.
======================  ==============================================  ==================================================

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
four-state reset              Icarus simulation of the netlist from an all-unknown state. After each
                              reset alone and both together, at the minimum length, no control output
                              (``in_ready``, ``in_active``, ``in_release``, ``outN_valid``,
                              ``outN_last``, ``outN_err``, ``outN_tag``, ``outN_active``,
                              ``apb_pready``, ``apb_pslverr``, ``irq``, ``scan_out``) may be unknown.
flat timing                   OpenSTA on both levels' final netlists and parasitics together, in both
                              modes, for the paths across the lane boundary and the lane clock's
                              insertion delay.
withdrawn macro               No instance of ``fakeram_256x64`` in any netlist or GDS.
SLVT share                    At most 25% of the cells of each level are SLVT.
floorplan and scan targets    On the placed design and the flow's settings: lane utilization,
                              channel widths, keep-outs, pin sides, macro orientation, scan chains and
                              routing layers against the chapters Floorplan and Clocks, resets and
                              test.
============================  ========================================================================

Each of these checks is first tried on a bad input, on which it must fail. A
check that cannot run fails.
