ECO ECC count 1: the functional ECO of release 1.1
==================================================

The ECO of chapter Release 1.1 ECO was run on the routed top of release 1.0
(the build of run record Make signoff 2, 8 threads) with the scripts of
commit 19aedae and its predecessors of the same day. This record gives the
attempts that set the method and the result of ``make eco-ecc-count``.

Patch
-----

Synthesis of the patched top took 59 s. ``flow/eco/cone_patch.py`` read both
synthesized netlists and swept the miter of every common register's next
state in ABC (26 s)::

    cone_patch: 50 registers added, 0 removed, 27 with another cone
    cone_patch: 70 of the cones' 773 nets equal a routed gate's output
    cone_patch: 703 gates and 50 flip-flops to add, 27 registers to reconnect

The 27 are ``u_regs.response_data[25:0]`` and ``u_regs.response_error``,
the registers that the RTL change reaches. A first version compared the
cones' structure instead, and 2,596 registers differed, since synthesis
rebuilds logic that did not change. Random simulation of the cones with 4,096
patterns found only 13 of the 27, because word 7 of the read multiplexer is
one pattern in 32,768, so the comparison is proved by ABC instead. Taking
shared logic from gates of the release's synthesis first failed on
``_30212_``, a synthesis buffer that the flow had removed, so only gates that
are still in the routed database are shared. The new cones hold 367 gates for
``ecc_count``, 151 for ``response_data``, 88 for ``lane_set`` and the rest for
the maps and the registered flags.

First attempt: cells where their connections are
------------------------------------------------

Each new cell was placed at the mean place of the routed cells it connects
to, and legalised with every routed cell locked (within 32 um)::

    functional_eco: 703 gates and 50 flip-flops added, 27 register inputs moved to new cones
    functional_eco: 109 gates removed with the old cones
    functional_eco: 1639 nets to route, 619 of them for wires over new cells

The router, with every other net held, went 2,552, 357, 289, 35 and then 23
markers for 10 passes, 45 minutes in all, with 13 GB of memory. The check of
the routed nets, one ``check_drc`` call a net as in the release's ECO, had
done about 100 of 1,646 calls after 20 minutes (about 12 s a call, most of it
setting the design up) and was stopped. One call over the routed nets' extent
took 3 min 43 s and found 178 markers against held wires, 170 of them corner
spacing on M2 and M3, and 191 of the 201 markers named a net that was routed
again only because its M1 or M2 wires crossed a new cell.

Second attempt: rows under M1 and M2 wires blocked
--------------------------------------------------

Row pieces under routed M1 and M2 wires near the new cells were blocked
during legalisation (9,303 pieces), which moved new cells up to 42.9 um from
their places and left no routed wire over a new cell::

    functional_eco: 1020 nets to route, 0 of them for wires over new cells

The router went 791, 101, 5 and then 4 markers (about 25 minutes), and the
check found 60 markers against held wires. Mending them as the release's ECO
does, by routing the named nets again from scratch, gave 30 markers after
the first round (109 nets), 25 after the second (51 nets), and 13 after a
third in which the named nets kept their wires but the router's first passes
routed them again all the same. Each round took 9 to 15 minutes and the check
about 4. The release's further step, which routes again every wire within
1 um of a marker, opened 1,955 nets for 30 markers and was stopped.

The markers are corner spacing between a routed net and a held one, which
the router does not check against special wiring. With both nets given back
to the router with their wires, one pass in rip-up mode 3, which keeps every
wire, found 26 markers, and one pass that routes again only the nets of a
marker took them to 0 (7 min 43 s). The check then found 2 markers against
held wires, from 25. Rip-up mode 3 alone found the markers and mended none
in five passes (16 minutes). The mends of ``flow/eco/functional_eco.tcl``
work in this way.

Full run of the committed flow
------------------------------

``make eco-ecc-count`` of commit 19aedae (8 threads) gave the same patch,
placement and first route as the second attempt (1,020 nets, 791, 101, 5 and
4 markers), then:

=======  ==========================  ========  ===================
Round    Nets given back             Router    Against held wires
=======  ==========================  ========  ===================
first    1,027 routed                4 left    60
mend 1   109, with their wires       0         9
mend 2   17, with their wires        0         6
mend 3   12, with their wires        0         4
=======  ==========================  ========  ===================

Each mend took about 12 minutes with its check. The run was stopped after
mend 3, 67 minutes in, with the routed database and 4 markers, so the
timing ECO, fill and GDS of the ECO have not been run and nothing of the ECO
has been signed off. One more variant was tried on that database: the nets
within 1 um of each marker (347 for 4 markers) given back as well, with
their wires. The router's first pass then reported 319 markers among them,
and the run was stopped. The mends converge too slowly for the release run
(at most six rounds, and 4 markers were left after three), which is the open
item of the ECO.

Not run: the timing ECO, fill, extraction and GDS of the ECO'd top, its
sign-off, its own checks, its hand-off views, and other DRC draws. The
ECO's sign-off configuration has run its function checks only
(``--only lock,design,bench,mutants,coverage`` on the patched RTL): bench 15
of 15 items (all 12 runs), coverage passed, mutants 29 of 30 with the
released survivor ``u_lane0.u_ingress.err1``, 4.775 cycles a line and a
latency of 42 cycles, as in release 1.0.
