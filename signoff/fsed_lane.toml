include = "signoff/fsed_lane.limits.toml"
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

[[macro]]
name = "fakeram7_256x32"
