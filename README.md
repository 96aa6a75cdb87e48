# Dhule-FSED

Dhule-FSED is the inline entropy decoder of one DDR5-8000 channel of a CXL
memory-expansion controller, and from release 1.2 of a DDR5-8400 channel. Compressed 64-byte lines arrive from the memory
controller's read path in one or two 256-bit beats; eight decode lanes
(`fsed_lane`) decode them with tANS tables held in SEC-DED protected SRAM, and
the top (`fsed_top`) returns them in tag order on two credited 256-bit output
channels. Firmware writes the tables over APB3, and from release 1.1 reads
a count of corrected table reads (`ECC_COUNT`), added as a functional ECO on
the routed top of release 1.0. The block runs at 1.0 GHz on
ASAP7 with 64 `fakeram7_256x32` macros (eight per lane) and is built with
OpenROAD-flow-scripts. Release 1.2, the DDR5-8400 speed grade, is release
1.1's function built again as a base layout at 1.05 GHz (952 ps) on the same
outlines, pins and grid (chapter Speed grade DDR5-8400). The specification is in `doc/` (start at
`doc/index.rst`).

![Top after routing](runs/top_release_1.png)

*The routed top of release 1.0 (`runs/make_signoff_2.rst`): lanes 0 to 3 in
the north row, 4 to 7 mirrored in the south row, the top's logic in the spine
between them, and the stream and output buses (pink) running on M7 straight
over lanes 1, 2, 5 and 6 to the port registers and buffers in the north and
south margins.*

## Status

**No release is signed off while the clock-path slew is open.** The own
check `make clock-slew` (every pin of both clock trees, flat over both
levels, at SS, TT and FF in `func` and `shift`, against the SDC's 60 ps) fails
on release 1.0's top rebuilt from an empty build folder with the flow on
which the figures below stand: 187.5 ps at SS, 184.2 ps at TT and 185.6 ps at
FF, at the inputs of tree buffers behind long wires (run record Clock slew
1). Release 1.1's ECO'd top keeps that tree, and the grade's top had the
same misses on global-route parasitics. The flow's tree has been laid out
again for every top (chapter Floorplan, section Clock). On release 1.0's top
at detailed route it reads 115.8 ps at SS and 113.8 ps at TT, with 4 pins
over the limit, all at the end of the wires that cross a lane to a margin;
the lanes' distribution and the leaves are within it (run record Clock slew
1). No top has been signed off on it. The item stands in `signoff/pending`, so `signoff run --release`
fails on every top. The releases' paragraphs below tell what was signed off
before this check existed.

**Release 1.0 is commit 75fa1d0. Both levels passed `signoff`, before the clock-path slew was measured:** `signoff run
--release` gave SIGNOFF PASS on `fsed_lane` (29 passed) and on `fsed_top` (30
passed), with `signoff/pending` empty, on the build of one `make signoff`
from a clean checkout with an empty build folder (`runs/make_signoff_2.rst`,
4 h 49 min at pinned thread counts). Every own check passed. That make
exited with status 2, because signoff refuses `--record` with `--release`;
the two passing runs were started by hand on the same build. Figures below come from
`runs/make_signoff_2.rst` (commit 75fa1d0) unless another run is named;
`runs/signoff.csv` holds them.

**Release 1.1 (`ECC_COUNT`) is commit 0b84374, and it passed `signoff`, before the clock-path slew was measured:** one
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone with an empty
build folder, at the pinned thread counts, exited 0 in 2 h 46 min
(`runs/make_signoff_3.rst`). It built the lane and the 1.0 top, patched the
1.0 top's routed database by the ECO, and gave SIGNOFF PASS with `--release`
on `fsed_lane` (29 passed), `fsed_top` (30 passed) and
`fsed_top_ecc_count` (31 passed, its figures equal to the recorded ones);
`signoff/pending` is empty, and the own checks of the lane and of the ECO'd
top and the hand-off of 1.1 (21 files) passed. The ECO (chapter Release 1.1
ECO) adds 703 gates and 50 flops and removes 109 gates, repairs the patch on
placement estimates and in three timing rounds on its extraction, and
routes only changed nets with every other wire held; `[frozen]` passes 7 of
7 with 839 cells added, 109 removed, none moved and 1,333 nets routed again,
against goals of 880, 153, 0 and 1,720, and counts 34 routed cells resized
in place (no goal; chapter Release 1.1 ECO, section Routed cells resized). The ECO's runs and causes are in
`runs/eco_ecc_count_2.rst` and `runs/eco_ecc_count_3.rst`. The 1.1 column
below comes from `runs/make_signoff_3.rst` (commit 0b84374). `make
signoff-1.0-top` signs off the 1.0 top alone.

**Release 1.1's ECO'd top depends on the build folder** at commit 0b84374
(`runs/eco_ecc_count_4.rst`): the patch removed the dead cones in an order
that followed memory addresses, so each folder routed the patch in its own
way. Commit eb27a7c fixes the order, and two folders then give the same
patched database byte for byte. The fix changes the ECO'd top, so the
figures of release 1.1 above come from a flow that no longer gives them, and
its record and release run are to be made again on the corrected flow.

**Release 1.2 (the DDR5-8400 speed grade, 952 ps) is not signed off.** Its
flow, configurations (`fsed_lane_8400`, `fsed_top_8400`), own checks and
hand-off are in place, and `make signoff` builds it; the release run has not
been made. State on the builds of this work (run records Lane 8400 1 and Top
clock tree 8400 1, chapter Speed grade DDR5-8400):

- Lane: the grade's netlist is release 1.0's; on the frozen outline its
  starting utilization is 56.00%. Its port budgets were derived again (the
  top keeps 360 ps of each input path and 600 ps of each output path). The
  second build met every check of `signoff run` but the drop (VDD 0.406% of
  0.4%, at a delay buffer of the tree by a macro halo), with setup +20.4 ps
  and hold +4.2 ps at FF (release 1.0: +5.8 ps). The third build, with the
  tree's delay buffers also on straps, gave **SIGNOFF PASS** on
  `fsed_lane_8400` (28 passed, `--record`, rows in `runs/signoff.csv`):
  setup +9.5 ps, hold +5.6 ps at FF, both rails under the 0.4% share,
  40.2 mW (run record Lane 8400 1). The top was not yet built on it.
- Top: with SLVT (5.8% of the top's cells) and landing buffers at the
  clock's lane crossings, the first top at 952 ps, built on the second
  lane's views, read +25.8 ps of setup and -4.7 ps of hold after global
  routing (flow's figures, before detailed routing). Its routed, extracted
  figures, port skew after routing and sign-off are not yet known.
- Bench on the grade's RTL: 4.714 cycles a line and latency 42. The test
  `ecc_count` fails at 952 ps: its read probes count core cycles from an
  APB clock edge, whose phase moves at a clock ratio of 10.504, so the two
  searches end 2 cycles apart instead of 1 (it passes at 1.0 and 1.25 ns).
  It stays in and is listed in `signoff/pending`, so the grade top can reach
  SIGNOFF OPEN, not PASS, with the locked bench.

| Target (specification) | Limit | Lane | Top, release 1.0 | Top, release 1.1 (`runs/make_signoff_3.rst`, commit 0b84374) | Run (release 1.0) |
|---|---|---|---|---|---|
| Sustained rate | at most 5.0 cycles a line | 4.775 (bench, whole design, reorder stalls of the chapter Verification) | | 4.775 (bench on the patched RTL) | `signoff run`, bench |
| Line latency, no contention | at most 43 cycles | 42 (bench, whole design); since commit 5919e24 the worst over every lane, channel, length and table set | | 42 (bench on the patched RTL) | `signoff run`, bench |
| Setup at SS, routed and extracted | met | +5.3 ps | +13.7 ps | +17.2 ps (new logic, `ecc_count`; the release's worst path +78.0 ps) | `runs/make_signoff_2.rst` |
| Hold, every corner and mode | met | +5.8 ps | +2.5 ps (FF) | +3.3 ps (FF, a scan link of 1.0; the release's worst link +9.4 ps) | `runs/make_signoff_2.rst` |
| Slew and capacitance | Liberty limits | met | met | met | `runs/make_signoff_2.rst` |
| Port buffers | a buffer at each port | met | met | met | `runs/make_signoff_2.rst` |
| Clock-pin slew at registers (`signoff`'s clocks check) | at most 60 ps at TT | met, 33.8 ps | met, 29.6 ps | met, 55.0 ps | `runs/make_signoff_2.rst` |
| Clock-path slew, every pin of both trees (`make clock-slew`) | at most 60 ps (SDC) at every corner and mode | inside the lanes, timed flat in the rebuilt 1.0 top: worst 42.4 ps at SS, 33.8 at TT, 30.3 at FF, at a register | **not met**: 187.5 ps at SS, 184.2 at TT, 185.6 at FF, the same in `func` and `shift` (43, 37 and 37 pins over), on release 1.0's top rebuilt with the flow of commit 77729f7; `apb_clk` 28.0 ps at SS | not measured; the ECO'd top keeps 1.0's tree | run record Clock slew 1 |
| Port-register skew | at most 50 ps | met, 21.6 ps | met, 45.2 ps at SS, 48.0 ps at FF | met, 44.1 ps at SS, 47.3 ps at FF | `runs/make_signoff_2.rst` |
| Static IR drop | lane 0.4%, top 1.6% | 0.348% | 0.97% VDD, 0.85% VSS, in the spine | 0.97% VDD, 0.87% VSS | `runs/make_signoff_2.rst` |
| Routing, DRC, LVS, grid, macros | clean | clean | clean (DRC deck on the default draw of 233 of 1,161 windows, and on seeds 7 and 11, `runs/make_signoff_3.rst`) | clean (DRC deck on the default draw, and on seeds 7 and 11, `runs/make_signoff_3.rst`) | `runs/make_signoff_2.rst` |
| Power (workload) | reported | 38.3 mW | 317.4 mW | 317.5 mW | `runs/make_signoff_2.rst` |
| Equivalence, gate-level simulation, RTL checks, levels | pass | pass | pass | pass (against the patched synthesis and RTL) | `signoff run` |
| Clock-domain crossings, structure | listed and synchronized | pass | pass | pass | `signoff run` |
| Cells (estimates 20,000 and 15,500) | ceilings 40,000 and 31,000 | 16,048 routed (12,321 synthesized) | 25,101 after routing, as `make top-targets` counts them (18,627 synthesized) | 25,831 after routing, as `make top-targets` counts them (19,104 synthesized) | `runs/make_signoff_2.rst` |
| Lane starting utilization | 56% | 56.00% | | | `make lane-checks` |
| SLVT share | at most 25% | 14.0% | 0% | 0% | `make top-targets` in `runs/make_signoff_2.rst` |
| Scan chains | at most 600 flops | 451 longest | 451 longest | 451 longest | `make top-targets` in `runs/make_signoff_2.rst` |
| Scan shift through every chain | each chain returns its pattern | 8 chains pass | 72 chains pass | 72 chains pass | `make scan-shift` in `runs/make_signoff_2.rst` |
| Control outputs after reset (four-state) | none unknown | pass (RTL and netlist) | pass (RTL, two modules as Yosys elaborates them, and netlist) | pass (patched RTL and netlist) | `make four-state` in `runs/make_signoff_2.rst` |
| Flat timing across both levels | no miss, and within 5 ps of each level's own inside it and 10 ps across a lane's edge | equal to the lane's own | pass | pass | `make flat-timing` in `runs/make_signoff_2.rst` |
| Withdrawn macro | none in any netlist or GDS | none | none | none | `make withdrawn` in `runs/make_signoff_2.rst` |

Outlines at freeze, now also goals of the limits: the lane 96.228 by 98.28 um
(9,457.3 um2), the top 425.142 by 267.03 um (113,525.7 um2). The runs table
is `runs/runs.rst`.

### Open

- Clock-path slew (above): the four crossing wires of the new tree are over
  the limit (64.2 to 115.8 ps at SS); their routes are to be read and mended
  (attempt 1 of the requirements' three), and releases 1.0, 1.1 and 1.2
  built and signed off on the mended tree;
  release 1.1's ECO is to be run on the new 1.0 top, and its leaves that take
  new flops checked with `make clock-slew SLEW_TOP=build/eco_ecc_count/results`.
- The ECO's clock-pin slew is 55.0 ps at TT (release 1.0: 29.6), where leaves
  took up to four new flops; the limit is 60.
- Port skew passes by 2.7 ps (47.3 ps of 50 at FF) on release 1.1, and by
  2 ps (48.0) on release 1.0. The north margin's branches reach it on one
  unbuffered wire of about 100 um over the north lanes, and every other
  branch and lane clock pin has one more buffer stage to meet it.
- `make signoff` passes `SIGNOFF_FLAGS` to every sign-off run; with
  `--release --record` signoff refuses to run, so a release uses
  `SIGNOFF_FLAGS=--release` and records in a run of its own.
- The top's DRC deck runs on 233 of the die's 1,161 windows a draw. On the
  build of the release run, the default draw and seeds 7 and 11 passed on
  both the 1.0 top and the ECO'd top (`runs/make_signoff_3.rst`); the
  three draws together do not cover every window.
- The lanes of release 1.1 are the ones that the same make builds for the
  1.0 top, from sources unchanged since commit 75fa1d0. Their netlist, DEF,
  LEF and Liberty views equal byte for byte those of another build of the
  same sources (the GDS differs only in its header dates); they were not
  compared with the files of release 1.0's own build, which is gone.
- The margin trial of run record ECO ECC count 2 and the review's build
  differed from the record because the ECO removed dead cones in an order
  that followed memory addresses (run record ECO ECC count 4). The fix
  changes release 1.1's ECO'd top, whose record and release run are to be
  made again on the corrected flow; the fixed ECO was compared in two
  folders only up to the patched database, not to the final DEF.
- The grade's flow was made to repeat in any build folder where a cause was
  found (lane clock drivers removed by name, netlist source paths by
  checkout path), but its record and release builds have not yet been
  compared.
- Release 1.0's own top flow still removes its lane clock drivers in the
  order of their handles (left so that 1.0 builds as before).
- The clock-rule keep-out of held trunks stands twice, in
  `flow/common/eco.tcl` and `flow/eco/functional_eco.tcl` (about 70 lines),
  and `scripts/check_clock_spacing.tcl` repeats their wire-reading loops;
  they are to be shared in one file once an ECO run can show that the
  shared copy gives the same result.
- Mutant survivors (chapter Verification, section Mutants): the top's lane
  ingress `err1` (default draw) and the APB bridge's `request_addr` load
  (seed 7), both argued not visible at the ports; the lane's `st_err_ecc`
  outside `st_done` and the bit reader's idle shift (seed 7), argued, the
  first visible only to a bench of the lane alone. The lane's ingress
  `line0[53]` (seed 13) is caught since commit b038c61 by the run `short`
  (lines of 5 to 10 bytes). That run is not in release 1.1's bench, since
  signoff allows twelve runs and 1.1 already has twelve.
- The four-state check of the top simulates `fsed_dispatch` and
  `fsed_output` as Yosys elaborates them, since Icarus does not parse their
  RTL.
- The top's shift view reads up to 7.4 ps less `scan_out` setup slack than
  the routed netlist, so its check is held to 10 ps, not 5 (chapter
  Integration, section Hand-off views).

`LINE_BUFFERS` is 4. Under the workload of the chapter Verification, section
Workload, whose reorder stalls are set so that two buffers give about one
line per 6 cycles, the rates are 5.987, 5.271 and 4.775 cycles a line at 2, 3
and 4 buffers (seed 1), so 4 is the only one of the three that meets 5.0.

## Tools

The project needs the machine's tools where they are installed: `signoff`
(the sign-off command, version 1.6d; only its SIGNOFF PASS is a sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in; the
ECO's cone comparison runs Yosys's `yosys-abc`),
Verilator 5, Icarus Verilog 13 (the four-state reset check), OpenSTA (`sta`, clock-path slew and
flat timing), Python 3.11 with pytest, and for `make model` the Debian package
`rumur`. The ASAP7 platform is used through a run-time copy under `build/kit`
from which the withdrawn `fakeram_256x64` is removed (`make kit`).

## Test

The test command, which `.ci/run` runs after installing what it uses:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage`
on both levels of release 1.0, `signoff run --only lock,design,bench` on
release 1.1's patched RTL and on both levels of the DDR5-8400 grade, the
grade lane's flow through placement with its placement checks and floorplan
and scan target checks, `signoff run --early` on the placed grade lane and on
the synthesized netlists of the grade's top and of the 1.0 top, and the
withdrawn-macro check on every netlist built. A clean run takes about 20
minutes.

Weaknesses known from the tests are the mutant survivors listed above. The
bench's twelve runs simulate about 336 us, about 32 to 38 s on a loaded
machine, and the whole bench check 225 to 340 s, over the 40 s aimed at
(chapter Verification); most of a bench check is the C++ compile of the
design and bench (about 135 s for the lane and 168 s for the top, at a load
of about 9). Other targets:

| Target | What it does |
|---|---|
| `make signoff` | release 1.2, the DDR5-8400 grade: its lane and top from RTL to GDS, `signoff run` on `fsed_lane_8400` and `fsed_top_8400` (`SIGNOFF_FLAGS=--release` for a release), their own checks and the grade's hand-off; logs in `build/logs` (schedule in the chapter Speed grade DDR5-8400) |
| `make grade-TARGET` | a target of the lane or top flow with the grade's settings, in `build/fsed_lane_8400` and `build/fsed_top_8400` (for example `make grade-lane-place`); `make grade-own-lane`, `grade-own-top`, `grade-handoff` and `bench-grade` are the grade's own checks, hand-off and bench |
| `make signoff-1.1` | release 1.1: both levels from RTL to GDS, the ECO on the top's routed database, `signoff run` on the lane, the 1.0 top and the ECO'd top (`SIGNOFF_FLAGS=--release` for a release), the own checks of the lane and of the ECO'd top, and the hand-off of 1.1; logs in `build/logs` (schedule in the chapter Release 1.1 ECO) |
| `make eco-ecc-count` | the ECO of release 1.1 on the routed top: patched sources, synthesis, cone patch, placement, clock and scan, repair on estimates, route of the changed nets, the top's ECO stage as extraction and report only, three timing rounds on the extraction, a mend pass over the whole top, fill and GDS, in `build/eco_ecc_count` |
| `make eco-ecc-count-checks`, `eco-ecc-count-handoff` | the own checks of the ECO'd top (targets, scan shift, four-state reset, flat timing), and the hand-off views of 1.1 |
| `make signoff-1.0-top`, `bench-eco` | `signoff run` on the 1.0 top alone; the bench of release 1.1 on the patched RTL |
| `make handoff` | the hand-off views of release 1.0 in `build/handoff`: GDS (the top with its lanes), LEF, Liberty at SS, TT and FF (one corner a session; the top's in `func` and `shift`), routed netlist, SPEF, SDC of `func` and `shift`, with the merge, abstract, view, SDC read-back and withdrawn-macro checks and a manifest |
| `make clock-slew` | clock-path slew of the routed top and its lanes, flat, at SS, TT and FF in `func` and `shift`; `SLEW_TOP` names another top's results folder (the ECO'd top), `SLEW_LIMIT_PS` another limit. `make signoff`, `signoff-1.1` and `signoff-1.0-top` run it on each top that they sign off and fail on it |
| `make own-checks` | the project's own checks: placed lane, withdrawn macro, bump sites, top targets, scan shift, four-state reset, flat timing |
| `make model` | the Murphi ordering models (outside CI, about 7 minutes) |
| `make lane-place`, `lane-cts`, `lane-route`, `lane-eco`, `lane-final`, `lane-views` | lane flow stages; each reruns when its inputs' content changes |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | top flow stages, on the lane's views |
| `make docs` | docutils check of the chapters |

`build/` holds every result. It may be a link to a cache folder; nothing in it
is committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `lane/`, `top/` |
| `eco/` | release 1.1's RTL and testbench changes, as patches that make applies to a copy |
| `tb/`, `tests/` | the top-level testbench; its case generator and generated vectors |
| `model/` | Python reference model and its tests; `murphi/` ordering models |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | kit set-up, ORFS configurations and Tcl hooks by stage |
| `scripts/` | project checks that `signoff` does not make |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `runs/` | run records, pictures and the runs table |
| `doc/` | the specification |
