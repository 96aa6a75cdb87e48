Clocks, resets and test
=======================

Clocks
------

The block has two clocks, which are asynchronous to each other. ``core_clk``
enters at ``clk`` and runs at 1.0 GHz. ``apb_clk`` enters at ``apb_pclk`` and
runs at 100 MHz. The APB bridge and its half of the crossing are in the
``apb_clk`` domain. Everything else, the eight lanes and the register file
included, is in the ``core_clk`` domain. The modes, ``func`` and ``shift``, are
listed in the chapter Interface. In ``shift`` both clocks run at 100 MHz.

Each crossing between the domains is one of the schemes below. The paths of
held data are bounded by a maximum delay of 1.0 ns, the specification's bound
for a crossing. That is shorter than the two core cycles of the request
synchronizer. The data have therefore settled before the core samples them.

=========================================  =============  ==========================================
Signal                                     Direction      Scheme
=========================================  =============  ==========================================
``rst_n``                                  port to core   ``reset_sync``
``apb_presetn``                            port to APB    ``reset_sync``
request level                              APB to core    ``sync_cell``
acknowledge level                          core to APB    ``sync_cell``
core reset state (low while in reset)      core to APB    ``sync_cell``
interrupt level (registered)               core to APB    ``sync_cell``, then ``irq``
address, write data, direction             APB to core    held stable while the request is high
read data, error                           core to APB    held stable while the acknowledge is high
=========================================  =============  ==========================================

Reset synchronizers
-------------------

Each reset port feeds a ``reset_sync`` in its domain. It is two flip-flops
without a reset, which synchronize both edges of the port. In ``test_mode`` the
synchronized reset is replaced by the port. All other flip-flops have a
synchronous reset or none. A change at the input of a two-flop synchronizer
reaches its output within three cycles of its clock (two, plus one when the
first stage resolves to the old value), and a flip-flop with a synchronous
reset takes it at the next edge. The core reset reaches the lanes through one
register in the top and one in the lane.

Both clocks must run while either reset is asserted, because the resets act
only on clock edges.

The APB handshake
-----------------

A transfer completes only after the core domain has carried it out. One
transfer at most is therefore in flight, and it crosses by a four-phase
handshake.

1. The bridge loads address, write data and direction into holding registers
   and raises the request level at the next ``apb_clk`` edge.
2. The core sees the synchronized request rise. If it has seen the request low
   since its reset ended, it carries the transfer out, loads the read data
   and error into holding registers, and raises the acknowledge level.
3. The bridge sees the synchronized acknowledge rise, completes the APB
   transfer with ``apb_pready`` and the held data and error, and lowers the
   request.
4. The core sees the request fall and lowers the acknowledge. The bridge starts
   the next transfer only after it has seen the acknowledge low.

A register transfer thus takes about five ``apb_clk`` cycles, and a table write
longer while it waits for its set. The handshake can neither repeat nor invent
a transfer, for these reasons:

- The core acts only on a request that it has seen low since its reset ended,
  and then once. A request that was already high when a core reset ended is
  not carried out again. The bridge completes it with ``apb_pslverr``, and
  the chapter Interface states that it may or may not have been carried out.
- The request rises only for a transfer whose address and data are already
  held, and it is low after an APB reset until the first transfer after it.
- An acknowledge completes only the transfer whose request raised it. The
  bridge raises a request only after seeing the acknowledge low, and the core
  raises the acknowledge only after acting on that request. The cancel below
  removes the one case in which an older transfer could still raise it.

While the bridge sees the core in reset, a transfer completes at once with
``apb_pslverr`` and the request is not raised. A transfer in flight when the
bridge sees the core reset completes with ``apb_pslverr`` and its request is
lowered.

Cancel of a waiting table write
-------------------------------

A table write may wait in the core for many cycles until no line of its set is
in decode. If the synchronized request falls while the write has not been
issued, the write is dropped and no acknowledge is raised. The request falls
before the acknowledge only when the bridge is reset, or after a core reset,
which has already cleared the write. Without the cancel, the old write would be
issued later and its acknowledge would complete the first transfer after the
APB reset, which would then report OKAY without having been carried out. A
write that was issued before the request fell is carried out in full, and its
acknowledge falls with the request.

Resets
------

The reset of each domain is described in the chapter Interface. The table below
gives what each domain does when one reset or both are asserted.

=====================  ==========================================  ==========================================
Reset                  Core domain                                 APB domain
=====================  ==========================================  ==========================================
``rst_n`` alone        Resets the input buffer, dispatch, lanes'   Sees the core in reset. A transfer in
                       pipelines, scoreboard, credits, counts and  flight completes with ``apb_pslverr``, and
                       registers. Tables are kept. ``in_ready``,   each transfer until the core is out of
                       ``in_active``, ``outN_valid`` and           reset completes at once with
                       ``outN_active`` are low, and so is the      ``apb_pslverr``.
                       acknowledge.
``apb_presetn`` alone  Sees the request fall, cancels a table      Resets the bridge: request low,
                       write not yet issued and lowers the         ``apb_pready``, ``apb_pslverr`` and
                       acknowledge. Lines in flight continue.      ``irq`` low.
both                   As for ``rst_n`` alone.                     As for ``apb_presetn`` alone. After its
                                                                   reset the bridge sees the core in reset
                                                                   until the core's reset has ended.
=====================  ==========================================  ==========================================

Minimum reset length
--------------------

Each reset must be held low for at least four ``apb_clk`` periods (40 ns, or 40
``core_clk`` cycles). The times below are the latest, from the falling edge of
the port, with the reset held for exactly 40 ns.

``rst_n`` alone:

=====================================================================  ==============
Step                                                                   Latest time
=====================================================================  ==============
core flip-flops at reset values, acknowledge and active outputs low    4 ns
lanes in reset                                                         6 ns
bridge sees the core in reset, through its synchronizer                34 ns
bridge has seen the acknowledge low                                    34 ns
bridge completes a transfer in flight with ``apb_pslverr``             44 ns
core leaves reset                                                      42 ns earliest
=====================================================================  ==============

``apb_presetn`` alone:

=====================================================================  ==============
Step                                                                   Latest time
=====================================================================  ==============
bridge flip-flops at reset values, request low                         40 ns
core sees the request low, cancels a waiting write, acknowledge low    44 ns
bridge leaves reset and samples the acknowledge again                  60 ns earliest
=====================================================================  ==============

Two conditions set the length. First, each domain must see the other's reset.
The bridge samples the core reset state, which is low for about as long as the
port. Its two-flop synchronizer needs the level across two edges to catch it in
any phase, so the port must be low for more than two periods. With 40 ns the
bridge sees it by 34 ns, while the core is still in reset. The core sees an APB
reset as the fall of the request, which stays low far longer than the two
cycles of the core's synchronizer.

Second, the handshake must be idle before the bridge can start again. After an
APB reset the core lowers its acknowledge at 44 ns at the latest, and this must
happen before the bridge samples the acknowledge again, at 20 ns after the port
rises at the earliest. The port must therefore be low for more than 24 ns,
which is three periods when rounded up. The specification's four periods leave
a margin of 16 ns. After a core reset the bridge lowers the request by 44 ns,
and the core, out of reset from 42 ns, is armed only once it has seen that low
request. A core reset therefore adds no further condition.

Both resets together, in any order or overlap, take the union of the steps
above. The core comes out of reset armed only after it sees the request low,
and the bridge comes out of reset waiting for the acknowledge low. Either order
thus ends with the handshake idle.

Scan
----

All flip-flops are scan flip-flops. The flow swaps the flip-flops for ``SDFH``
cells and stitches the chains by placement. The specification's limit is 600
flip-flops a chain, and the flow stitches at most 540. The counts below are
those that the flow stitched on the current netlists.

===========  ===================================  ==========  ==========  ======================
Chains       Scan bits                            Clock       Number      Flip-flops a chain
===========  ===================================  ==========  ==========  ======================
lane         8k + j for lane k, chain j           core_clk    64          450 or 451
top, core    64 to 70                             core_clk    7           414 or 415
top, APB     71                                   apb_clk     1           82
===========  ===================================  ==========  ==========  ======================

A chain holds flip-flops of one clock only, and it never ends on the first
stage of a synchronizer, so that no first stage drives a port. Each lane has
eight chains, which start and end at its south edge. The top's own chains run
east along a horizontal stripe of the spine and back, so that they start and
end near the west pins.

The top wires the lanes' chains to its ``scan_in`` and ``scan_out`` pins
through AND gates with ``scan_en``, one at each lane input and one at each
``scan_out`` pin. In ``func`` both are therefore constant, and the paths
between the west pins and the far lanes (about 400 um, 140 ps over the 500 ps
budget at global route before the gates were added) are not timed at 1.0 GHz.
In ``shift`` they are timed at 100 MHz against the 4 ns port budget.

In ``shift`` the reset synchronizers are bypassed by ``test_mode``. The tester
therefore holds both reset ports high while it shifts.

Clock gates
-----------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper ``clock_gate``,
with the test enable on ``scan_en``. All gated flip-flops are thus clocked in
``shift``. Each lane has one gate on each byte pair of each line buffer (32 x
``LINE_BUFFERS`` gates). A gate is placed beside the flip-flops it drives and
is part of their clock tree. Its enable is timed by the clock-gating check.
In the layout each gate is swapped for its LVT twin (``ICGx1_ASAP7_75t_L``)
ahead of the clock tree, so that its delay follows the corner as the LVT tree
buffers do. With the RVT gate, a tree balanced at SS clocked the gated
registers 50 ps before the others at FF.
