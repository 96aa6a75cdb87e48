Architecture
============

A line enters the top on the south edge, waits in a small input buffer, and is
broadcast to all eight lanes with a select for the lane that will decode it.
The lane decodes the line into one of its line buffers and reports the end of
decoding. The top's scoreboard releases lines in tag order. For each released
line the top reads the two beats out of the lane's buffer and sends them on the
channel given by the tag's low bit. Ports, protocols and registers are defined
in the chapter Interface. The line format, the table entry and the SEC-DED code
are defined in the chapter Line and table format.

Units
-----

Units of ``fsed_top``:

=========================  ====================================================================
Unit                       Function
=========================  ====================================================================
Input buffer               Three beat entries behind a registered ``in_ready``, which leaves
                           out the pop of its own cycle to keep the exit checks off its path.
                           At the exit a first beat is held while a table write to its set is
                           waiting, then its tag is checked, and only then is the line
                           counted in its set.
Dispatch                   Chooses the lane one cycle in advance, reserves a line buffer in
                           it, and loads the broadcast register (``bc_*``).
Scoreboard                 64 entries indexed by tag, each with the lane, the buffer, the
                           error flags and the done bit. Holds the release pointer, whose
                           registered copy is the ``in_release`` output.
Release and read control   Releases the line at the pointer when it is done, its channel holds
                           two credits and its lane's read port is free, and issues the two
                           read requests (``rd_*``).
Output path                Two AND-OR chains per channel, the output registers, the credit
                           counters and the ``outN_active`` flags.
Table-write unit           Encodes the entry (SEC-DED, ``ECC_FLIP``), waits until no line of
                           its set is in decode, and drives the table-write bus (``tw_*``).
Registers                  The register file of the chapter Interface, in the core domain.
APB bridge                 APB3 slave in the ``apb_clk`` domain and its side of the four-phase
                           handshake (chapter Clocks, resets and test).
Reset synchronizers        One per domain, plus the bridge's view of the core reset and the
                           ``irq`` synchronizer.
=========================  ====================================================================

Units of ``fsed_lane``:

=========================  ====================================================================
Unit                       Function
=========================  ====================================================================
Ingress entries            Two entries of 512 bits. The next line loads while the current
                           one decodes. An entry is in use until its line ends decoding.
Bit reader                 Finds the end marker, holds a 64-bit window of the stream and
                           refills it 32 bits at a time from the ingress entry.
Table memories             ``u_tables``: eight macros, the bank and set multiplexers and one
                           SEC-DED decoder per copy (stage 1 of the state update).
State update               Two state pairs in alternate cycles: bit-field extraction, baseline
                           add and the address multiplexers (stage 2).
Line buffers               ``LINE_BUFFERS`` buffers of 64 bytes, written two bytes per cycle,
                           with a clock gate on each byte pair.
Read port                  A multiplexer over the buffers' beats, steered by ``rd_*``, into
                           the ``rd_data`` register.
Status                     ``st_done`` with the buffer and error flags, and the ECC event
                           pulses.
=========================  ====================================================================

Signals from the top to the lanes leave the top from flip-flops. The lane
captures each input in a flip-flop and drives each output from one, except for
the read request, which steers the read multiplexer ahead of the read data
register.

Pipeline and latency
--------------------

Edges are counted from the edge at which the last input beat of a line is taken
at the port, for a line alone in the block.

=========  ===========================================================================
Edge       Register loaded
=========  ===========================================================================
0          The last beat is written into the input buffer.
1          The beat leaves the input buffer and is loaded into the broadcast register.
2          The chosen lane captures the beat in its ingress entry.
3          The bit reader has found the end marker and loaded the window.
4          The four initial states are extracted. The macros capture the addresses of
           S0 and S1, and those of S2 and S3 one edge later.
5          The stage-1 registers hold the corrected entries of S0 and S1.
6 to 37    Bytes 2j and 2j+1 are written into the line buffer at edge 6 + j, the last
           pair at edge 37. ``st_done`` is loaded at edge 37.
38         The scoreboard samples ``st_done``.
39         The release is decided and the read request for the first beat is loaded.
           The release pointer steps.
40         The lane's ``rd_data`` register holds the first beat.
41         The output register holds the first beat.
42         The receiver samples the first beat.
=========  ===========================================================================

The second beat follows one edge behind the first. The unloaded latency is thus
42 cycles, the value given in the chapter Interface. The input buffer costs one
of them. It is there because ``in_ready`` must come from a flip-flop (see the
chapter Design review).

Rate
----

A lane is busy for 35 cycles a line (edges 3 to 37): one cycle for the window,
one for the initial states, 32 cycles for the 64 symbols in pairs and one for
the stagger between the pairs. When its other ingress entry is loaded, the next
line's window is loaded at edge 38. Eight lanes therefore decode one line per
35 / 8 = 4.375 cycles against the 5.0 required, which leaves 0.625 cycles a
line (12.5%) for credit and reorder stalls. The input takes one beat per cycle,
which is a two-beat line in 2 cycles. The outputs carry one beat per cycle on
each channel.

Line buffers
------------

A line buffer is reserved when the line's first beat leaves the input buffer,
and it is free again once the second beat has been read, about 41 cycles later
for a line released at once. At full decode rate a lane starts a line each 35
cycles, and a buffer is needed again 35 x ``LINE_BUFFERS`` cycles after it was
reserved. A release may therefore be late by 35 x ``LINE_BUFFERS`` - 41 cycles
before the lane stalls, and by 40 x ``LINE_BUFFERS`` - 41 cycles when lines
arrive at the required rate of one line per 5 cycles.

==================  ===========  ====================  ======================
``LINE_BUFFERS``    ``WINDOW``   Late release, full    Late release, one line
                                 decode rate           per 5 cycles
==================  ===========  ====================  ======================
2                   16           29 cycles             39 cycles
3                   24           64 cycles             79 cycles
4                   32           99 cycles             119 cycles
==================  ===========  ====================  ======================

Each buffer adds 512 flip-flops, 32 clock gates and a 256-bit leg of the read
multiplexer to each lane. ``LINE_BUFFERS`` is the sizing parameter of the lane.
It is set after the first synthesis to the value nearest 20,000 lane cells
among the values (2 to 4) whose workload run, with out-of-order tags across the
whole window, meets 5.0 cycles per line. If the chosen lane is still far from
20,000 cells, the cell estimate is corrected and the design is neither padded
nor cut. Only 4 meets the rate (chapter Verification, section Workload), and
the measured counts are given under Cell count. The value stands in the
package ``fsed_pkg``, and ``WINDOW``, ``CONFIG`` and the bench follow it.

Table memories
--------------

A table entry is stored as the 27-bit codeword of the chapter Line and table
format in bits 26 to 0 of a 32-bit macro word, with bits 31 to 27 written as 0.
Entry ``i`` of a copy is at row ``i[8:1]`` of the even bank (``i[0]`` = 0) or
of the odd bank. A set has two copies, A for S0 and S2 and B for S1 and S3, so
each copy serves one read per cycle. A lane holds two sets, which gives eight
macros. Each stands behind the wrapper ``sram_256x32`` (instance ``u_mem``).

=======================  ===  ====  =====  ====================================
Instance                 Set  Copy  Bank   Place (chapter Floorplan)
=======================  ===  ====  =====  ====================================
``u_tables.u_ram_s0ae``  0    A     even   west outer column, north
``u_tables.u_ram_s0ao``  0    A     odd    west outer column, south
``u_tables.u_ram_s1ae``  1    A     even   west inner column, north
``u_tables.u_ram_s1ao``  1    A     odd    west inner column, south
``u_tables.u_ram_s0be``  0    B     even   east outer column, north
``u_tables.u_ram_s0bo``  0    B     odd    east outer column, south
``u_tables.u_ram_s1be``  1    B     even   east inner column, north
``u_tables.u_ram_s1bo``  1    B     odd    east inner column, south
=======================  ===  ====  =====  ====================================

A read enables only the macro that the line's set and the state's low bit
select. The low bit is registered with the address, and it drives the bank
multiplexer in the next cycle. Read data are thus taken only from a macro that
was enabled at the previous edge. A table write enables the macro of bank
``i[0]`` in both copies of its set, in all lanes in the same cycle.

Table writes
------------

The top keeps a count of lines in decode for each set. A line is added to its
set's count when its first beat leaves the input buffer after passing the tag
check, and it is removed when the scoreboard samples its ``st_done``. A table
write waits in the table-write unit until its set's count is zero. While it
waits, a first beat of that set is held at the exit of the input buffer, and
the beats behind it wait too. A second beat is not held, because its line is
already counted.

When the count is zero the unit loads ``tw_*`` at edge w. The lanes capture it
at edge w + 1 and the macros are written at edge w + 2, after which the core
raises its acknowledge. A line let through the exit at edge w or later has its
first table read at edge w + 3 at the earliest. In the other direction, the
last table read of a line is at its edge 35 and the count falls at its edge 38,
so w is at least 39 and the write reaches the macros at edge 41 at the
earliest. No macro therefore sees a read and a write in one cycle. Lines
counted before the write decode with the old entry and lines let through after
it with the new one. One transfer is in flight at a time, and table writes are
therefore carried out in APB order.

Tags and release
----------------

The sender may have ``WINDOW`` = 8 x ``LINE_BUFFERS`` lines outstanding ahead
of the release pointer, which is the number of line buffers in the block. A
line inside the window therefore finds a buffer without waiting for the release
of a younger line, at worst after the few cycles between a release and the read
of its second beat. The pointer is shown on ``in_release`` from a register. The
sender works from a value that is a few cycles old, which is safe because the
pointer only moves forward.

At the exit of the input buffer a first beat is checked against the window and
against its scoreboard entry. A line outside the window, or whose tag is still
in use, is taken from the stream and dropped, ``STATUS.TAG_ERR`` is set, and
the line does not enter its set's count, a lane or the scoreboard. A good line
writes its scoreboard entry (lane, buffer, in use). Each entry in use compares
its own lane and buffer with the ``st_done`` and ``st_buf`` of that lane, and a
match marks it done with the lane's error flags. No two entries in use hold the
same lane and buffer, because a buffer is reserved again only after the second
read of its line, which follows the release that frees the entry. The lane's
status arrives late from across the spine, so it meets only this two-bit
compare and an or over the eight lanes (the RTL freeze section gives the run
that called for it).

The lane is the next one, in round-robin order from the last choice, that has a
free ingress entry and an unreserved buffer. The choice is made a cycle ahead,
and the exit logic only uses it. When no lane qualifies the first beat waits in
the input buffer. The top counts the lines in each lane's ingress entries
(added at dispatch, removed at ``st_done``) and the reserved buffers (added at
dispatch, removed after the second read).

The line at the pointer is released when it is done, its channel (``tag[0]``)
holds at least two credits and its lane is not being read. The top then
requests beat 0 and, one cycle later, beat 1, takes two credits, clears the
entry, adds one to ``LINES`` and steps the pointer. A lane has one read port,
so when the next line to release is in the lane that is being read, it waits
until both reads have been issued. Lines in different lanes are released in
consecutive cycles, and the two channels may carry beats in the same cycle.

Output channels
---------------

Each channel's data path is a 256-bit AND-OR multiplexer over the eight lanes'
``rd_data``, built as two chains along the spine. The west chain takes lanes 0,
4, 1 and 5 and the east chain lanes 3, 7, 2 and 6, and the two meet at the
output register in the middle of the spine. The lane and channel of each
request are registered once more in the top, which makes the select of a chain
stage valid in the cycle in which the lane's ``rd_data`` holds the beat.
``outN_tag``, ``outN_err`` and ``outN_last`` travel in the same register stages
as the request.

Each channel has a credit counter of 0 to ``CREDIT_MAX``. It counts up in a
cycle in which ``outN_active`` and ``outN_credit`` are both high, and falls by
two at a release on that channel. ``outN_active`` is a register that is low in
core reset and rises in the first cycle in which credits are counted.

Timing budgets
--------------

The period is 1000 ps. Less the 30 ps setup uncertainty, 970 ps are left for a
stage, and the 5% OCV derate adds 5% to each sum below. The macro figures come
from a typical-only view (218 ps clock to output and 50 ps setup), with 10%
added. They are estimates until a slow view of the macro exists.

Stage 1 runs from the macro clock to the stage-1 register:

=====================================  ===========
Item                                   Budget (ps)
=====================================  ===========
macro clock to output                  240
bank and set multiplexers              75
SEC-DED decode and correction          260
wire from the channel to the centre    70
setup                                  30
**sum**                                **675**
=====================================  ===========

Stage 2 runs from the stage-1 register to the macro address:

=====================================  ===========
Item                                   Budget (ps)
=====================================  ===========
clock to output                        75
two dependent field selects            300
9-bit add                              185
address multiplexers                   75
wire of up to 100 um to the far copy   70
macro setup                            55
**sum in LVT**                         **760**
=====================================  ===========

With the derate, stage 1 comes to about 709 ps and stage 2 to about 798 ps,
which leaves about 260 ps and 170 ps of the 970 ps. In RVT stage 2 comes to
about 1,050 ps (1,103 ps derated) and fails, so the lane's state path is built
in LVT. SLVT is held to at most 25% of the cells at each level.

The static IR budget is 0.4% in the lane and 1.6% at the top (chapter
Floorplan).

Cell count
----------

The plan estimated 20,000 cells a lane and 15,500 at the top, about 176,000 in
all. The measured counts below replace that estimate. Standard cells are
counted with tie cells and without taps, fill and decap cells, which are listed
apart. The macros are counted apart, and the lane instances are not cells of
the top. Synthesized counts are those of the synthesis reports, and routed
counts those of the final databases of the run records Lane sign-off 2 and Top
routing 4.

=========================  ===========  ========  ========  ============  ======
Level                      Synthesized  Routed    Taps      Fill and      Macros
                                                            decap
=========================  ===========  ========  ========  ============  ======
``fsed_lane``, each        12,321       16,048    2,198     21,982        8
``fsed_top``, own cells    18,627       25,004    3,355     106,953       0
block, 8 lanes and top     117,195      153,388   20,939    282,809       64
=========================  ===========  ========  ========  ============  ======

The lane stays well below its estimate even with ``LINE_BUFFERS`` at 4, the
largest value allowed, because its logic besides the 3,601 flip-flops and 132
clock gates synthesizes to 8,588 cells, about half of the 16,604 estimated in
the chapter Floorplan, section Lane outline. The flow then adds mostly hold
buffers in the lane and repair buffers on the top's long spine and M7 nets,
and the top's synthesized count is over its estimate in part because of the
three-entry input buffer (826 flip-flops) that the design review added.

=====================================  ==========  ==========
Cells the flow adds or removes         Lane        Top
=====================================  ==========  ==========
hold buffers                           2,508       399
clock tree                             701         225
port buffers                           592         942
repair buffers                         833         6,673
tie cells                              40          0
scan buffers and gates of the top      0           24
buffers and tie cells of synthesis     -947        -1,886
**net**                                **+3,727**  **+6,377**
=====================================  ==========  ==========

RTL freeze
----------

The RTL of both levels is frozen. The lane's outline is fixed at 96.228 by
98.28 um (9,457.3 um2) and the top's at 425.142 by 267.03 um (113,525.7 um2),
as derived in the chapter Floorplan. After freeze, an RTL change needs a
reason from a report, a review or a failing test, and the commit that makes it
gives that reason.

One change was made after freeze, in the top only. The routed top missed setup
by 85.4 ps at the slow corner on 177 endpoints (run record top routing 2), all
of them on the path from a lane's ``st_buf`` through the dispatch's
buffer-to-tag table and a compare with all 64 tags into the scoreboard's
``done``, ``err_stream`` and ``err_ecc``. The table was removed, and each
entry now matches its own lane and buffer, as described above. The latency
stays at 42 cycles.
