# Dhule-FSED

Dhule-FSED is the inline entropy decoder of one DDR5-8000 channel of a CXL
memory-expansion controller. Compressed 64-byte lines arrive from the memory
controller's read path in one or two 256-bit beats; eight decode lanes
(`fsed_lane`) decode them with tANS tables held in SEC-DED protected SRAM, and
the top (`fsed_top`) returns them in tag order on two credited 256-bit output
channels. Firmware writes the tables over APB3. The block runs at 1.0 GHz on
ASAP7 with 64 `fakeram7_256x32` macros (eight per lane) and is built with
OpenROAD-flow-scripts. The specification is in `doc/` (start at
`doc/index.rst`).

![Top after routing](runs/top_route_4.png)

*The routed top (`runs/top_route_4.rst`): lanes 0 to 3 in the north row,
4 to 7 mirrored in the south row, the top's logic in the spine between them,
and the stream and output buses (pink) running on M7 straight over lanes 1, 2,
5 and 6 to the port registers and buffers in the north and south margins.*

## Status

The **lane is signed off**: `signoff run signoff/fsed_lane.toml --record`
gives SIGNOFF PASS with the current workload (`runs/top_route_4.rst`, lane
of commit d9d3056, unchanged since `runs/lane_signoff_2.rst`). The **top is
not signed off**. The flow of commit 40b5b9a takes it to GDS with the lanes
merged and the ECO on, and its whole `signoff run --record`
(`runs/top_route_4.rst`) passes every check but two, `clocks` and `ir`, which
stand in `signoff/pending`: the north margin's output registers are clocked
up to 56.3 ps after the port registers' mean (limit 50), and the clock
channel's rows drop 5.0% (limit 1.6), because that run's grid left them
without M6 pairs. Commit fe9eaab restores those pairs; no top has been
signed off with it. Every own check passes on that build, flat timing
included. The levels were built by the committed targets run in turn (`make
lane-final lane-views`, `make top-final`, then `signoff run --record` and
`make own-checks`), not by one `make signoff` from a clean checkout, which
has not been run. Figures below come from commit 40b5b9a (top flow),
d9d3056 (lane) and the runs named beside them.

| Target (specification) | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Sustained rate | at most 5.0 cycles a line | 4.775 (bench, whole design, reorder stalls of the chapter Verification) | | `signoff run`, bench |
| Line latency, no contention | at most 43 cycles | 42 (bench, whole design) | | `signoff run`, bench |
| Setup at SS, routed and extracted | met | +5.3 ps | +0.3 ps | `runs/top_route_4.rst` |
| Hold, every corner and mode | met | +5.8 ps | +1.6 ps | `runs/top_route_4.rst` |
| Slew and capacitance | Liberty limits | met | met | `runs/top_route_4.rst` |
| Port buffers | a buffer at each port | met | met | `runs/top_route_4.rst` |
| Clock-pin slew | at most 60 ps at TT | met, 34 ps | met | `runs/top_route_4.rst` |
| Port-register skew | at most 50 ps | met | **56.3 ps at SS**, 136 of 1,363 north-margin registers over | `runs/top_route_4.rst` |
| Static IR drop | lane 0.4%, top 1.6% | 0.348% | **5.01% VDD, 4.94% VSS** in the clock channel; spine 0.97% and 1.06% | `runs/top_route_4.rst` |
| Routing, DRC, LVS, grid, macros | clean | clean | routing, LVS, grid, macros clean; DRC clean in the 233 windows drawn | `runs/top_route_4.rst` |
| Power (workload) | reported | 38.3 mW | 317.3 mW | `runs/top_route_4.rst` |
| Equivalence, gate-level simulation, RTL checks, levels | pass | pass | pass | `signoff run` |
| Clock-domain crossings, structure | listed and synchronized | pass | pass | `signoff run` |
| Cells (estimates 20,000 and 15,500) | ceilings 40,000 and 31,000 | 16,048 routed (12,321 synthesized) | 25,002 at global route (18,627 synthesized) | `runs/top_route_4.rst` |
| Lane starting utilization | 56% | 56.00% | | `make lane-checks` |
| SLVT share | at most 25% | 14.0% | 0% | `make top-targets` |
| Scan chains | at most 600 flops | 451 longest | 451 longest | `make top-targets` |
| Scan shift through every chain | each chain returns its pattern | 8 chains pass | 72 chains pass | `make scan-shift` |
| Control outputs after reset (four-state) | none unknown | pass (RTL and netlist) | pass (synthesized netlist) | `make four-state` |
| Flat timing across both levels | no miss, and within 5 ps of each level's own inside it and 10 ps across a lane's edge | equal to the lane's own | pass: setup +0.3 ps, hold +1.6 ps, every class within 0.7 ps | `make flat-timing` |
| Withdrawn macro | none in any netlist or GDS | none | none | `make withdrawn` |

Outlines at freeze, now also goals of the limits: the lane 96.228 by 98.28 um
(9,457.3 um2), the top 425.142 by 267.03 um (113,525.7 um2). The runs table
is `runs/runs.rst`.

### Open

- Port skew: the north margin's branches leave the spine on one unbuffered
  wire of about 100 um across the north lanes, whose channels have no rows
  for repeaters, and arrive about 45 ps after the spine's leaves. The tree
  builder does not balance that wire. The flow now gives every other branch
  and every lane clock pin one more buffer stage; on the fifth build's
  placement, with the tree's own estimate, that brought the spine's mean to
  within 31 ps of the north margin's (509 to 528 ps against 559 ps). It has
  not been routed or signed off.
- Static drop: the grid of commit fe9eaab (channel pairs back, two spine
  pairs over the pin rows kept) has not been signed off.
- A clean `make signoff` (about five and a half hours here) has not been run.
- Global route reads setup 26 to 42 ps better than extraction on the last
  two runs (+23.6 ps against -18.7 ps on `runs/top_route_4.rst`); the flow
  repairs with 30 ps of margin and the ECO mends the rest.
- One top mutant survives (lane ingress `err1`, masked at the top's ports).
- The four-state reset check reads the top's synthesized netlist, since
  Icarus does not parse the top's RTL; the lane's runs on its RTL and netlist.

`LINE_BUFFERS` is 4. Under the workload of the chapter Verification, section
Workload, whose reorder stalls are set so that two buffers give about one
line per 6 cycles, the rates are 5.987, 5.271 and 4.775 cycles a line at 2, 3
and 4 buffers (seed 1), so 4 is the only one of the three that meets 5.0.

## Tools

The project needs the machine's tools where they are installed: `signoff`
(the sign-off command, version 1.6d; only its SIGNOFF PASS is a sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in),
Verilator 5, Icarus Verilog 13 (the four-state reset check), OpenSTA (`sta`,
flat timing), Python 3.11 with pytest, and for `make model` the Debian package
`rumur`. The ASAP7 platform is used through a run-time copy under `build/kit`
from which the withdrawn `fakeram_256x64` is removed (`make kit`).

## Test

The test command, which `.ci/run` runs after installing what it uses:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage`
on both levels, the lane's flow through placement with its placement checks and
floorplan and scan target checks, and `signoff run --early` on the placed lane
and on the top's synthesized netlist. A clean run takes about 20 minutes.

Weaknesses known from the tests: the mutant draw of the top leaves one
survivor, the lane's header-error flag of its second ingress entry, which no
port shows because the top flags header faults itself (shown by simulation,
not proved: the workload run sends header-error lines through lane 0's
second entry, and a copy with the fault in every lane passed every run). The bench's ten runs take about 20 s of simulation alone and
80 to 120 s on a loaded machine, over the 40 s aimed at. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, lane first, `signoff run` on each (the lane's beside the top's flow), and `make own-checks` beside the top's `signoff run`; logs in `build/logs` |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS (the top with its lanes), LEF, Liberty at SS, TT and FF (one corner a session), routed netlist, SPEF, SDC of `func` and `shift`, with the merge, view, SDC read-back and withdrawn-macro checks and a manifest |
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
| `tb/`, `tests/` | the top-level testbench; its case generator and generated vectors |
| `model/` | Python reference model and its tests; `murphi/` ordering models |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | kit set-up, ORFS configurations and Tcl hooks by stage |
| `scripts/` | project checks that `signoff` does not make |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `runs/` | run records, pictures and the runs table |
| `doc/` | the specification |
