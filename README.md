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

![Lane after placement](runs/lane_place_4.png)

*The lane after placement and repair (`runs/lane_place_4.rst`): copy A
macros on the west, copy B on the east, line buffers along the south pin
edge. The top's congestion map after global routing is
`runs/top_place_4.png`.*

## Status

The design is **not signed off**. The RTL, testbench, reference model and
ordering models are complete at full size. The lane has been taken to GDS and
through one whole `signoff run`, which failed on setup (-14.1 ps), slew and
static drop, all listed in `signoff/pending`. The top has been taken through
placement, clock tree and global routing with the lane's views; its detailed
routing, GDS and sign-off are open. The project's own scripts for scan shift,
four-state reset simulation and flat timing are not written yet. Figures
below come from commit 0e9c887 and the run records named beside them.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 5.0 cycles a line | 4.504 | bench `+test=workload`, `make bench-top` |
| Line latency, no contention | at most 43 cycles | 42 | bench `+test=latency` |
| Lane setup at SS, placed | within 50 ps of 1000 ps | +66.4 ps WNS, 0 TNS | `runs/lane_place_4.rst` |
| Lane setup at SS, routed and extracted | met | -14.1 ps, 13 endpoints | `runs/lane_signoff_1.rst` |
| Lane hold at SS and FF, routed | met | +6.7 ps | `runs/lane_signoff_1.rst` |
| Lane slew | Liberty limits | 79 pins over 320 ps at SS | `runs/lane_signoff_1.rst` |
| Lane static IR drop | 0.4% | 0.430% VDD, 0.437% VSS | `runs/lane_signoff_1.rst` |
| Lane routing, DRC, LVS | clean | clean (macros as black boxes) | `runs/lane_signoff_1.rst` |
| Lane cells (estimate 20,000) | ceiling 40,000 | 12,321 at synthesis, 12,657 placed | `runs/lane_place_4.rst` |
| Lane starting utilization | 56% | 56.00% | `runs/lane_place_4.rst` |
| SLVT share, lane | at most 25% | 25.0% at synthesis, 17.5% placed | `runs/lane_place_4.rst` |
| SLVT share, top | at most 25% | 0% | `runs/top_place_4.rst` |
| Top cells (estimate 15,500) | ceiling 31,000 | 17,677 at synthesis, 20,465 placed | `runs/top_place_4.rst` |
| Top setup at SS, global route | met | -142.6 ps on four `scan_in` paths | `runs/top_place_4.rst` |
| Spine congestion | no overflow | 0 after 17 rounds | `runs/top_place_4.rst` |
| Scan chains | at most 600 flops (540 planned) | 451 longest in the lane; top chains not stitched | `runs/lane_place_4.rst` |
| Withdrawn macro | none in any netlist or GDS | none in the lane's netlist | `scripts/check_withdrawn.py` |
| Top static IR drop | 1.6% | not measured | open |

The outlines follow the netlists until RTL freeze, which has not been
declared: the lane is 96.228 by 98.28 um and the top 425.142 by 267.03 um.
The runs table is `runs/runs.rst`.

`LINE_BUFFERS` is 4. By the specification's sizing rule it is the value
nearest 20,000 lane cells among those whose workload run meets 5.0 cycles a
line; all of 2, 3 and 4 met it (4.39, 4.48 and 4.50 cycles a line in the
workload run, on the RTL of commit 1d5bbb6), and the lane is well under the
estimate at every value, so the estimate is to be corrected.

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
