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
run that hangs.

=============================  ====================================================================================
Run                            Stimulus and checks
=============================  ====================================================================================
``+test=workload +seed=1``     2,000 lines on both sets with random lengths, in the return order, held reads and
                               credit gaps of the section Workload. Prints ``FIGURE cycles_per_line`` and the
                               window of the measurement, which is the activity for power. Malformed streams, bit
                               counts of 10 to 15 and ECC cases follow the measured window, with prompt credits.
``+test=latency +seed=2``      64 lines, one at a time, so that each lane and channel gets a line of one and of
                               two beats in each set. Prints ``FIGURE latency_cycles``, the largest latency seen,
                               where it occurred, and the worst of each combination. A line above the
                               specification's 43 cycles, or a combination without a line, fails.
``+test=tables +seed=3``       Rewrites of the idle set during traffic, writes to the set in use, a write swept
                               over every cycle around a line's acceptance, a new table in set 1, and a write
                               behind a lone line of its set in every lane and buffer. Each line decodes with a
                               word that the ordering rules of the chapter Interface allow.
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
``+test=corners +seed=11``     Cases that the other runs do not reach. Table N in set 1 with each partner entry
                               without address bit 7 written after it, then N lines through every lane. One entry
                               of each bit count of table N stored with one bit of its count field flipped, for
                               each of the four bits, read through each copy in every lane. 48 fills of the tag
                               window, eight lines at a time, that put every tag in every lane with buffers 1 and
                               2. Each reset with ``test_mode`` high, where it must act one edge after its port.
``+test=short +seed=12``       Lines of 5 to 10 bytes, 16 of each length, from a table in which 0x00 holds 62 of 64
                               states, so that the end marker and the first window fall in the second or third word
                               of the ingress entry. For each stream bit and value, some line of a length holds
                               that value and decodes otherwise in the model with the bit flipped, wherever any
                               line drawn for that length does. Each line is sent four times into an empty block,
                               through four lanes, once for each ingress entry and table set. Release 1.0 only,
                               since ``signoff`` allows twelve runs and release 1.1 already has twelve.
``+test=ecc_count +seed=11``   Release 1.1 only (see below).
=============================  ====================================================================================

Every run checks each output beat (data, tag, ``err``, ``last``, channel and tag
order), that no beat goes without a credit, and that outputs are low in core
reset. ``+test=reset_traffic`` also takes ``+verilator+rand+reset+2``.

The write behind a lone line is started in an idle block, where the line leaves
the input buffer at the edge after its first beat and is counted in its set
before the write reaches the core. The line must therefore decode with the old
word of an entry that it reads near its end, and the write must not complete
before edge 41 of the line (chapter Architecture, section Table writes). Each
of the two passes sends its oldest tag last, so the 32 lines take every buffer
of every lane. The sender holds each line's header on the idle cycles after it
and the sets alternate, so the header in the cycle before a line's first beat
names the other set.

In the latency run, a line alone in the block goes to the next lane in
round-robin order, so the testbench numbers the lanes in the order of dispatch
since the core reset. The chapter Architecture does not fix the first lane after
reset. The testbench takes it as lane 0, which is where the RTL sends it (the
last choice resets to lane 7), because no port shows which lane decoded a line.
Lines sent one at a time in tag order keep tag and lane in step, so lanes 0, 2,
4 and 6 would only ever release on channel 0. Two parked lines break the step.
Each is sent with the tag 16 places ahead of the next one, takes a lane without
taking the next tag, and waits done in the scoreboard until the pointer reaches
it. The 16 lines in between therefore meet the other channel on every lane. A
parked line is not timed and delays no other line. At seed 2 every one of the 64
combinations of lane, channel, length and set gives 42 cycles, the latency of
the chapter Architecture, section Pipeline and latency.

The two figures become ``bench_cycles_per_line`` and ``bench_latency_cycles``,
whose bounds are the goals of the top's limits file.

Gate simulation and mutants repeat every run, so sign-off aims at 40 s for all
of them. The ten runs of release 1.0 simulate 300 us together, and the simulator covers about
10 us of it each second on a free core, less on a busy machine. APB transfers
take most of the time, because each one waits for the core and a table write
takes about 60 ns. The workload run writes all of table A and half of set 1 for
its error lines, the reset sweep makes five transfers in each of its 195 steps,
and the ECC run rewrites entries for each codeword bit. The times below are
from one sign-off run of the top, with other jobs loading the machine to about
10 on 15 cores.

=========================  =========  =========
Run                        Simulated  Wall time
=========================  =========  =========
``workload``               83 us      9.9 s
``reset_sweep``            64 us      6.0 s
``tables``                 40 us      5.0 s
``ecc``                    34 us      5.0 s
``registers``              17 us      2.5 s
``tags``                   16 us      1.8 s
``reset_traffic``          13 us      2.3 s
``latency``                11 us      1.4 s
``credits``                11 us      1.4 s
``reset_load``             11 us      1.3 s
All                        300 us     36.5 s
=========================  =========  =========

The run ``corners`` adds 25 us (2.4 s, with two other sign-off runs beside it,
where the eleven runs took 30.8 s), and ``ecc_count`` 26 us (2.6 s, where the
twelve runs of release 1.1 took 35.6 s at a load of about 12). The run ``short``
adds 11 us (1.1 to 1.2 s in sign-off runs of the lane and the top at a load of
about 9), most of it the table load of both sets.

Workload
--------

The workload run measures the sustained rate. It sends 2,000 lines of both
table sets and divides the cycles from the first line taken to the last beat
out by 2,000. The lines come back in the order in which a DRAM scheduler
returns reads rather than in tag order, and each output channel ends at a
receiver that returns credits only as it drains. Every line is checked for
data, order and status as in the other runs.

========================  ==========================================================================
Item                      Severity
========================  ==========================================================================
Order                     Each tag in the window is given a rank of its own sequence number plus a
                          random 0 to 64, and the tag with the lowest rank is sent first. Tags
                          therefore arrive out of order across the whole window at every
                          ``LINE_BUFFERS``.
Held reads                One read in every 32, at a place in each block of 32 drawn from the seed,
                          comes back 104 cycles (X) after its tag enters the window as the sender
                          sees ``in_release``, and is sent before any other read that is back.
Receiver                  8 credits on each channel. The receiver drains one beat per cycle and
                          returns a credit for each beat drained.
Credit gaps               Each channel's receiver stops draining for 40 cycles. The next gap
                          starts 128 to 384 cycles after the last one ends, drawn independently
                          for each channel.
========================  ==========================================================================

The severity is set by the requirements, which give one line per 6 cycles at
``LINE_BUFFERS`` = 2 under reorder stalls. The credit gaps add little to it.
At the specification's rate a channel takes one beat every 5 cycles, so its 8
credits last the 40 cycles of a gap, and runs with the gaps alone give the same
figure as runs with prompt credits (4.40, 4.50 and 4.48 cycles a line at two,
three and four buffers). The gaps cost time only in the burst of releases that
follows a held read, where they add 0.07, 0.10 and 0.11 cycles a line.

The held reads set the figure. The W - 1 tags ahead of a held read in the
window (W = 8 x ``LINE_BUFFERS``) release in about 4.375 (W - 1) cycles at full
decode rate, and the held line is released about 41 cycles after it is sent,
which is the buffer hold time of the chapter Architecture, section Line
buffers. The release pointer therefore waits at the held tag for about

    S = X + 41 - 4.375 (8 x ``LINE_BUFFERS`` - 1)

cycles, which is X - 25 at two buffers, X - 60 at three and X - 95 at four.
These thresholds are within 4 cycles of the late releases that the chapter
Architecture, section Line buffers, allows at full decode rate. A sweep of X
from 40 to 120 cycles at two buffers, with the credit gaps in place, showed a
loss of about 0.65 S cycles for each held read. The rate is then

    cycles per line = c0 + 0.65 S / 32

where c0 is the rate without held reads (4.40, 4.49 and 4.50 cycles at two,
three and four buffers). One line per 6 cycles at two buffers needs 0.65 S =
1.6 x 32 = 51 cycles, so S = 79 and X = 104.

The figures below are for seed 1 and, for the spread, seeds 1 to 5. The runs
at two and three buffers use copies of ``rtl/`` in which only ``LINE_BUFFERS``
of ``fsed_pkg`` is changed. Each bench is built as the sign-off bench builds it
(Verilator 5.046 with ``--timing``, the same model of ``fakeram7_256x32``, the
RTL and ``tb/fsed_tb.sv``) and run from the project root with

    bench +verilator+seed+1 +test=workload +seed=1 +period_ns=1

==================  ==========  =========  ================  ============
``LINE_BUFFERS``    ``WINDOW``  Derived    Measured, seed 1  Seeds 1 to 5
==================  ==========  =========  ================  ============
2                   16          6.01       5.987             5.95 to 6.04
3                   24          5.39       5.271             5.13 to 5.27
4 (the design)      32          4.69       4.775             4.68 to 4.78
==================  ==========  =========  ================  ============

At four buffers, the value in ``fsed_pkg``, the rate meets the specification's
5.0 cycles a line. Three buffers miss it under this workload, so four is the
only value of the three that the sizing rule of the chapter Architecture,
section Line buffers, admits. The plusargs ``+hold_every``, ``+hold_cycles``,
``+reorder``, ``+receiver_depth``, ``+gap_cycles`` and ``+gap_every`` change the
items of the table above, for sweeps such as the one that gave the factor 0.65.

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

Mutants
~~~~~~~

Each level is checked with the default draw and with the draws of seeds 7 and 13.

=====  =========  ==========  ==========  ==========================================================
Level  Draw       All         Control     Survivors
=====  =========  ==========  ==========  ==========================================================
top    default    29 of 30    20 of 20    ``u_lane0.u_ingress.err1`` stuck at 0
top    seed 7     29 of 30    20 of 20    load condition of ``u_apb_bridge.request_addr``
top    seed 13    30 of 30    20 of 20    none
lane   default    30 of 30    20 of 20    none
lane   seed 7     28 of 30    20 of 20    ``st_err_ecc`` outside ``st_done``, shift of the bit reader
                                          in idle cycles
lane   seed 13    30 of 30    18 of 20    enable of ``u_ram_s0ae`` and ``u_ram_s1ae`` on odd reads
=====  =========  ==========  ==========  ==========================================================

The figures are from ``signoff run CONFIG --only lock,design,bench,mutants,coverage``
with ``--seed 7``, ``--seed 13`` or neither. Before the run ``corners`` was added,
the top's seed 7 draw caught 27 of 30 and its seed 13 draw 28 of 30, and the lane's
seed 7 draw caught 28 of 30. Before the run ``short`` was added, the lane's seed 13
draw caught 29 of 30. The top's rows for seeds 7 and 13 are from runs without it.

No port of the top can show ``err1`` of ``u_lane0.u_ingress`` stuck at 0. The flag
holds the ``bc_err`` sent with the line's first beat, which is the input buffer's
header check. The scoreboard takes the same header check into the tag's stream error
bit when it allocates the tag, and the lane's ``st_err_stream`` can only set that bit,
not clear it. A line with a header fault therefore carries ``err`` from its allocation
on, whatever its lane reports, and for every other line the flag is 0. Nothing else
reads ``st_err_stream``, and ``outN_err``, ``STATUS.STREAM_ERR``, ``apb_prdata`` and
``irq`` all follow the scoreboard's bit. The stimulus is present, since the workload
run sends sixteen header-fault lines in a row through both ingress entries of every
lane. The masking follows from the RTL and has not been proved.

No APB sequence can expose the bridge mutant that loads ``request_addr``,
``request_wdata`` and ``request_write`` at every ``apb_pclk`` edge with
``acknowledge_seen`` low. The core reads the three registers once a transfer, when
its request synchronizer first shows the request high, which is two or three ``clk``
edges after ``request`` rises. Both designs load the same bus values at the edge at
which ``request`` rises, and the mutant's first extra load comes one ``apb_pclk``
period later. At the specified clocks the core has therefore taken its copy before
the registers can differ. This holds even for a master that changes the address or
data in a wait state, which APB forbids. Only such a master together with a core
clock below about three times the APB clock would show the fault.

The two lane survivors of seed 7 are not visible at the top's ports. With
``final_step`` stuck at 1, ``st_err_ecc`` stays high from an uncorrectable read to
the next line's load, but it is the same in every cycle with ``st_done``, and the
top reads it only in the scoreboard under ``st_done`` of the same lane and a match
of its buffer. A bench of the lane alone, which checks ``st_err_ecc`` low without
``st_done``, would catch it. The bit reader mutant updates the window, its count,
the refill select and the position in idle cycles. While idle, ``step`` is 0, so no
table read, byte write or status depends on them, and the ingress takes its words
from the entry's own select. The only way out of idle is a load, which takes
priority and sets all four registers again. The mutant therefore changes only the
address pins of disabled macros. Sign-off proved the same condition on the position
register equivalent in the top's seed 13 draw.

In the lane's seed 13 draw, the even bank of copy A enabled on odd reads
(``fsed_tables``, ``ce_s0ae`` and ``ce_s1ae``) only adds a read. The top never
writes a set while a line of that set is in the lane, and ``word_a`` selects the odd
bank, so no output uses the read.

``line0[53]`` stuck at 1 in ``last_word0`` of the ingress, drawn by seed 13 in the
lane, reaches the window or the end marker only for lines of 7 or 8 bytes. Only the
run ``short`` sends such lines, and it catches the mutant. The same fault put by
hand into a copy of the RTL fails that run at its first line of 7 bytes (``err 1,
expected 0``), while the other eleven runs pass.

Coverage
~~~~~~~~

The top reaches 99.7% of its lines and 99.6% of its branches, and the lane 100% of
both. The branch of ``fsed_regs`` for a request that falls in ``EXECUTE`` (lines 137
and 138) is not reachable at the specified clocks. ``EXECUTE`` lasts one cycle and
follows the first cycle in which the core sees the request. ``request`` is a register
of ``apb_clk`` and is held for at least one period of 10 ns, so the core sees it for
at least nine cycles. The branch needs an ``apb_pclk`` period of about two ``clk``
periods, which only the ``shift`` mode has, and there no functional transfer exists.

Release 1.1
~~~~~~~~~~~

The ECO's bench is the released one with ``eco/ecc_count/tb.patch`` applied,
and it runs on the patched RTL in ``build/eco_ecc_count/src``. The reference
model counts a line's corrected reads as the lanes report them, in lane-cycles:
``corrected_steps`` gives the number of steps in which the entry read for
either of the step's two bytes is corrected, so one line with every entry
flipped counts 32 and not 64. ``tests/gen_cases.py`` writes the count of every
line under two sets of flips into ``tests/cases/ecc_count.hex``, and the bench
recomputes each count from the entries that the model recorded and fails on a
mismatch.

``+test=ecc_count`` checks the register against the model and the chapter
Interface, section Corrected-read count:

- a count over 240 random lines of both sets with single-bit flips in set 0
  only, exactly the model's sum, with ``SET_MAP`` 01;
- the lane map after a core reset, with a corrected line walked through lanes
  0 to 7 in the stated dispatch order, and the set map with the flips moved
  to set 1;
- write 1 to clear, the unused bits and the floor at 0 at a quiet point;
- a read written back during a burst of 480 lines, and three more writes there,
  with corrections in every cycle by construction (at least 16 lines in
  flight), after which the count is the total less what was written;
- saturation at 0xFFFF, with no wrap, then a write of 0xFFFF to clear it;
- a clearing write swept over one lone line, which finds the write in the
  cycle of the line's last correction: the count is then exactly 1, with the
  line's lane and set bits set;
- the lag, by two timed probes: ``STATUS.ECC_CORR`` sees the line exactly one
  cycle before ``ECC_COUNT`` does, which rests on both reads being carried out
  at the same cycle of their transfers;
- ``rst_n`` alone in mid-count, read in the first transfer that the chapter
  says is carried out after it, and ``apb_presetn`` alone, quiet and in
  traffic, which leaves the register as it was.

``+test=registers`` reads 0x01C as ``ECC_COUNT`` instead of a hole (0x03C
takes its place among the holes). On the unpatched RTL, that run and
``ecc_count`` fail at the first read of the register, as they should
(``read of ECC_COUNT after reset: result 1``), and the other runs pass. Not
tested: both resets together in mid-count, and one pair of faults together (a
clearing write that wins over its cycle's events on the maps, with the
corrections added before the floored subtraction), whose effects cancel in the
sweep. Either fault alone fails it.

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
                              its RTL and its netlist, the top on its RTL. Icarus cannot elaborate
                              ``fsed_dispatch`` and ``fsed_output`` (assignments through variable
                              indices into packed arrays of arrays), so these two run as Yosys
                              elaborates their RTL (``read_slang`` and ``proc``, nothing mapped) and
                              every other module as written. In those two an unknown select makes
                              every differing bit unknown, as in a netlist. The top also runs on its
                              synthesized netlist.
flat timing                   OpenSTA on both levels' final netlists with one flat SPEF, in which each
                              lane's parasitics are joined to the top's at the lane pins, at every
                              corner and mode. It compares each class of path (inside a lane, across
                              the lane boundary, top only) with each level timed alone, and reports the
                              clock arrival at the lanes' and the top's registers. Port budgets count
                              from the registers that the top's own session chose, since the mean
                              clock arrival over the lanes' registers as well would move them. Every
                              class must meet timing and agree with the level's own worst slack within
                              5 ps inside a level and 10 ps across a lane's edge.
clock-path slew               OpenSTA on both levels' final netlists with the flat SPEF of the flat
                              timing check, at SS, TT and FF in ``func`` and ``shift``: the slew at
                              every pin of both clock trees (buffer and inverter pins, clock gates,
                              any multiplexer, the clock pins of registers and macros, and the lanes'
                              own trees behind their clock pins), each against the SDC's
                              ``set_max_transition -clock_path``. It names the worst pin of each
                              clock, corner and mode and fails, naming the pins, where one is over
                              (``make clock-slew``; ``SLEW_TOP`` names the ECO'd top).
bump sites                    The feed points in the top's sign-off configuration are those that
                              ``scripts/bump_sites.tcl`` finds where the bump pads of the chapter
                              Floorplan, section Bumps, overlap the top's M9 straps.
withdrawn macro               No instance of ``fakeram_256x64`` in any netlist or GDS.
SLVT share                    At most 25% of the cells of each level are SLVT.
floorplan and scan targets    On the placed design and the flow's settings: lane utilization,
                              channel widths, keep-outs, pin sides, macro orientation, scan chains and
                              routing layers against the chapters Floorplan and Clocks, resets and
                              test.
============================  ========================================================================

Each of these checks is first tried on a bad input, on which it must fail. A
check that cannot run fails.
