include = ["signoff/fsed_lane.limits.toml", "signoff/fsed_lane_common.toml"]
design = "designs/fsed_lane.json"

[files]
synth = "build/fsed_lane/results/1_synth.v"
odb = "build/fsed_lane/results/6_final.odb"
gds = "build/fsed_lane/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsed_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fsed_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# the lane's own port budgets: inputs come from top registers across the spine,
# outputs feed the top's output chains
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
