# The lane of the DDR5-8400 speed grade (release 1.2)
include = ["signoff/fsed_lane_8400.limits.toml", "signoff/fsed_lane_common.toml"]
design = "designs/fsed_lane_8400.json"

[files]
synth = "build/fsed_lane_8400/results/1_synth.v"
odb = "build/fsed_lane_8400/results/6_final.odb"
gds = "build/fsed_lane_8400/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsed_lane.sdc"]
vars = { SIGNOFF_MODE = "func", FSED_PERIOD = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/fsed_lane.sdc"]
vars = { SIGNOFF_MODE = "shift", FSED_PERIOD = "952" }

# the top's shares of the lane's edge at 952 ps (chapter Speed grade DDR5-8400,
# section Budgets), as in the SDC
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.6]
