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

![Top after routing](runs/top_route_3.png)

*The routed top (`runs/top_route_3.rst`): lanes 0 to 3 in the north row,
4 to 7 mirrored in the south row, the top's logic in the spine between them,
and the stream and output buses (pink) running on M7 straight over lanes 1, 2,
5 and 6 to the port registers and buffers in the north and south margins.*

## Status

The **lane is signed off**: `signoff run signoff/fsed_lane.toml` gives SIGNOFF
PASS (`runs/lane_signoff_2.rst`); it did not change here. The **top is not
signed off**. Its flow of commit 51e712d takes it to GDS with the lanes
merged, and its whole `signoff run` (`runs/top_route_3.rst`) passes every
check but five. The `levels` check fails because the lane's sign-off report
predates the top's RTL change (the lane's design files include the top's);
the lane's `signoff run` was not repeated. The other four are rows in
`signoff/pending`: setup misses by 5.3 ps on
3 endpoints, 20 pins exceed the slew limit and one scan input has no buffer,
one clock pin's slew and one port register's skew are over, and the static
drop on VDD is 1.69% against 1.6%. The project's flat timing fails too. The
levels were built by the committed targets run in turn (`make top-route
top-final` on the lane of the previous build, then `signoff run --record`
and the own checks), not by one `make signoff` from a clean checkout, which
has not been run on this commit. Figures below come from commit 51e712d (top
flow) and d9d3056 (lane), and the runs named beside them.

| Target (specification) | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Sustained rate | at most 5.0 cycles a line | 4.775 (bench, whole design, reorder stalls of the chapter Verification) | | `signoff run`, bench |
| Line latency, no contention | at most 43 cycles | 42 (bench, whole design) | | `signoff run`, bench |
| Setup at SS, routed and extracted | met | +5.3 ps | **-5.3 ps**, 3 endpoints (TNS -9.7 ps) | `runs/top_route_3.rst` |
| Hold, every corner and mode | met | +5.8 ps | +1.8 ps | `runs/top_route_3.rst` |
| Slew | Liberty limits | met | **20 pins over 320 ps at SS**, worst 364 ps | `runs/top_route_3.rst` |
| Port buffers | a buffer at each port | met | **`scan_in[68]` without one** | `runs/top_route_3.rst` |
| Clock-pin slew | at most 60 ps at TT | met, 34 ps | **129.2 ps at one pin** | `runs/top_route_3.rst` |
| Port-register skew | at most 50 ps | met | **59.5 ps at one register** | `runs/top_route_3.rst` |
| Static IR drop | lane 0.4%, top 1.6% | 0.348% | **1.69% VDD**, VSS met | `runs/top_route_3.rst` |
| Routing, DRC, LVS, grid, macros | clean | clean | routing, LVS, grid, macros clean; DRC clean in the 233 windows drawn | `runs/top_route_3.rst` |
| Power (workload) | reported | 38.4 mW | 317.4 mW | `runs/top_route_3.rst` |
| Equivalence, gate-level simulation, RTL checks | pass | pass | pass | `signoff run` |
| Clock-domain crossings, structure | listed and synchronized | pass | pass | `signoff run` |
| Cells (estimates 20,000 and 15,500) | ceilings 40,000 and 31,000 | 16,048 routed (12,321 synthesized) | 24,484 at global route (18,627 synthesized) | `runs/top_place_5.rst` |
| Lane starting utilization | 56% | 56.00% | | `make lane-checks` |
| SLVT share | at most 25% | 14.0% | 0% | `make top-targets` |
| Scan chains | at most 600 flops | 451 longest | 451 longest | `make top-targets` |
| Scan shift through every chain | each chain returns its pattern | 8 chains pass | 72 chains pass | `make scan-shift` |
| Control outputs after reset (four-state) | none unknown | pass (RTL and netlist) | pass (synthesized netlist) | `make four-state` |
| Flat timing across both levels | no miss, and within 5 ps of each level's own inside it and 10 ps across a lane's edge | equal to the lane's own | **fails**: setup -5.3 ps (as sign-off), 15 classes across the lanes' edge outside 10 ps | `make flat-timing` |
| Withdrawn macro | none in any netlist or GDS | none | none | `make withdrawn` |

Outlines at freeze, now also goals of the limits: the lane 96.228 by 98.28 um
(9,457.3 um2), the top 425.142 by 267.03 um (113,525.7 um2). The runs table
is `runs/runs.rst`.

### Open

- Top setup, -5.3 ps on the release decision (pointer to `tag_in_use`), and
  the 20 slew misses on the input buffers' nets from the south margin: the
  ECO after detailed routing would mend both but is off (`TOP_ECO=0`) until
  its reroute keeps the wires of threshold-voltage swaps.
- `scan_in[68]`: the top's chains are stitched after the port buffering, so
  their `scan_in` ports need a buffer of their own, as their `scan_out` ports
  now have.
- Clock-pin slew at `u_regs.response_data[8]` and the port skew of
  `u_dispatch.bc_sel[4]`.
- Static drop on VDD, 1.69%: the worst point is a spine cell whose drop lies
  mostly in the spine's rails and M5 straps.
- Flat timing: on this build, paths across the lanes' edge differ from flat
  timing by up to 58 ps, because the lane's views took input checks at 0 ps
  of slew without the lane's derates and gave one late clock-to-output
  table, and the check dropped the coupling of nets stitched at the lanes'
  pins. Commit 701040c writes the views with arcs measured in the lane and
  mends the stitching; on copies of the previous build every class then
  agrees within 1.3 ps. No top has been built with those views yet.
- The stage report's setup at global route is taken from placement
  parasitics and differs from the flow's own figure (-60.8 against +20.8 ps);
  neither followed the routed figure on the previous run.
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
