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

![Top after routing](runs/top_route_2.png)

*The routed top (`runs/top_route_2.rst`): lanes 0 to 3 in the north row,
4 to 7 mirrored in the south row, the top's logic in the spine between them
and the clock channel between lanes 5 and 6. Colour is placement density.*

## Status

The RTL of both levels is frozen (chapter Architecture, section RTL freeze).
The **lane is signed off**: `signoff run signoff/fsed_lane.toml` gives SIGNOFF
PASS, on a rebuild from an empty build folder that repeated the run of
`runs/lane_signoff_2.rst` exactly. The **top is not signed off**: the
committed flow takes it to GDS with the lanes merged, and its whole
`signoff run` leaves setup, slew, one clock pin's slew and static drop open;
the project's flat timing fails too. Each is a row in `signoff/pending`
(`runs/top_route_2.rst`). Both levels were built from an empty build folder
by the committed targets, run in turn (`make lane-final lane-views`,
`make top-final`, each level's `signoff run`, the own checks), not by one
`make signoff`. All figures below come from commit d9d3056 and the runs named
beside them.

| Target (specification) | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Sustained rate | at most 5.0 cycles a line | 4.504 (bench, whole design) | | `signoff run`, bench |
| Line latency, no contention | at most 43 cycles | 42 (bench, whole design) | | `signoff run`, bench |
| Setup at SS, routed and extracted | met | +5.3 ps | **-85.4 ps**, 177 endpoints; outputs -56.6 ps | `runs/top_route_2.rst` |
| Hold, every corner and mode | met | +5.8 ps | +5.2 ps | `runs/top_route_2.rst` |
| Slew | Liberty limits | met | **124 pins over 320 ps at SS**, worst 683 ps | `runs/top_route_2.rst` |
| Port buffers | a buffer at each port | met | **67 `scan_out` ports without one** | `runs/top_route_2.rst` |
| Clock-pin slew | at most 60 ps | met, 34 ps at TT | **75.5 ps at one pin** (TT) | `runs/top_route_2.rst` |
| Static IR drop | lane 0.4%, top 1.6% | 0.348% | **2.44% VDD, 2.41% VSS** | `runs/top_route_2.rst` |
| Routing, DRC, LVS, grid, macros | clean | clean | routing, LVS, grid, macros clean; DRC clean in the 233 windows drawn | `runs/top_route_2.rst` |
| Equivalence, gate-level simulation, RTL checks | pass | pass | pass | `signoff run` |
| Clock-domain crossings, structure | listed and synchronized | pass | pass | `signoff run` |
| Power (workload) | reported | 38.4 mW | 316.8 mW | `signoff run` |
| Cells (estimates 20,000 and 15,500) | ceilings 40,000 and 31,000 | 16,048 routed (12,321 synthesized) | 21,885 routed | `runs/top_route_2.rst` |
| Lane starting utilization | 56% | 56.00% | | `make lane-checks` |
| SLVT share | at most 25% | 14.0% | 0% | `make top-targets` |
| Channels between lanes | at most 10 um | | 9.996 um widest | `make top-targets` |
| Scan chains | at most 600 flops | 451 longest | 451 longest (416 of the top's own) | `make top-targets` |
| Scan shift through every chain | each chain returns its pattern | 8 chains pass | 72 chains pass | `make scan-shift` |
| Control outputs after reset (four-state) | none unknown | pass (RTL and netlist) | pass (synthesized netlist) | `make four-state` |
| Flat timing across both levels | no miss, and agrees with each level's own | equal to the lane's own | **fails**: setup -81.4 ps and hold -5.8 ps (one endpoint) at SS, 24.5 and 21.1 ps worse than with the views | `make flat-timing` |
| Withdrawn macro | none in any netlist or GDS | none | none | `make withdrawn` |

Outlines at freeze: the lane 96.228 by 98.28 um (9,457.3 um2), the top
425.142 by 267.03 um (113,525.7 um2). The runs table is `runs/runs.rst`.

### Open

- Top setup. The lane's status (`st_buf`) leaves the lane 416 ps after its
  clock pin and is decoded against all 64 tags in the scoreboard, after up to
  200 um of spine. The RTL change this calls for (a lookup by each entry's
  own lane and buffer, or a register stage, which would take the latency to
  the limit of 43) is not made. The output registers stand in the spine,
  100 um from the north pins, with no rows between.
- Top slew on the port wires and the unbuffered `scan_out` ports: the
  stream and output pins join the spine over the lanes, and the only rows
  near them are the clock channel's. A first try at rows in the north
  channel stopped the detailed placer (DPL-0036).
- Top static drop: 2.44% against 1.6% with the 2 um M8 and M9 mesh every
  10 um and the 280 bump sites of the sign-off configuration.
- The top's ECO after detailed routing is off (`TOP_ECO=0`): its repair
  reached -39.5 ps, but rerouting the 700 nets it marked, most of them of
  threshold-voltage swaps that move no pin, did not converge in 40 minutes.
- `flow/fsed_lane/eco.tcl` and `eco_report.tcl` repeat most of
  `flow/common/eco.tcl` and `eco_report.tcl`; the lane moves to the common
  scripts at its next rebuild, which this freeze of its signed-off layout
  has not called for.
- The four-state reset check reads the top's synthesized netlist, since
  Icarus does not parse the top's RTL; the lane's runs on its RTL and netlist.
- The flow's own figure of setup at global route (-184.7 ps) and its report
  script's (-70.5 ps) differ; sign-off's figure after routing is the one
  quoted.

`LINE_BUFFERS` is 4. By the specification's sizing rule it is the value
nearest 20,000 lane cells among those whose workload run meets 5.0 cycles a
line; all of 2, 3 and 4 met it (4.39, 4.48 and 4.50 cycles a line in the
workload run, on the RTL of commit 1d5bbb6), and the lane is well under the
estimate at every value, so the estimate is to be corrected. The workload
understates reorder stalls: at 2 buffers it gives 4.39 cycles a line, where
the specification plans one line per 6 cycles under reorder stalls.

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
not proved). The bench's ten runs take about 20 s of simulation alone and
80 to 120 s on a loaded machine, over the 40 s aimed at. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, lane first, `signoff run` on each, then `make own-checks` |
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
