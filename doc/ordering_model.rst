Ordering model
==============

The order in which lines leave the decoder, the tag window, the table-write
hold and the credit rules are model-checked with two Murphi models in
``model/murphi``. ``fsed_release.m`` models the agents and the messages
between them, and ``fsed_pipeline.m`` models the top's pipeline cycle by
cycle. ``model/murphi/run.sh`` (``make model``) builds each configuration with
rumur, compiles it with ``cc -O2 -mcx16`` and runs it on two threads. It fails
unless every configuration ends as listed under Results.

Size
----

Both models are cut to the smallest size at which requests collide. The rules
are those of the chapter Interface, with the constants below.

==================  =====  ==========================================================
Constant            Value  Note
==================  =====  ==========================================================
``TAGS``            4      tag space, so the window wraps within a run
``WINDOW``          2      equal to the total number of line buffers, as in the design
lanes               2      one line buffer each
table sets          2      one APB transfer in flight
``CREDIT_MAX``      2      the credits of exactly one line per channel
input buffer        1, 2   message model, pipeline model
decode              2      cycles from the last beat in the lane to ``st_done``
==================  =====  ==========================================================

Lanes and table sets are symmetric (Murphi scalarsets), tags and channels
are not.

Message model
-------------

The sender, the input buffer exit, the lanes, the scoreboard with the release
pointer, the credit counters, the receiver and the table write unit act one at
a time, in any order. A line is one or two beats and carries its tag and set
on the first beat only. The sender sends any tag of its window in any order,
with the window taken from a value of ``in_release`` that lags the pointer by
any amount. Each line also carries its incarnation (the tag's wrap count
modulo 2) as its data, so a stale line is told from a new one. Fields of idle
records are undefined, and a read of one is an error, as is any message that
its receiver does not expect (a second beat for a lane that is not loading, a
``done`` without a scoreboard entry, a beat without a credit).

The exit of the input buffer checks the first beat of a line in this order:
tag error (out of the window or in use, the line is dropped and not counted),
table-write hold of its set, a lane with an unreserved buffer (round robin from
the last choice). An accepted line is entered in the scoreboard and counted
for its set until its lane reports ``done``. A table write is carried out, in
every lane at once, when its set's count is 0. A pending write holds first
beats of its set and never a second beat.

Pipeline model
--------------

Each rule firing is one clock cycle. The rule's parameters are the inputs of
that cycle: a beat offered by the sender, a credit returned on each channel
and an APB table write request. Every register of the path is modelled:
``in_ready``, ``in_active``, a two-entry input buffer with its exit stage, the
broadcast register, the lanes' line state and buffer halves, ``st_done``, the
buffer reservations, the scoreboard, the release pointer (which is
``in_release``), the credit counters and ``outN_active``, the read port and the
output registers, the pending write and ``tw_valid``. All decisions of a cycle
read the registers and write the next values, so the exit, the done capture,
the release decision and the write issue see each other's results one cycle
later. The only stalls are those of the specification: ``in_ready`` low with a
full input buffer, a first beat held for a tag error, a set hold or the lack
of a buffer, and a release waiting for its line, two credits or the lane's
read port. There is no bypass.

The sender samples ``in_release`` every cycle and offers a new line, its
second beat or nothing. The receiver returns a credit in any cycle in which
``outN_active`` is high and it holds fewer than ``CREDIT_MAX`` outstanding.
A core reset and the cancel of a pending write by an APB reset fall between
two cycles.

Properties
----------

=======================================  ==========================================================
Property                                 Checked by
=======================================  ==========================================================
lines released in tag order              the receiver's expected tag and incarnation on each channel,
                                         and the incarnation of the line at the release pointer
none lost                                a line sent is unreleased until released; liveness below
none duplicated                          the same order checks, and every second beat belongs to the
                                         line of the first
a write never meets a read of its set    no line of the set is between its first beat and ``done``
                                         in any lane when the write is carried out (message model),
                                         or when ``tw_valid`` is high (pipeline model)
buffer data                              a buffer half is never written before it is read, read
                                         only after ``st_done`` and read once (pipeline model)
credits                                  counter plus beats in flight equal the receiver's grant
tag window                               a sender obeying the window never causes a tag error, and
                                         every scoreboard entry lies in the window
no deadlock                              from every state a state is reachable in which every line
                                         sent has been received and no write is pending
=======================================  ==========================================================

Tag errors are injected as one line per run, either out of the window (sent
ahead of the line at the release pointer, so it is still out of the window at
the exit) or with the tag of a line not yet released. Every such line must be
dropped with both of its beats, and every other line accepted. Cover points
confirm that each collision of interest is reached: a line accepted ahead of
the line at the pointer, a first beat held by a write, a write pending between
the two beats of a line of its set, a write with a line of the other set in a
lane, a first beat waiting for a buffer, a release waiting for credits, both
channels busy in one cycle, a credit returned in the first active cycle and a
reset with lines in flight.

A configuration with a core reset allows one reset in any state. Its liveness
check holds for the states after the reset, and the configuration without
reset covers the states before it.

Results
-------

The figures are from one run of ``run.sh`` on two threads. A configuration
that fails stops at its first error, and its state count varies from run to
run with the threads.

===============  ========  =====================================  =========  ======  ==================================
Configuration    Model     Setting                                States     Time    Result
===============  ========  =====================================  =========  ======  ==================================
release          message   no reset, one tag error                3,802,032  118 s   pass
release_reset    message   one core reset                         2,528,622  77 s    pass
any_value        message   window from any value seen             about 800  < 1 s   obeying line dropped as tag error
own_window       message   window from the sender's own tags      about 150  < 1 s   obeying line dropped, line lost
drop_counted     message   dropped line counted                   about 900  < 1 s   deadlock
hold_second      message   write holds second beats               about 1k   < 1 s   deadlock
credit_inactive  message   credits returned while inactive        about 20k  < 1 s   deadlock
pipeline         pipeline  no reset, one tag error                201,706    99 s    pass
pipeline_reset   pipeline  one core reset                         253,255    103 s   pass
count_at_lane    pipeline  lines counted when they reach a lane   about 2k   < 1 s   write meets a line of its set
===============  ========  =====================================  =========  ======  ==================================

Each configuration marked with a rule breaker differs from the specification
in one point and must fail. Their traces are the counterexamples below.

Counterexamples
---------------

Sender window from any value of ``in_release`` seen (``any_value``)
  Tag 0 is sent, decoded and released, and the pointer moves to 1. The sender
  then sends tag 0 again, taking the window from the value 0 that it saw
  earlier. The exit sees tag 0 out of the window of pointer 1 and drops the
  line as a tag error. With the full tag space the same happens to any tag
  sent again with a base older than its previous release. The sender must take
  the window from the latest value of ``in_release`` that it has seen, which
  the passing configurations assume.

Sender window from its own sent tags (``own_window``)
  Tag 0 is sent and accepted. The sender moves its window past tag 0 and sends
  tag 2 while the pointer is still 0. Tag 2 is dropped as a tag error, the
  pointer waits for tag 2 forever and the line is lost.

Dropped line counted (``drop_counted``)
  A tag-error line of set 1 is dropped but counted. A table write to set 1
  then waits for a count that never returns to 0, and the next line of set 1
  waits for the write.

Second beat held by a write (``hold_second``)
  The first beat of a two-beat line of set 1 is accepted, and a write to set
  1 arrives before the second beat. Holding the second beat keeps the line
  from ending its decode, so the write waits for the line and the line for
  the write.

Credits returned while ``outN_active`` is low (``credit_inactive``)
  After a core reset the receiver returns two credits on channel 0 before
  ``out0_active`` rises. They are not counted, the receiver has nothing left
  to return, and tag 0 is never released.

Lines counted at their lane (``count_at_lane``, pipeline model)
  A write to set 1 is requested in the cycle in which the exit accepts a line
  of set 1. The line is counted only when it reaches its lane, so in the next
  cycle the write unit sees a count of 0 and issues the write, and
  ``tw_valid`` is high while the line is in its lane.

Decisions
---------

These rules are not stated by the specification. The models take them as
written here.

- A line is counted for its set from the cycle in which its first beat passes
  the exit until the scoreboard captures its ``st_done``. The set hold and the
  write issue both use the registered pending write, and the pending write
  clears in the cycle in which ``tw_valid`` is set. A line of the set that is
  accepted in the next cycle is broadcast after ``tw_valid``.
- A buffer stays reserved from its line's dispatch until the read of its
  second beat. The scoreboard entry is freed and the pointer steps at the
  release decision.
- When ``outN_active`` falls the receiver discards a line of which it has
  seen only the first beat. A line whose release was decided but whose beats
  did not both leave before the reset is lost like an unreleased one.
- When ``in_active`` falls the sender drops ``in_valid`` and the rest of its
  line, and restarts at tag 0 with a window base of 0.

Left out
--------

- With one buffer per lane a lane never holds two lines, so the wait of a
  release for the lane's read port is not reached.
- Decode takes two cycles instead of 36, and the lane's read data register
  and the output register are one stage. Both are fixed delays that read no
  shared state.
- The pipeline model injects only out-of-window tag errors, and its resets
  and write cancels fall between cycles. The message model covers tags in use
  and any interleaving.
- The APB clock domain, the handshake and the register file are not
  modelled. A write request reaches the core as one event and completes when
  it is carried out or cancelled.
- Table contents, the decode itself and error flags are left to the reference
  model of the line format.
