Release 1.1 ECO
===============

Release 1.1 adds the corrected-read count ``ECC_COUNT`` (chapter Interface,
section Corrected-read count) as a functional ECO on the routed top of release
1.0. The lanes, their databases and views are those of release 1.0. The RTL and
flow scripts of release 1.0 are not edited, so ``make`` still builds the 1.0
top, and the ECO starts from that top's routed database.

The change
----------

The RTL change is ``eco/ecc_count/rtl.patch``. It touches three files of the
top:

- ``fsed_dispatch`` keeps, for each lane, the table set of the line that the
  lane decodes (``lane_set``) and of the line waiting behind it
  (``queued_set``). A line joins when its first beat is on the broadcast bus
  and leaves at the lane's ``st_done``, since a lane decodes its lines in
  arrival order.
- ``fsed_regs`` registers the eight ``st_ecc_corr`` flags (``corrected``),
  counts them into ``ecc_count`` with the write's subtraction, floor and
  saturation, and keeps ``lane_map`` and ``set_map``. Word 7 reads the
  register, so the read multiplexer and the error response change.
- ``fsed_top`` connects the two.

The testbench change is ``eco/ecc_count/tb.patch``: the test ``ecc_count``
and the move of offset 0x01C from the holes to the registers (chapter
Verification). The reference model's count (``corrected_steps``) and its data
file are part of the repository, since the released bench does not read them.

``make eco-ecc-count-src`` copies ``rtl/``, ``tb/`` and ``tests/`` to
``build/eco_ecc_count/src`` and applies both patches there.

Method
------

No tool computes a functional patch, so the ECO copies logic from a synthesis
of the patched RTL into the routed database. Each step is a make target that
reruns when the content of its inputs changes.

1. Synthesis (``eco-ecc-count-synth``). The patched top is synthesized with
   the release's synthesis script and settings. Its netlist is the ECO's
   ``files.synth``.
2. Registers to patch (``flow/eco/cone_patch.py``). Both synthesized netlists
   are read, and each register common to them is compared by its next-state
   function: a miter of the two fan-in cones, down to registers, ports and lane
   pins, is swept by ABC, and a register whose output ABC cannot prove constant
   is changed. Registers keep their names through synthesis, so they match by
   name. The patch holds the 50 new registers and the 27 changed ones
   (``response_data[25:0]`` and ``response_error``).
3. Shared logic. A net of the new cones whose function equals, by proof, the
   output of a gate of the release that is still in the routed database is
   taken from that gate instead of being copied. The rest of the cones is
   copied.
4. Patch (``flow/eco/functional_eco.tcl``). The copied gates and the new
   flip-flops are created in the routed database, the changed registers'
   inputs are moved to the new cones, and gates that no longer drive anything
   are removed back to the registers. New flip-flops are scan flops of the
   same drive, as the flow's own scan insertion makes them.
5. Placement. Each new cell starts at the mean place of the routed cells that
   it connects to, and is legalised with every routed cell locked. Row pieces
   under routed M1 and M2 wires are blocked meanwhile, because the router
   checks no held wire against a cell.
6. Clock and scan. Each new flop belongs to the nearest leaf buffer of its
   clock. The new flops of one leaf, up to twelve at a time in order of x,
   hang on a new leaf buffer of that leaf's size, placed beside that leaf,
   so that no routed leaf takes more load. The new buffers of one parent
   net (the leaf's input net) hang on a copy of that net's driver, of the
   same cell, fed from the driver's own input net and placed beside it, so
   that the routed parent net keeps its pins, load and wires. A driver whose
   input net carries a non-default rule (a lane crossing, chapter Floorplan,
   section Clock) gets no copy, since that net would be routed again; its
   new buffers hang on the parent net itself. Each new flop is inserted in
   the top scan chain of its clock whose flop is nearest, ahead of that
   flop. No chain exceeds 600 flops. Hung on the routed leaves, at most four
   to a leaf, the new flops' clock pins read up to 55.0 ps of slew at TT
   (run record ECO ECC count 3), against the SDC's 60 ps at every corner.
   Hung on the parent nets, placed at their flops' centre, the new buffers
   took those nets to 65.7 ps at SS, since the ECO's router routed them
   again 36 to 38 per cent longer with about twice the vias (run record
   Clock slew 2 gives the figures, Clock slew 3 the lengths).
7. Timing. The copied cones come as synthesized, and their loads hang on
   routed nets. Every net gets placement estimates (the held wires are
   detached meanwhile), then the resizer repairs slew and capacitance and
   then setup at a margin of 25 ps (``ECO_SETUP_MARGIN``). A routed cell
   that the resizer makes larger keeps its place if it overlaps no other
   routed cell there, and gets its own size back otherwise, so that no
   routed cell moves. Hold is not repaired here: the estimates miss the
   routed clock tree's wires and read up to -41 ps at FF on the release's
   own top, whose extracted hold is met. The estimates are not close enough
   to finish the repair (next steps and run record ECO ECC count 2).
8. Routing. Only new nets, nets whose pins changed and the nets of resized
   routed cells are routed, every other wire held as special wiring, as in
   the release's ECO script.
9. The top's ECO stage of the release (``top-eco``) runs on the ECO's folder
   with ``TOP_ECO=0``, which extracts and reports the patched database and
   passes it through. Its own repair would route about 350 nets again and
   check them one at a time, about 12 s a net, and legalisation there may
   move resized routed cells.
10. Timing rounds (``ECO_ROUNDS``, three). The ECO script runs again with an
    empty patch on the routed patch: it reads an extraction of it (the top's
    ECO stage's for the first round, a new one for each later round) over
    placement estimates, so that a net that the resizer changes is estimated
    and every other net keeps its extracted parasitics. It repairs slew,
    capacitance and setup at a margin of 30 ps (``ECO_ROUND_MARGIN``): a
    round ends about 16 ps above the next extraction, and the patch's paths
    are to stay above the release's worst slack at sign-off, 13.7 ps (a
    margin of 14 ps left +2.1 ps). Each scan input whose hold slack at the
    worst corner is under 3 ps (``ECO_HOLD_MARGIN``; this view read the
    release's top 1.6 ps below sign-off, and a margin of 1 ps left a new
    scan link at +1.4 ps, under the release's +2.5) gets one ``BUFx2`` ahead
    of it for each 12 ps missing. The round keeps every cell of release 1.0
    in place as in step 7. A cell that the ECO added and that the resizer
    makes larger keeps its new size and is legalised again with the round's
    new cells (``FUNCTIONAL_RELEASE_INSTANCES`` lists the release's cells):
    when the third round's upsizing of the count logic was given back for
    lack of room, its path missed setup by 2.2 ps at sign-off (run record
    Clock slew 3). The round routes the changed nets with every other wire
    held. The rounds start from a copy of the patched database
    and write a database of their own, so that the stage gives the same
    result when it runs again alone.
11. Mend (``flow/eco/route_mend.tcl``). The router passes once over the whole
    top with every wire in place and as an ordinary net, which keeps every
    wire and finds the markers, and then routes again only the nets that a
    marker names until none is left. In the ECO's own routing session the
    router missed corner spacing and end-of-line keep-out against held
    wires, so those markers show only in this view. Non-default rules are
    off during the pass: on the release's top all 32 markers of this view
    were the double spacing of clock nets against rails and signals at or
    above the layers' minimum spacing. The pass over the whole top takes
    about 30 minutes at 8 threads.
12. Fill, extraction and GDS. The top's own stage of the release
    (``top-final``) runs on the ECO's folder.

Results are in ``build/eco_ecc_count``. ``signoff/fsed_top_ecc_count.toml``
signs off the result with the top's locked limits, its own targets and a
``[frozen]`` table against the release's routed database.

Repeatability
-------------

The database reuses the slots of destroyed objects for the next objects
created, the last one freed first. The order in which step 4 removes the
dead gates therefore decides where the repair's new cells and nets stand in
the database, and with it the order in which later steps visit them. The
gates are removed net by net in the order of the nets' names. Until commit
eb27a7c the nets were taken in the order of their Tcl handles, whose text
holds the object's memory address. That order is the same from one run to
the next in one folder, but it moves with the size of the environment (a
longer checkout path, for example), so each build folder gave its own
patched top (run record ECO ECC count 4).

Clock rules
-----------

On release 1.0's top, 15 nets of the clock trunks (``clk``, ``apb_pclk``,
``clk_regs``, their first-level nets, a repeater's net and the six
``delaynet_*_core_clk``) carry the tree's non-default rule, double spacing
on every layer; the six wires that cross a lane carry ``clock_cross`` and
one net of the spine ``clock_spine``, three times the spacing (chapter
Floorplan, section Clock). A held net is special
wiring in the router's view, and the router applies no rule to special
wiring, so nets routed beside a held trunk are held only to the layer's own
spacing. The mend takes the rules off, and the router then writes every
wire of those nets back as tapered, with unchanged shapes.

With ``ECO_CLOCK_RULES`` at 1, each held box of a trunk path that carries
the rule is ringed by obstructions as wide as the rule's extra spacing while
the changed nets are routed, and the mend puts the trunks' wires back with
their rule wherever it left their shapes as they were. Tapered paths, at the
pins, keep the layer's spacing as in release 1.0. The scripts'
default is 1 (``ECO_CLOCK_RULES`` in ``flow/common/eco.tcl``,
``FUNCTIONAL_CLOCK_RULES`` and ``MEND_CLOCK_RULES`` in the functional ECO),
and ``flow/eco/ecc_count.mk`` sets 1 too, since the clock-path slew of the
crossings rests on their rule. A ring is never wider than the layer's own
spacing, so nets routed by the ECO keep twice the spacing from the wires of
``clock_cross`` and ``clock_spine``, not three times.

``scripts/check_clock_spacing.tcl`` counts, by layer, the wires of nets that
an ECO routed again (wires unlike those of the start database) inside a
trunk's rule spacing, and fails on any:

.. code-block:: sh

   SPACING_DB=build/eco_ecc_count/results/5_2_route.odb \
   SPACING_BASE_DB=build/fsed_top/results/5_2_route.odb \
     openroad -exit -no_init scripts/check_clock_spacing.tcl

Targets
-------

The ECO's own targets bound the figures of ``[frozen]`` from the size of the
patch, not from its result. The patch copies 703 gates and adds 50 flip-flops
(753 cells), of 773 nets in the new cones, 70 of which are taken from routed
gates. The old cones of the 27 changed registers hold 113 gates that nothing
else reads, in the release's synthesis.

=================  =====  ===========================================================================
Figure             Bound  Derivation
=================  =====  ===========================================================================
``cells_added``    880    the 753 cells of the patch, one hold buffer for each of the 50 new scan
                          links, and a tenth of the copy (76) for the timing ECO's repairs
``cells_removed``  153    the 113 gates of the old cones, with the flow's growth from synthesis to the
                          routed top (25,101 / 18,627 = 1.35) for the buffers it added to them
``cells_moved``    0      every routed cell is locked while new cells are legalised
``nets_rerouted``  1,720  one net for each added cell (880), the 195 routed nets that the new cones
                          read, the 27 old inputs of the changed registers, two nets for each removed
                          cell (306), the scan link, clock leaf and scan enable of each new flop
                          (150), and a tenth (156) for nets that the mend rounds route again
=================  =====  ===========================================================================

``[frozen]`` keeps the ports, the pin shapes and order, the outline, the
placement and the clock tree. The removed gates and the added flops are listed
under ``except`` with their reason: a removed cell breaks ``placement``, and an
added flop is a new sink of the clock tree.

Routed cells resized
--------------------

``[frozen]`` also counts routed cells of release 1.0 that the ECO gives
another master (``cells_resized``, 19 on the ECO'd top of run record Clock
slew 3). It sets no
bound on them, since a resized cell keeps its place and ``placement`` still
holds. They come from the patch's repair on placement estimates (step 7) and
from the timing rounds (step 10), which may resize any routed cell whose
larger size overlaps no other routed cell. On a build of commit 3e076a7
(run record ECO ECC count 4) the count was 34 as recorded: the patch's repair
resized 31 cells, most of them from RVT to LVT, and the first two rounds 3
more and one of the 31 again. The third round changed none of them. The
table lists that build's cells; those of later builds were not listed.

================================  =====  ==========================================================
Routed cells                      Count  Release 1.0 path through them (setup slack in 1.0)
================================  =====  ==========================================================
patch: ``_23860_``, ``_23872_``   2      ``u_scoreboard.release_ptr`` to ``u_dispatch.bc_sel[0]``
                                         (+27.5 ps through ``_23872_``)
rounds: ``_27569_``               1      ``u_scoreboard.release_ptr[1]`` to ``u_dispatch.bc_sel[0]``,
                                         the release's worst path (+13.7 ps)
rounds: ``_31754_``               1      ``u_scoreboard.pointer_hot[50]`` to ``rd_buf[10]`` (+22.4 ps)
rounds: ``place10187``            1      ``u_scoreboard.rd_beat[7]`` to lane 7's ``rd_beat`` pin
                                         (+30.6 ps)
patch: ``_24051_``                1      ``u_dispatch.bc_sel[4]`` to lane 4's ``bc_sel`` pin
                                         (+342.7 ps)
patch: ``_30214_``, ``_30215_``   5      APB command decode in ``u_regs`` (``command_addr`` and
(again in the rounds),                   ``command_wdata`` to ``ecc_flip``, ``irq_enable``,
``_30337_``, ``_30345_``,                ``tw_data`` and ``response_data``, +346 to +737 ps)
``_30561_``
patch: ``place*`` buffers         23     lanes 0, 3 and 4's ``st_done`` and ``st_buf`` to the
                                         scoreboard's ``err_ecc`` and ``err_stream`` registers
                                         (+61.6 to +118.8 ps), which the new ``lane_set`` logic
                                         also reads
================================  =====  ==========================================================

Three of them lie on the paths from ``release_ptr`` to ``bc_sel[0]``, one
(``_27569_``) on the release's worst path itself, which reads +78.0 ps on
that build's ECO'd top where release 1.0 reads +13.7 ps.

Schedule
--------

``make signoff-1.1`` builds release 1.1 from a clean checkout (``make
signoff`` builds release 1.2, chapter Speed grade DDR5-8400). The stage times of
the build of run record ECO ECC count 2 (8 flow threads, from an empty build
folder, on the machine of that record) give its plan:

========================  =========  =============================================================
Step                      Time       Beside it
========================  =========  =============================================================
lane to its views         40 min     nothing that needs a layout
top to routed database    47 min     the lane's sign-off (6 jobs, 10 min), then the lane's own
                                     checks (1 min)
ECO                       35 min     the top's fill, extraction and GDS (5 min), then the 1.0
                                     top's sign-off (6 jobs, 34 min)
ECO'd top's sign-off      31 min     the ECO'd top's own checks (15 min), then the hand-off of
                                     1.1 (4 threads, 13 min)
========================  =========  =============================================================

The steps in the first column run one after the other, about 2 h 35 min,
within the aim of about 5.5 hours; the 1.0 top's sign-off fits beside the
ECO, so it stays in ``make signoff-1.1``. The ECO's steps at 8 threads: synthesis 0.5 min,
patch and first route 12 min, the top's ECO stage 0.6 min, three timing
rounds 7.7 min, mend 9.5 min, fill, extraction and GDS 4 min. On the slower
machine of run record Make signoff 2 the lane took 1 h 42 and the top 1 h 59;
with the rest slower in the same proportion the run would take about 6 hours
there. ``make signoff-1.0-top`` runs the 1.0 top's sign-off alone.

The release run of commit 0b84374 (run record Make signoff 3) took 2 h 46
min from start to exit: lane 41.5 min, top to its ECO stage 51 min, ECO 41
min (6 more than planned, beside the 1.0 top's sign-off of 35 min), the
ECO'd top's sign-off 28 min, then the rest of the hand-off 4 min.
