Interface
=========

This chapter gives what is seen at the ports and registers of ``fsed_top`` and
``fsed_lane``. It is the reference for verification. The line format, the table
entry and the SEC-DED code are defined in the chapter Line and table format.

Cycle numbers count rising edges of ``clk``. A signal "in cycle n" is the value
sampled at edge n. Constants used below:

======================  =======  =============================================
Name                    Value    Meaning
======================  =======  =============================================
``LANES``               8        decode lanes
``LINE_BUFFERS``        4        line buffers per lane (package ``fsed_pkg``)
``WINDOW``              32       ``8 * LINE_BUFFERS``, the tag window
``TAGS``                64       tag space
``CREDIT_MAX``          32       most credits a receiver may grant per channel
``LANE_CHAINS``         8        scan chains in one lane
``TOP_CHAINS``          8        scan chains of the top's own logic (7 core, 1 APB)
``SCAN_CHAINS``         72       ``LANES * LANE_CHAINS + TOP_CHAINS``
======================  =======  =============================================

Ports of the top
----------------

======================  =====  =======  =========  ======  ==============================================
Port                    Dir    Width    Clock      Edge    Function
======================  =====  =======  =========  ======  ==============================================
``clk``                 in     1        core_clk   south   core clock, 1.0 GHz
``rst_n``               in     1        async      south   core domain reset, active low
``in_valid``            in     1        core_clk   south   a beat is offered
``in_ready``            out    1        core_clk   south   the beat is taken, registered
``in_last``             in     1        core_clk   south   last beat of the line
``in_data``             in     256      core_clk   south   beat data
``in_tag``              in     6        core_clk   south   line tag, first beat only
``in_set``              in     1        core_clk   south   table set, first beat only
``in_len``              in     7        core_clk   south   compressed length in bytes, first beat only
``in_active``           out    1        core_clk   south   core domain out of reset, registered
``in_release``          out    6        core_clk   south   oldest tag not yet released, registered
``out0_valid``          out    1        core_clk   north   output beat valid
``out0_last``           out    1        core_clk   north   second beat of the line
``out0_err``            out    1        core_clk   north   the line has an error
``out0_tag``            out    6        core_clk   north   tag of the line
``out0_data``           out    256      core_clk   north   decoded bytes
``out0_credit``         in     1        core_clk   north   one credit returned
``out0_active``         out    1        core_clk   north   credits are counted, registered
``out1_*``              as     out0     core_clk   north   channel 1 (odd tags), as ``out0_*``
``apb_pclk``            in     1        apb_clk    west    APB clock, 100 MHz
``apb_presetn``         in     1        async      west    APB domain reset, active low
``apb_psel``            in     1        apb_clk    west    APB3
``apb_penable``         in     1        apb_clk    west    APB3
``apb_pwrite``          in     1        apb_clk    west    APB3
``apb_paddr``           in     13       apb_clk    west    byte address
``apb_pwdata``          in     32       apb_clk    west    APB3
``apb_prdata``          out    32       apb_clk    west    APB3
``apb_pready``          out    1        apb_clk    west    APB3
``apb_pslverr``         out    1        apb_clk    west    APB3
``irq``                 out    1        apb_clk    west    interrupt, active high level
``scan_en``             in     1        static     west    scan shift enable
``test_mode``           in     1        static     west    test mode
``scan_in``             in     72       see text   west    scan chain inputs
``scan_out``            out    72       see text   west    scan chain outputs
======================  =====  =======  =========  ======  ==============================================

Every output of the top comes from a flip-flop, except ``scan_out``, which is
the last flip-flop of its chain gated by ``scan_en``. ``scan_out`` is low when
``scan_en`` is low, and ``scan_in`` is ignored while ``scan_en`` is low. Chains 0 to 63 are the lanes' chains (lane ``k``, chain
``j`` is bit ``8k + j``), chains 64 to 70 are clocked by ``clk`` and chain 71 by
``apb_pclk``. In the RTL the chains are not stitched and every ``scan_out`` is
low.

Compressed stream input
-----------------------

A beat is taken in a cycle in which ``in_valid`` and ``in_ready`` are both
high. Once ``in_valid`` is high it must stay high, with every field unchanged,
until the beat is taken. ``in_ready`` comes from a flip-flop and does not depend
on the inputs of the same cycle. It is low while ``in_active`` is low.

A line is one or two beats. ``in_tag``, ``in_set`` and ``in_len`` are read on
the first beat and ignored on the second. ``in_last`` marks the final beat. A
line always ends at its second beat, so a beat after a second beat without
``in_last`` is taken as the first beat of the next line.
Byte ``k`` of the line is ``in_data[8*(k%32)+7 : 8*(k%32)]`` of beat ``k/32``.
Bytes at and above ``in_len`` are ignored.

The sender may send a line with tag ``t`` only while
``(t - r) mod 64 < WINDOW``, where ``r`` is the latest value of ``in_release``
it has seen since ``in_active`` rose, and only after the previous line with tag
``t`` has been released, which the sender sees as ``in_release`` stepping past
``t``. ``in_release`` only moves forward while the core domain is out of reset,
so a value a few cycles old is safe. A line that breaks this rule may be
dropped as a tag error.

``in_active`` is low while the core domain is in reset and rises in the first
cycle in which beats can be taken. While it is low the sender may drop
``in_valid`` without the beat being taken. When it falls, every line not yet
released is lost, a line whose first beat was taken but not its last is abandoned, and
the sender restarts with a first beat and tag 0 onwards once ``in_active`` is
high again. ``in_release`` is 0 after reset.

Line checks
-----------

Each line is checked on its first beat, in this order, when it leaves the input
buffer:

=====================================  =========================================================
Condition                              Outcome
=====================================  =========================================================
tag outside the window, or in use      tag error: every beat of the line is taken and dropped,
                                       ``STATUS.TAG_ERR`` is set, no output is produced
``in_len`` is 0 or above 64            the line is decoded and released with ``err``
``in_len`` above 32, one beat          the line is decoded and released with ``err``
``in_len`` at most 32, two beats       the second beat is taken and ignored, and the line is released
                                       with ``err`` after it
=====================================  =========================================================

A line released with ``err`` has both beats with ``outN_err`` high, and their
data is not defined. The conditions that set ``err`` during decoding are listed
under Line and table format. Each also sets ``STATUS.STREAM_ERR`` or
``STATUS.ECC_UNCORR``.

Output channels
---------------

Lines are released in tag order, starting at tag 0 after reset. Even tags go to
channel 0 and odd tags to channel 1. A released line is two beats on its
channel in consecutive cycles: bytes 0 to 31 with ``outN_last`` low, then bytes
32 to 63 with ``outN_last`` high. Byte ``j`` of a beat is
``outN_data[8*j+7 : 8*j]``. ``outN_tag`` and ``outN_err`` are the same on both
beats. There is no ready signal. Both channels may carry beats in the same
cycle.

A credit is one beat. Each channel has a credit counter that is 0 after reset.
In a cycle in which ``outN_active`` and ``outN_credit`` are both high, the
counter counts one credit up. A line is released only when its channel holds
at least two credits, and its two beats take two. A receiver may hold at most
``CREDIT_MAX`` credits outstanding. ``outN_active`` is low while the core
domain is in reset and rises in the first cycle in which credits are counted.
When it falls the receiver takes back every outstanding credit, and it may
return credits again from the cycle in which ``outN_active`` is high. A line
whose first beat was sent but not its second when ``outN_active`` fell is lost,
and the receiver discards that beat.

``in_release`` steps from tag ``t`` to ``t + 1`` (mod 64) after tag ``t`` is
chosen for release. A tag that was never sent is waited for, so the sender
must send every tag in turn. Without contention the first
output beat is valid at most 43 cycles after the edge at which the last input
beat was taken (42 in the design).

Where requests meet
-------------------

=============================================================  ==========================================================
Case                                                           Outcome
=============================================================  ==========================================================
table write to set *s*, lines of set *s* accepted and not      the write waits until every such line has ended decoding;
done                                                           lines of set *s* not yet accepted wait for the write
table write to set *s*, lines of set *s* behind a held line    they wait in order; lines are never reordered at the input
table write to set *s*, lines of the other set                 the write does not wait for them; lines of the other set
                                                               queued behind a held line wait with it
table write between the two beats of a line of set *s*         the line was accepted at its first beat, so the write waits
                                                               for it; the second beat is never held by the write
two lines to release from one lane                             the second waits until the first's two beats are read
both channels in one cycle                                     allowed, from two different lanes
a line at the input during core reset                          ``in_ready`` is low; a partial line is abandoned
APB transfer while the core domain is in reset                 completes at once with ``apb_pslverr``, no effect
APB transfer in flight when the core reset arrives             completes with ``apb_pslverr``, or with OKAY if the core
                                                               carried it out before its reset took effect; after
                                                               ``apb_pslverr`` it may or may not have been carried out
APB reset during a transfer                                    the transfer is abandoned; a table write not yet carried out
                                                               is cancelled; the first transfer after reset is carried
                                                               out once, with its own address and data
two table writes                                               carried out in APB order
=============================================================  ==========================================================

A line is accepted when its first beat leaves the input buffer, which is where
the table-write hold and the set counts apply. Seen from the ports, a line whose
first beat is taken after a table write's OKAY decodes with the new entry, and a
line whose output began before the write's transfer started decodes with the old
one. For a line in between the order is free, but the line decodes with one
version of the entry for all its symbols.

APB interface
-------------

APB3 with wait states. Every transfer, register or table, completes only when
the core domain has carried it out, so ``apb_pready`` is low for several
``apb_pclk`` cycles. An OKAY write to the table window means the entry is in
every lane. ``apb_paddr[1:0]`` is ignored. ``apb_prdata`` is 0 for writes and
for reads with an error.

===============  ======================  ====================================================
Address          Region                  Access
===============  ======================  ====================================================
0x0000-0x0FFF    registers               below; any other address gives ``apb_pslverr``
0x1000-0x17FF    table set 0             write only, entry ``(paddr - 0x1000) / 4``
0x1800-0x1FFF    table set 1             write only, entry ``(paddr - 0x1800) / 4``
===============  ======================  ====================================================

A read of the table window completes with ``apb_pslverr`` and no effect.

Table write data:

=========  ============  =====================================
Bits       Field         Meaning
=========  ============  =====================================
7:0        symbol        decoded byte
11:8       nbits         bits read for the next state, 0 to 9
20:12      baseline      next-state baseline
31:21      unused        ignored
=========  ============  =====================================

The core computes the 27-bit codeword, XORs it with ``ECC_FLIP`` and writes it
to both copies of the set in every lane.

Registers:

=======  ===============  ======  ===========  ==========================================================
Offset   Name             Access  Reset        Bits
=======  ===============  ======  ===========  ==========================================================
0x000    ``ID``           RO      0x46534544   constant
0x004    ``CONFIG``       RO      see text     [3:0] ``LINE_BUFFERS``, [7:4] ``LANES``, [15:8] ``WINDOW``
0x008    ``STATUS``       RW1C    0            [0] TAG_ERR, [1] ECC_CORR, [2] ECC_UNCORR, [3] STREAM_ERR
0x00C    ``IRQ_ENABLE``   RW      0            [3:0], one per ``STATUS`` bit
0x010    ``ECC_FLIP``     RW      0            [26:0] mask XORed into each table codeword written
0x014    ``LINES``        RO      0            [31:0] lines released, wraps
0x018    ``RELEASE``      RO      0            [5:0] the release pointer
0x01C    ``ECC_COUNT``    see     0            [15:0] ``COUNT``, [23:16] ``LANE_MAP``, [25:24] ``SET_MAP``,
                          below                from release 1.1
=======  ===============  ======  ===========  ==========================================================

``CONFIG`` reads 0x00002084 with ``LINE_BUFFERS`` of 4. A write to a
read-only register completes with OKAY and has no effect. ``STATUS`` bits are set
by events in the core domain and cleared by writing 1. A write of 1 to a bit
in the same cycle as a new event leaves it set. Unused bits read 0 and ignore
writes. ``irq`` is high while ``STATUS & IRQ_ENABLE`` is not 0, after two to
three ``apb_pclk`` cycles of synchronization. The core domain registers reset
with ``rst_n``.

===========  ============================================================
Bit          Set by
===========  ============================================================
TAG_ERR      a line dropped for a tag error
ECC_CORR     a table entry read with one bit in error, corrected
ECC_UNCORR   a table entry read with an error that cannot be corrected
STREAM_ERR   a line released with ``err`` for a length or stream fault
===========  ============================================================

Corrected-read count
--------------------

``ECC_COUNT`` exists from release 1.1. In release 1.0 offset 0x01C is outside
the register map and completes with ``apb_pslverr``. It lets firmware decide
when to rewrite a table set whose entries keep returning corrected reads.

=======  ============  ===========================  ==================================================
Bits     Field         Access                       Meaning
=======  ============  ===========================  ==================================================
15:0     ``COUNT``     read, write subtracts        lane-cycles with a corrected read, saturating
23:16    ``LANE_MAP``  read, write 1 to clear       bit ``k``: lane ``k`` read a corrected entry
25:24    ``SET_MAP``   read, write 1 to clear       bit ``s``: a line of table set ``s`` read one
31:26    unused        read 0                       writes ignored
=======  ============  ===========================  ==================================================

A lane reads two table entries in each step of a line. In each cycle ``COUNT``
adds the number of lanes whose step read at least one corrected entry, so a
step whose two entries are both corrected counts once, and the eight lanes add
up to 8 in one cycle. For one line the count is the number of its steps in
which the entry read for either of its two bytes is corrected. ``COUNT`` stops
at 0xFFFF.

A write to ``ECC_COUNT`` subtracts ``pwdata[15:0]`` from ``COUNT``, floored at
0, and in the same cycle clears each ``LANE_MAP`` and ``SET_MAP`` bit written
with 1. Corrections of the cycle in which the write is carried out are added
after the subtraction, and set their map bits whatever the write, so a write
loses none of them. Firmware clears the register by writing back the value that
it read: what was read is removed, and corrections that arrived between the
read and the write stay counted. Writing 0xFFFF to ``COUNT`` clears it
whatever its value.

A line's corrected read sets the ``SET_MAP`` bit of the set given by the line's
``in_set``. ``COUNT``, ``LANE_MAP`` and ``SET_MAP`` follow ``STATUS.ECC_CORR``
by exactly one cycle: a corrected read that sets ``STATUS.ECC_CORR`` at edge
``n`` is counted, and sets its map bits, at edge ``n + 1``. An APB read of
``ECC_COUNT`` therefore never shows the count behind a ``STATUS.ECC_CORR`` that
was read earlier. ``ECC_COUNT`` returns to 0 with ``rst_n`` and is not affected
by ``apb_presetn``.

Lines are given to lanes in turn. After a core reset the first line accepted
goes to lane 0, and each later line to the next lane above the previous one,
wrapping from lane 7 to lane 0, that has a free ingress entry and a free line
buffer. With lanes free, lines 0 to 7 after a core reset decode in lanes 0 to 7.

Resets and clocks
-----------------

``clk`` and ``apb_pclk`` are asynchronous. Each reset port goes through a
two-stage synchronizer in its own domain, so a reset takes effect two to four
cycles after the port falls and ends two to four cycles after it rises. In
``test_mode`` each synchronized reset is replaced by its port.

Each reset must be held low for at least 4 ``apb_pclk`` periods (40 ``clk``
cycles). The two resets may be asserted alone, together or overlapping, in any
order and in any cycle of an APB transfer.

==================  ===================================================================
Reset               Effect
==================  ===================================================================
``rst_n``           Core domain: input buffer, dispatch, lanes' pipelines, scoreboard,
                    credits, registers and counts return to reset values. Table
                    contents are kept. ``in_ready``, ``in_active``, both
                    ``outN_valid`` and both ``outN_active`` are low.
``apb_presetn``     APB bridge: ``apb_pready`` and ``apb_pslverr`` low, ``irq`` low.
                    The core cancels a table write that it has not carried out.
                    Lines in flight are not affected.
==================  ===================================================================

During a reset of either domain the APB port accepts no transfer
(``apb_pready`` stays low during ``apb_presetn`` and a transfer completes with
``apb_pslverr`` while the core domain is in reset). The bridge sees the core
domain through a synchronizer, so after ``rst_n`` rises transfers still
complete with ``apb_pslverr`` for up to 4 ``apb_pclk`` cycles. The first
transfer that starts after that, and the first transfer after ``apb_presetn``
rises, are carried out normally, and so is the first beat offered after
``in_active`` rises. A transfer still waiting when the bridge leaves its reset
is the first transfer after it.

Modes
-----

=========  ========  ============  =============  ===============
Mode       ``clk``   ``apb_pclk``  ``scan_en``    ``test_mode``
=========  ========  ============  =============  ===============
``func``   1.0 GHz   100 MHz       0              0
``shift``  100 MHz   100 MHz       1              1
=========  ========  ============  =============  ===============

Ports of the lane
-----------------

``fsed_lane`` has no parameter. All its ports are on its south edge and are
clocked by ``clk``. Every input is captured by a flip-flop and every output
comes from one, except ``rd_valid``, ``rd_buf`` and ``rd_beat``, which steer the
read multiplexer ahead of the read data register.

=================  =====  =====  ================================================================
Port               Dir    Width  Function
=================  =====  =====  ================================================================
``clk``            in     1      core clock
``rst_n``          in     1      synchronous reset, synchronized by the top
``scan_en``        in     1      scan shift enable, clock gate test enable
``test_mode``      in     1      test mode
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs, low in the RTL
``bc_valid``       in     1      a beat is on the broadcast bus
``bc_sel``         in     1      the beat is for this lane
``bc_beat``        in     1      0 for the first beat of a line, 1 for the second
``bc_last``        in     1      last beat of the line
``bc_data``        in     256    beat data
``bc_len``         in     7      compressed length, first beat
``bc_set``         in     1      table set, first beat
``bc_buf``         in     2      reserved line buffer, first beat
``bc_err``         in     1      header error found by the top, first beat
``tw_valid``       in     1      table write
``tw_set``         in     1      table set of the write
``tw_index``       in     9      entry
``tw_data``        in     27     codeword
``rd_valid``       in     1      read one beat of a line buffer
``rd_buf``         in     2      line buffer to read
``rd_beat``        in     1      beat to read
``rd_data``        out    256    read data, in the cycle after the request; 0 when not read
``st_done``        out    1      a line has ended decoding, one cycle
``st_buf``         out    2      its line buffer
``st_err_ecc``     out    1      the line read an uncorrectable entry
``st_err_stream``  out    1      the line is malformed (stream or header)
``st_ecc_corr``    out    1      one or more corrected entries this cycle
``st_ecc_uncorr``  out    1      one or more uncorrectable entries this cycle
=================  =====  =====  ================================================================

A line's beats arrive in order, each in one cycle with ``bc_valid`` and
``bc_sel`` high; a second beat follows its first within any number of cycles,
and no beat of another line comes between them. The top sends a line only to a
lane with a free ingress entry and an unreserved line buffer, at most two lines
are in a lane's ingress entries, and the lane decodes them in arrival order.
The last beat is captured at edge n, and ``st_done`` is high in cycle n + 36.
A lane is busy for 35 cycles a line when lines follow back to back.

The buffer of a line is written while the line decodes, and it is read only
after ``st_done``. A buffer is reused only after both beats have been read.
A table write reaches a set's macros in the cycle after ``tw_valid``. The top
never issues a write to a set while a line of that set is in the lane.
