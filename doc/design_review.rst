Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it (ordinary traffic, resets, errors and
mode changes, budgets, area and pin counts) and reported only faults that
they could show. The last five rows come from a second reading of the plan
and the requirements, in which nothing was run. Each serious finding is covered by
the test or run named in its row.

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - ``LINE_BUFFERS`` chosen by cell count alone. With about 20,600 lane
       cells at 3 buffers and 19,700 at 2, the rule picks 2, which gives one
       line per 6 cycles under reorder stalls against the 5.0 required.
     - serious
     - The value is the one nearest 20,000 cells among those whose workload run
       meets 5.0 cycles per line. Otherwise the cell estimate is corrected.
     - ``+test=workload`` at the chosen value, with out-of-order tags
   * - Tags were assumed to arrive in order, and tags sent as 0, 2 and 1 came
       out in that order. With reordering, 40 younger lines that arrive before
       tag 0 fill all lanes, ``in_ready`` stays low and tag 0 never enters.
     - serious
     - Scoreboard indexed by the line's own tag. Tag window of 8 x
       ``LINE_BUFFERS`` from the oldest unreleased tag. Line buffer reserved at
       dispatch. A duplicate or out-of-window tag is dropped and flagged.
     - the Murphi ordering model (out-of-order arrival), ``+test=workload``
       and ``+test=tags``
   * - Credits returned in the two cycles after ``rst_n`` rises fall inside the
       synchronized reset and are lost, and tag 0 is not released. A core
       reset that the receiver does not share loses all credits.
     - serious
     - Registered ``out0_active`` and ``out1_active``, low in reset. Credits
       are returned only while the channel is active, and all are taken back
       when it falls.
     - ``+test=credits``
   * - Posted table writes were answered OKAY and then dropped from the queue
       by a core reset. In the first cycles of a core reset a posted write was
       also accepted with its logic in reset. The tables survive the reset, so
       a set was left half old and half new and decoded wrong bytes with no
       error flag.
     - serious
     - A transfer completes only after the core has carried it out. A
       transfer caught by a core reset ends with ``apb_pslverr``.
     - ``+test=reset_load``, with each OKAY write checked in all lanes
   * - After a 20 ns core reset the two pointers of each asynchronous FIFO left
       reset 9 ns apart, and the core replayed up to eight stale requests. A
       stale read shifted all later read response by one.
     - serious
     - One transfer in flight, crossing by a four-phase handshake. The core
       acts only on a request that it has seen low since its reset. Each reset
       is held for at least four ``apb_clk`` periods.
     - ``+test=reset_sweep``
   * - A line taken at the input but not yet in its lane was not counted, so a
       table write issued in the next two cycles hit the macro that the line
       was reading. A write waiting between the two beats of a line held the
       second beat while it waited for that same line, which deadlocked.
     - serious
     - Lines are counted per set from their first beat. The hold applies only
       before a first beat.
     - the Murphi ordering model (a write between two beats) and
       ``+test=tables``
   * - A 40 um spine carries about 1,000 horizontal nets beside its middle
       against about 1,030 usable M4 and M6 tracks, with M2 left to the cells'
       pins. The global route overflows.
     - serious
     - A 60 um spine and a top of about 440 by 270 um.
     - the top's global route, with its congestion map
   * - The stage budgets left out clock to output, the wire to the far copy and
       the address multiplexers. Stage 2 came to about 790 ps in LVT and 1,050
       ps in RVT.
     - minor
     - Budgets restated in the chapter Architecture. The lane's state path is
       built in LVT.
     - the lane's placed timing
   * - The ingress entries, line buffers and read port in the 14 um band along
       the lane's south edge came to about 81% density.
     - minor
     - The ingress entries moved to the centre beside the bit reader.
     - the lane's placed timing, with its placement density
   * - A functional ``scan_out`` path from the far lanes came to about 480 ps
       against its 500 ps budget.
     - minor
     - Each ``scan_out`` is gated by ``scan_en`` at the top's pins.
     - ``signoff run --early`` on the top
   * - The sender could not see where the tag window started, so it could not
       tell which tags were safe to send. A tag sent outside the window was
       dropped as a tag error and its line was lost.
     - serious
     - A registered 6-bit ``in_release`` output on the south edge shows the
       release pointer. The sender keeps its tags within the window of the
       latest value that it has seen since ``in_active`` rose.
     - ``+test=tags``, ``+test=workload`` and the Murphi ordering model
   * - After a core reset alone the sender carried on with the stream that it
       had started. The block had forgotten that stream, so a second beat was
       taken as a first beat, the tags no longer started at the release
       pointer's tag 0, and the output hung.
     - serious
     - An ``in_active`` output, low during core reset. When it falls the
       unreleased lines are lost, and the sender restarts with a first beat and
       tag 0 once it rises.
     - ``+test=reset_traffic`` and ``+test=reset_sweep``
   * - A line dropped for a tag error had already been counted in its set. The
       set's count never returned to zero, and the next table write to that set
       waited for ever and held the APB.
     - serious
     - Tags are checked at the exit of the input buffer, before the line is
       counted, so a dropped line does not enter its set's count.
     - ``+test=tags`` and the Murphi ordering model
   * - An APB reset came while a table write waited for its set. The core kept
       the write and issued it later, and its acknowledge completed the first
       transfer after the reset, which reported OKAY without having been
       carried out.
     - serious
     - A table write that the core has not issued is cancelled when the
       synchronized APB request falls.
     - ``+test=reset_load``
   * - Holding a line by its set before it was taken made ``in_ready`` depend
       on ``in_set`` in the same cycle. With 400 ps of input and 400 ps of
       output delay on the south edge and 30 ps of uncertainty, 170 ps were
       left for about 270 um of wire to the spine and back and the set-count
       compare, which cannot fit.
     - serious
     - ``in_ready`` comes from a flip-flop and beats enter an input buffer of
       three entries. The set hold, the tag check and the line count are
       applied at its exit. This adds one cycle, so the unloaded latency is 42
       cycles against the limit of 43.
     - ``signoff run --early`` on the top, ``+test=latency`` and
       ``+test=tables``

Release 1.1 change
------------------

The corrected-read count (``ECC_COUNT``) was reviewed in the same way before it
was built, by one reviewer who had no part in it and was given the
requirements, the interface chapter and the released register file.

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - The ECO's sign-off configuration has no row in the record file, so its
       first ``--release`` run fails the record check, and ``--record`` cannot
       be given with ``--release``.
     - serious
     - A whole ``--record`` run of the ECO's configuration, on a build at the
       release's pinned threads, is committed before the release run.
     - that record run, then the release run
   * - Lines of both sets in flight and an upset in one set's macro: the count
       and the lane map rise, but no field names the set, so firmware must
       rewrite both sets (1,024 writes with both sets' lines held).
     - serious
     - ``SET_MAP``, one bit a table set, set by a corrected read of a line of
       that set. The top gives each lane's corrected read the set of the line
       that the lane decodes.
     - ``+test=ecc_count`` (flips in one set, lines of both sets)
   * - Lane to views 1 h 42, top to final 2 h 08, the ECO at least 21 min and
       its sign-off 1 h 01 already add to 5 h 12 in series, and the runs
       beside them ask for 20 to 24 threads for an hour.
     - serious
     - The release run's schedule is set from the stage times (chapter
       Release 1.1 ECO, section Schedule), and work that needs no top layout
       runs beside the flow.
     - the release run's stage times
   * - Read, then write to clear: the write is carried out about 500 core
       cycles after the read, and up to 8 counts a cycle arriving in between
       are lost.
     - minor
     - A write subtracts the written count, floored at 0. ``LANE_MAP`` and
       ``SET_MAP`` are write 1 to clear, and an event in the same cycle wins.
     - ``+test=ecc_count`` (a read written back with corrections in between)
   * - The reference model counts corrected reads (64 for one line with every
       entry flipped), while a lane reports one flag a cycle for its two
       reads (32).
     - minor
     - The count is of lane-cycles, and the model counts the same.
     - ``+test=ecc_count`` against the model, and the model's own test
   * - The expected lane map rests on the dispatch order after a core reset,
       which the interface chapter does not state.
     - minor
     - The chapter states it (section Corrected-read count).
     - ``+test=ecc_count`` (lane map after a core reset)
   * - The released bench lists offset 0x01C as a hole that expects
       ``apb_pslverr``, which fails on the patched RTL.
     - minor
     - The ECO's bench patch moves 0x01C from the holes to the registers.
     - ``+test=registers`` on the released and the patched RTL

Release 1.2 speed grade
-----------------------

The DDR5-8400 speed grade (release 1.1's function closed again at 952 ps on
the same outlines and pins) was reviewed by one reviewer who had no part in
it and was given the requirements, the plan, the grade's limits and the
released design's documents and run records. Each finding was checked
against the run records before the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - At 952 ps the port-register skew bar is 47.6 ps, and release 1.0
       measures 48.0 ps at FF. The north margin's branch crosses lanes 0 to 3
       on one wire, where no buffer can stand, and both ways of adding
       stages were tried on release 1.0 and failed (the north margin later,
       at about 56 ps, or the spine's registers 43 ps early).
     - serious
     - The crossing's delay is cut instead, measured at FF on a trial tree
       before it is adopted, aiming at 40 ps or less (chapter Speed grade
       DDR5-8400, section Clock tree).
     - the grade top's clocks check at every corner, and the trial tree's
       skew in its run record
   * - The lane's outline step derives the die from 56% utilization and stops
       on any other outline than 96.228 by 98.28 um, so a netlist built at
       952 ps ends the lane's flow at its outline, and the 56% check fails
       beyond about 4% more cell area.
     - serious
     - The grade's outline step takes the frozen outline as its input, and
       the lane's starting utilization on it is reported beside 56.00%.
     - the grade lane's placement checks
   * - The lane's edge has no budget at 952 ps. The flat classes of release
       1.0 (+36.1 ps top to lane, +33.0 ps lane to top) become about -12 and
       -15 ps with release 1.0's port split, and the lane's worst port path
       (``rd_valid`` to ``rd_data``, +9.0 ps) holds two delay cells for hold.
     - serious
     - The grade's lane port budgets are derived again from the flat
       classes, and the flat classes are read at the grade top's global
       route (chapter Speed grade DDR5-8400, section Budgets).
     - flat timing of the grade's two levels at every corner and mode
   * - ``make signoff`` building releases 1.0, 1.1 and the grade takes about
       5 h on the faster machine and about 11 h on the slower one.
     - minor
     - ``make signoff`` builds release 1.2, release 1.1 keeps a target of its
       own (``make signoff-1.1``), and the grade's lane starts at once.
     - the release run's stage times
   * - "Byte for byte as before" never held in full, since GDS headers carry
       dates and ``.odb`` checksums differ between builds.
     - minor
     - The comparison is of netlists, DEF, LEF, Liberty, SPEF and SDC, and
       of GDS once the dates are cleared, against a build of release 1.1
       from the same session.
     - the comparison in the release run's record
