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

The figures of this section come from the builds of run records Clock
slew 2 and Clock slew 3, made with the flow of commit 123b79a (release 1.0's
top from its tree stage with the flow of commit 2618a9b, whose ECO stage the
flow of commit 123b79a gives again byte for byte) and, for release 1.1's
ECO'd top, the flow of commit f511bd7 (run record Clock slew 3; its ECO
script differs from the one run only in a figure of a comment), unless
another run is named.

**Clock-path slew.** The own check `make clock-slew` reads every pin of both
clock trees, flat over both levels on their extracted parasitics, at SS, TT
and FF in `func` and `shift`, against the SDC's 60 ps. With the tree of
chapter Floorplan, section Clock, and the clock ECO that starts the top's ECO
stage, it passes on release 1.0's top (worst 54.3 ps at SS, 51.8 at TT, 51.4
at FF) and on release 1.2's top (55.0 ps at SS, 52.6 at TT, 52.2 at FF)
(run record Clock slew 2, which also tells the first attempts on the tree).
On release 1.1's ECO'd top it passes with no margin at SS: 60.0 ps at SS
(a new leaf buffer's input on a net behind a lane crossing), 53.8 at TT, 51.7
at FF (run record Clock slew 3, the third attempt on that top; the second,
in run record Clock slew 2, read 65.7 ps at SS). Earlier, release 1.0's top
read 187.5 ps at SS with the tree on which commits 75fa1d0 (release 1.0) and
0b84374 (release 1.1) were signed off (run record Clock slew 1); those
commits' sign-offs did not measure it.

**Release 1.0 is signed off, with the new tree:** on a build of both levels in one build folder (lane and top at 8
threads), `signoff run signoff/fsed_lane.toml` gave SIGNOFF PASS (29 passed)
and `signoff run signoff/fsed_top.toml --record -j 6` SIGNOFF PASS (29
passed; not applicable: frozen, antenna, rebuilt, faults, record), and `make
clock-slew` passed at every corner and mode (run record Clock slew 2). The
top was rebuilt from the tree stage on; the lane is the build of sources
unchanged since commit 75fa1d0. No run with `--release` was made on this
build. `make own-checks` (placed lane, withdrawn macro, bump sites, top targets,
scan shift, four-state reset, flat timing) passed on it. The column "Top, release 1.0" below comes from that
`signoff run` (figures in `runs/signoff.csv`); the lane's column from
`runs/make_signoff_2.rst`.

**Release 1.1 (`ECC_COUNT`) is signed off** (no `--release` run). It is
the ECO (chapter Release 1.1 ECO) on the routed database of release 1.0's
top above. It adds 703 gates and 50 flops and removes 109 gates, repairs the
patch on placement estimates and in three timing rounds on its extraction,
and routes only changed nets with every other wire held. The new flops hang
on 15 leaf buffers of their own (BUFx8) beside the nearest leaves; nine of
them hang on three copies of their parent nets' drivers, so that those
routed nets keep release 1.0's wires, and the held wires keep the clock
trees' rules. `signoff run signoff/fsed_top_ecc_count.toml --record -j 6`
gave SIGNOFF PASS, 30 passed (run record Clock slew 3), and `make eco-ecc-count-checks`
passed every own check (top targets, scan shift, four-state reset, flat
timing, clock-path slew). The rows of `fsed_top_ecc_count` in
`runs/signoff.csv` come from that run.
The ECO's earlier runs and causes are in `runs/eco_ecc_count_2.rst` to
`runs/eco_ecc_count_4.rst`; commit 0b84374, release 1.1 as first signed off
on release 1.0's earlier tree (`runs/make_signoff_3.rst`), passed `signoff
run --release` before the clock-path slew was measured, and its ECO'd top
depended on the build folder (fixed in commit eb27a7c).

**Release 1.2 (the DDR5-8400 speed grade, 952 ps) is not signed off.** Its
flow, configurations (`fsed_lane_8400`, `fsed_top_8400`), own checks and
hand-off are in place, and `make signoff` builds it; no release run has been
made. On the builds of this work (run records Lane 8400 1 and Clock slew 2,
chapter Speed grade DDR5-8400):

- Lane: `signoff run signoff/fsed_lane_8400.toml --record` gave SIGNOFF
  PASS (28 passed): setup +9.5 ps, hold +5.6 ps at FF, both rails under the
  0.4% share, 40.2 mW; a later run without `--record` on the same GDS, 29
  passed.
- Top: rebuilt from the tree stage with the tree of chapter Floorplan,
  section Clock, and the clock ECO; SLVT on 5.8% of its cells. The flow's
  final figures are setup +3.9 ps and hold +1.4 ps. `make grade-own-top`
  passed every own check, `make clock-slew` among them (55.0 ps at SS, 52.6
  at TT, 52.2 at FF).
  `signoff run signoff/fsed_top_8400.toml --record -j 3` gave SIGNOFF FAIL,
  24 passed: port-register skew 90.7 ps at SS against 47.6 (85 output
  registers of the north margin, a cause older than the clock ECO), and
  coverage, mutants and gatesim on the bench's `ecc_count` run below; its
  figures in `runs/signoff.csv` come from that failing run.
- Bench on the grade's RTL: 4.714 cycles a line and latency 42. The test
  `ecc_count` fails at 952 ps: its read probes count core cycles from an
  APB clock edge, whose phase moves at a clock ratio of 10.504, so the two
  searches end 2 cycles apart instead of 1 (it passes at 1.0 and 1.25 ns).
  It stays in and is listed in `signoff/pending`, so the grade top can reach
  SIGNOFF OPEN, not PASS, with the locked bench.

| Target (specification) | Limit | Lane (`runs/make_signoff_2.rst`) | Top, release 1.0 (`signoff run --record`, run record Clock slew 2) | Top, release 1.1, ECO'd (`signoff run --record`, run record Clock slew 3) | Run |
|---|---|---|---|---|---|
| Sustained rate | at most 5.0 cycles a line | 4.775 (bench, whole design, reorder stalls of the chapter Verification) | | 4.775 (bench on the patched RTL) | `signoff run`, bench |
| Line latency, no contention | at most 43 cycles | 42 (bench, whole design); since commit 5919e24 the worst over every lane, channel, length and table set | | 42 (bench on the patched RTL) | `signoff run`, bench |
| Setup at SS, routed and extracted | met | +5.3 ps | +12.2 ps | +19.2 ps, `u_regs.corrected[1]` to `u_regs.ecc_count[10]` (new logic) | `signoff run`, slack |
| Hold, every corner and mode | met | +5.8 ps | +2.9 ps (FF) | +2.7 ps (FF) | `signoff run`, slack |
| Slew and capacitance | Liberty limits | met | met | met | `signoff run`, electrical |
| Port buffers | a buffer at each port | met | met | met | `signoff run`, electrical |
| Clock-pin slew at registers (`signoff`'s clocks check) | at most 60 ps at TT | met, 33.8 ps | met, 30.2 ps | met, 53.8 ps (`u_regs.corrected[0]`, a new flop) | `signoff run`, clocks |
| Clock-path slew, every pin of both trees (`make clock-slew`) | at most 60 ps (SDC) at every corner and mode | inside the lanes, timed flat in the 1.0 top: at most 51.2 ps at SS, 44.2 at TT, 42.5 at FF (a macro clock buffer) | met: 54.3 ps at SS, 51.8 at TT, 51.4 at FF, the same in `func` and `shift`; `apb_clk` 27.9 ps at SS | met with no margin: 60.0 ps at SS (`eco_ecc_count_clkleaf_9/A`), 53.8 at TT, 51.7 at FF, the same in `func` and `shift`; `apb_clk` 27.9 ps at SS | `make clock-slew`, run records Clock slew 2 and 3; release 1.2's top (flow of commit 123b79a): 55.0 ps at SS, 52.6 at TT, 52.2 at FF, the same in `func` and `shift`, met |
| Port-register skew | at most 50 ps | met, 21.6 ps | met, 31.5 ps at SS, 22.4 ps at FF | met, 33.0 ps at SS, 22.2 ps at FF | `signoff run`, clocks |
| Static IR drop | lane 0.4%, top 1.6% | 0.348% | 0.94% VDD, 0.85% VSS | 0.94% VDD, 0.91% VSS | `signoff run`, ir |
| Routing, DRC, LVS, grid, macros | clean | clean | clean (DRC deck on the default draw of 233 of 1,161 windows) | clean (the same draw) | `signoff run` |
| Frozen layout of the ECO | no moved cell; changes listed | | | met: 860 cells added, 109 removed, 0 moved, 19 routed cells resized, 1,316 nets routed again | `signoff run`, frozen |
| Power (workload) | reported | 38.3 mW | 317.4 mW | 317.6 mW | `signoff run`, power |
| Equivalence, gate-level simulation, RTL checks, levels | pass | pass | pass | pass (against the patched synthesis and RTL) | `signoff run` |
| Clock-domain crossings, structure | listed and synchronized | pass | pass | pass | `signoff run` |
| Cells (estimates 20,000 and 15,500) | ceilings 40,000 and 31,000 | 16,048 routed (12,321 synthesized) | 24,978 after routing, as `make top-targets` counts them (18,627 synthesized) | 25,729 after routing (19,104 synthesized) | `make top-targets` |
| Lane starting utilization | 56% | 56.00% | | | `make lane-checks` |
| SLVT share | at most 25% | 14.0% | 0% | 0% | `make top-targets` |
| Scan chains | at most 600 flops | 451 longest | 451 longest | 451 longest | `make top-targets` |
| Scan shift through every chain | each chain returns its pattern | 8 chains pass | 72 chains pass | 72 chains pass | `make scan-shift` |
| Control outputs after reset (four-state) | none unknown | pass (RTL and netlist) | pass (RTL, two modules as Yosys elaborates them, and netlist) | pass (patched RTL and netlist) | `make four-state` |
| Flat timing across both levels | no miss, and within 5 ps of each level's own inside it and 10 ps across a lane's edge | equal to the lane's own | pass | pass (top alone: setup +19.2 ps at SS, hold +2.7 ps at FF) | `make flat-timing` |
| Withdrawn macro | none in any netlist or GDS | none | none | none in its synthesized netlist (its final files not checked in this work) | `make withdrawn` |

Outlines at freeze, now also goals of the limits: the lane 96.228 by 98.28 um
(9,457.3 um2), the top 425.142 by 267.03 um (113,525.7 um2). The runs table
is `runs/runs.rst`.

### Open

- Release 1.1's ECO'd top meets the clock-path slew at SS with no margin
  (60.0 ps against 60): the net `clkstage_clkbuf_4_5_0_clk_regs_net`, whose
  driver sits behind a lane crossing and so gets no copy, is routed again
  with its new leaf buffers (59.7 to 60.0 ps at its sinks, 35.2 in release
  1.0), and the new leaf buffer beside `clkbuf_leaf_136` drives ten flops
  over 38 um (59.9 ps at `u_regs.corrected[0]/CLK`). Placing the buffers of
  copied drivers at their flops' centre, or a larger driver on that net,
  was not tried (run record Clock slew 3).
- Release 1.2's port-register skew fails (90.7 ps at SS against 47.6): the
  north margin's output registers behind the tree builder's wire-repair
  buffer `max_length16824` (`signoff/pending`, run record Clock slew 2). The
  grade's coverage and mutants cannot be measured while the locked bench's
  `ecc_count` run fails at 952 ps, and gatesim fails on that run.
- Port skew on release 1.0 is 31.5 ps at SS and 22.4 ps at FF (limit 50).
- The own check `make clock-slew` prints 1,200 warnings `object 'NULL' not
  found` a session: the tree builder's dummy loads, whose outputs drive no
  net, which the check leaves out by design.
- `make signoff` passes `SIGNOFF_FLAGS` to every sign-off run; with
  `--release --record` signoff refuses to run, so a release uses
  `SIGNOFF_FLAGS=--release` and records in a run of its own.
- The top's DRC deck runs on 233 of the die's 1,161 windows a draw. On the
  build of commit 0b84374's release run, the default draw and seeds 7 and
  11 passed on both the 1.0 top and the ECO'd top (`runs/make_signoff_3.rst`);
  on the tops rebuilt with the new tree only the default draw ran. The
  three draws together do not cover every window.
- The lanes of release 1.1 are the ones that the same make builds for the
  1.0 top, from sources unchanged since commit 75fa1d0. Their netlist, DEF,
  LEF and Liberty views equal byte for byte those of another build of the
  same sources (the GDS differs only in its header dates); they were not
  compared with the files of release 1.0's own build, which is gone.
- The margin trial of run record ECO ECC count 2 and the review's build
  differed from the record because the ECO removed dead cones in an order
  that followed memory addresses (run record ECO ECC count 4). The fix
  changed release 1.1's ECO'd top; the ECOs of run records Clock slew 2 and 3 ran
  on the corrected flow. The fixed ECO was compared in two folders only up
  to the patched database, not to the final DEF.
- The grade's flow was made to repeat in any build folder where a cause was
  found (lane clock drivers removed by name, netlist source paths by
  checkout path), but its record and release builds have not yet been
  compared.
- Release 1.0's own top flow still removes its lane clock drivers in the
  order of their handles (left so that 1.0 builds as before).
- The clock-rule keep-out of held trunks stands twice, in
  `flow/common/eco.tcl` and `flow/eco/functional_eco.tcl` (about 70 lines),
  and `scripts/check_clock_spacing.tcl` repeats their wire-reading loops;
  the two also repeat the router's pass sequence (about 12 lines), and the
  landing buffer of `flow/fsed_top/clock_eco.tcl` repeats the buffer
  insertion of `flow/fsed_top/cts_post.tcl` (about 10 lines). They are to
  be shared once runs can show that the shared copies give the same
  results.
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
