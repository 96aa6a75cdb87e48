# Modes and lane views of the top of releases 1.0 and 1.1

[[mode]]
name = "func"
sdc = ["constraints/fsed_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fsed_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fsed_lane"
lef = "build/fsed_lane/views/fsed_lane.lef"
gds = "build/fsed_lane/results/6_final.gds"
lib = { slow = "build/fsed_lane/views/fsed_lane_slow.lib", fast = "build/fsed_lane/views/fsed_lane_fast.lib", typical = "build/fsed_lane/views/fsed_lane_typical.lib" }
