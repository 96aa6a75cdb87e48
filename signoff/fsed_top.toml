include = "signoff/fsed_top.limits.toml"
design = "designs/fsed_top.json"

[files]
synth = "build/fsed_top/results/1_synth.v"
odb = "build/fsed_top/results/6_final.odb"
gds = "build/fsed_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsed_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fsed_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fsed_lane"
lef = "build/fsed_lane/views/fsed_lane.lef"
gds = "build/fsed_lane/results/6_final.gds"
lib = { slow = "build/fsed_lane/views/fsed_lane_slow.lib", fast = "build/fsed_lane/views/fsed_lane_fast.lib", typical = "build/fsed_lane/views/fsed_lane_typical.lib" }

# power over the measured window of the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
