ECO ECC count 4: a patched top for each build folder, and the clock rule
========================================================================

A release review found that the ECO does not repeat between build folders.
On a fresh clone built on another machine of the same kind, the ECO'd top
read +22.1 ps of setup where run record ECO ECC count 3 reads +17.2, its
first timing round started at -31.6 ps (-30.8 in the record), and the mend
changed 90 nets (76). The trial of run record ECO ECC count 2 in a folder of
its own had started its first round at -34.2 ps. Two builds on one machine
had given equal results, and ``flow/eco/cone_patch.py`` had written the same
``patch.tcl`` under two hash seeds.

The runs below used two clones of commit 3e076a7 with build folders of
different names (``/work/eco1`` with ``/var/cache/fsed-eco1``, and
``/work/eco-second-checkout-b`` with ``/var/cache/fsed-eco-second-build-folder-b``),
at the Makefile's thread counts. The lane and the 1.0 top were built once,
in the first folder (``make lane-views``, then ``make top-eco``), and copied
to the second, whose ECO stages ran with
``make eco-ecc-count-patch -o build/fsed_top/stamps/eco.done``, since its
stamps hold the other checkout's path. The 1.0 top's ECO stage gave +13.7 ps
of setup and +0.9 ps of hold in the flow's view, as in run record Make
signoff 3.

Where the builds part
---------------------

The patch step (``flow/eco/functional_eco.tcl``) of the second folder, at
commit 3e076a7, read the same figures as the record: -233.2 ps before the
repair and +25.2 ps after it, 31 routed cells resized in place, 819 new
cells, 1,126 nets for the router, 4 markers. Its cell list names the same
819 added and 109 removed cells as the first folder's run of the corrected
script below, and both patched databases write the same netlist once its
lines are sorted. Their routed DEFs differ in 36,147 lines after sorting,
all of them wires. The cell lists give the cells in another order, which is
where the cause shows.

Step 4 removes the dead cones net by net, in the order of
``lsort -unique`` over the Tcl handles of the old nets. A handle's text holds
the object's memory address, byte by byte from the lowest, so the order
follows the low bits of the addresses, which move with the heap's history
before the database is read. The database then reuses the freed slots of
the removed nets and cells for the repair's new ones, the last freed first,
so the order of removal decides where every new cell and net stands in the
database and in which order the placer, the resizer and the router visit
them.

A copy of the script that stops after the removal, run three times on the
same patched top with the same environment, removed the gates in the same
order, and the next net and cell created took IDs 16397 and 5889 each time.
With 100 or 5,000 bytes added to the environment, the gates went in another
order and the next net and cell took IDs 10012 and 13410. The second folder's
make removed ``_23176_`` and ``_23175_`` first, and the first folder's
``_30588_``. A longer checkout path or build folder is such a change, while
one or two more characters can leave the heap's layout as it was, which
would explain why two builds on one machine gave the same top.

The fix
-------

Commit eb27a7c takes the nets by name. Where a net is removed as part of
an earlier net's cone, its name is no longer found, and it is skipped, as its
cone is already gone.

=================================  ==========================  ==========================
Patch step (estimates, 8 threads)  second folder, 3e076a7      first folder, 1c1e52c
=================================  ==========================  ==========================
setup before / after repair        -233.2 / +25.2 ps           -233.2 / +25.2 ps
routed cells resized in place      31 (2 given their size      31 (2 given their size
                                   back)                       back)
new cells, nets for the router     819, 1,126                  819, 1,126
markers left by the router         4                           4
gates removed first                ``_23176_``, ``_23175_``    ``_30588_``, ``_30587_``
routed DEF                         differs from the right      (reference)
                                   column in 36,147 lines
=================================  ==========================  ==========================

The corrected runs (commit 1c1e52c) had ``ECO_CLOCK_RULES`` at 0, as
release 1.1 builds. With the fix, the patch step of the second folder gave the same cell list,
DEF, netlist and even ``.odb`` file as the first folder's, byte for byte.

A third build of commit 3e076a7 on the same machine, in another folder,
removed the same gates as the second folder for 93 places and then another
way. Its patched DEF differs from the second folder's in 44,286 sorted
lines and from the corrected flow's in 42,097, and its first timing round
started at -33.3 ps, a fourth value beside -30.8, -31.6 and -34.2. Release
1.1's patched top therefore changes with this fix on this machine's builds
as on any other, since the record's removal order was that of its own
folder's environment, and the record's figures have to be made again on a
build of the corrected flow.

The synthesized netlist of the patched RTL (the ECO's ``files.synth``) still
differs between folders, in its ``src`` attributes only: Yosys writes the
path of the patched sources under the build folder's real name. Without
those attributes the netlists of the three folders are equal.

Clock rules
-----------

The 15 clock nets with the tree's non-default rule (double spacing) are held
as special wiring while the changed nets are routed, and the router applies
no rule to special wiring. ``scripts/check_clock_spacing.tcl`` counts the
wires of nets routed again by an ECO inside a trunk's rule spacing:

==========================================  ===============  ==========================================
Database (start)                            Nets routed      Wires inside the rule spacing
                                            again
==========================================  ===============  ==========================================
1.0 top's ECO stage (5_2_drt.odb)           38               none, PASS
1.0 top's detailed route, checked against   27,638           6 on M2 at 18 nm (rule 36 nm), FAIL
its global route (a start without wires)
patch step of 3e076a7 (1.0's 5_2_route)     1,119            55 on M4 of 11 nets at 24 nm (rule 48),
                                                             1 on M3 at 18 nm (rule 36), FAIL
patch step of ae9687e with                  1,119            none, PASS
``ECO_CLOCK_RULES=1`` (1.0's 5_2_route)
==========================================  ===============  ==========================================

The second row is the check's own failing case: with the global route as its
start, every net of the release counts as routed again, and the release's
own wires at the trunks' tapered pin stubs are found.

In release 1.0's routed top, 130 of the 386 wire paths of the 15 nets are
tapered and none of the nets wholly. The patch step's database and, on the
third build, the database after the three rounds have the same 130 of 386,
so the held-wire sessions keep the rule's marks. The wholly tapered trunks
of release 1.1's final DEF therefore come from the mend, which takes the
rules off while the router passes over the whole top. The mend's own output
was not read on any of these builds.

Commit ae9687e rings each box of a held trunk path that carries the rule
with obstructions as wide as the rule's extra spacing during the ECO's
routing sessions, and has the mend put the trunks' wires back with their
rule where their shapes did not change. With ``ECO_CLOCK_RULES=1`` the patch
step held the trunks by 1,492 obstructions, read the same slack, cells and
nets as without them, and its router left 4 markers, as before. ``flow/eco/ecc_count.mk`` sets
``ECO_CLOCK_RULES`` to 0, which keeps release 1.1 as built, and the scripts'
default is 1. Release 1.0's lane ECO stage routes nothing (0 nets to route
again) and passes its database through. Its top's ECO stage adds 13 hold
buffers and routes 36 nets with every trunk held; run with the rule kept
(1,492 obstructions) and without it, it gave the same DEF and the same SPEF
but for its date line.

Routed cells resized
--------------------

``[frozen]`` counted 34 resized routed cells on the recorded ECO'd top. On
the third build the patch's repair gave 31 release cells another master
(``FLW-0974``: 31 resized in place, 2 given their size back), the same 31 as
in the second folder, and the rounds 3 more (``_27569_``, ``_31754_``,
``place10187``) and ``_30215_`` again, 34 in all as recorded. The rounds'
own counts (20, 4 and 2 resized in place) are mostly cells that the patch
added. The cells and the release paths through them are tabled in chapter
Release 1.1 ECO, section Routed cells resized. ``_27569_`` (``OR3x1`` to
``OR3x2``) is on the release's worst path, ``release_ptr[1]`` to
``bc_sel[0]``, and the patch's ``_23860_`` and ``_23872_`` on its
neighbours from ``release_ptr[5]`` and ``release_ptr[0]``. The third round
changed no release cell.

Not run
-------

- The full ECO (the top's ECO stage, the rounds, the mend, fill and GDS) on
  the corrected flow in either folder, so the final DEF and netlist of two
  folders were not compared. Only the patch step was compared.
- The mend's restoring of the trunks' rule, which runs only in the mend.
- Sign-off of any of these builds.
