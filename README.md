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

*The lane after placement and repair (run record `runs/lane_place_4.rst`):
copy A macros on the west, copy B on the east, line buffers along the south
pin edge.*

## Status

The design is **not signed off**. The RTL, testbench, reference model and
ordering models are complete at full size; the lane has been taken through
placement, clock tree and global routing, and the top through placement and
global routing with the lane's abstract. Detailed routing, GDS and the whole
`signoff run` at both levels are open. Figures below are from commit
`FIGURES_COMMIT` unless a row names another run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 5.0 cycles a line | 4.504 | bench `+test=workload`, `signoff run --only bench` |
| Line latency, no contention | at most 43 cycles | 42 | bench `+test=latency` |
| Lane setup at SS, placed | within 50 ps of 1000 ps | +66.4 ps WNS, 0 TNS | `runs/lane_place_4.rst` |
| Lane cells (estimate 20,000) | ceiling 40,000 | 12,321 at synthesis, 12,657 placed | `runs/lane_place_4.rst` |
| Lane starting utilization | 56% | 56.00% | `runs/lane_place_4.rst` |
| SLVT share, lane | at most 25% | 25.0% synthesis, 17.5% placed | `runs/lane_place_4.rst` |
| Scan chains | at most 600 flops (540 planned) | 451 longest in the lane | `runs/lane_place_4.rst` |
| Withdrawn macro | none in any netlist or GDS | none in the lane netlist | `scripts/check_withdrawn.py` |
| Top setup at SS, placed | met | TOP_WNS | TOP_RUN |
| Top cells (estimate 15,500) | ceiling 31,000 | TOP_CELLS | TOP_RUN |
| Spine congestion | no overflow | TOP_OVERFLOW | TOP_RUN |
| Static IR drop | 0.4% lane, 1.6% top | not measured yet | open |
| Hold at SS and FF, routed | met | not measured yet | open |
| DRC, LVS, antennas | clean | not run yet | open |

`LINE_BUFFERS` is 4. By the specification's sizing rule it is the value
nearest 20,000 lane cells among those whose workload run meets 5.0 cycles a
line; all of 2, 3 and 4 met it (4.39, 4.48 and 4.50 cycles a line in the
workload run, on the RTL of commit 1d5bbb6), and the lane is well under the
estimate at every value, so the estimate is to be corrected.

## Tools

The project needs the machine's tools where they are installed: `signoff`
(the sign-off command, version 1.6d; only its SIGNOFF PASS is a sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in),
Verilator 5, Python 3.11 with pytest, and for `make model` the Debian package
`rumur`. The ASAP7 platform is used through a run-time copy under `build/kit`
from which the withdrawn `fakeram_256x64` is removed (`make kit`).

## Test

The test command, which `.ci/run` runs after installing what it uses:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants` on
both levels, the lane's flow through placement with its placement checks and
floorplan and scan target checks, and `signoff run --early` on the placed lane
and on the top's synthesized netlist. Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi ordering models (outside CI, about 7 minutes) |
| `make lane-place`, `lane-cts`, `lane-route` | lane flow stages; each reruns when its inputs' content changes |
| `make top-place`, `top-grt` | top flow stages with the lane's abstract |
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
