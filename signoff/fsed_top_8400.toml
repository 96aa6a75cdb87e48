# The top of the DDR5-8400 speed grade (release 1.2): release 1.1's function
# built again as a base layout at 952 ps on release 1.0's outline, on eight
# lanes of the grade
include = ["signoff/fsed_top_8400.limits.toml", "signoff/fsed_top_common.toml"]
design = "designs/fsed_top_8400.json"
# the decks read the lanes' layout too
patience = 3

[files]
synth = "build/fsed_top_8400/results/1_synth.v"
odb = "build/fsed_top_8400/results/6_final.odb"
gds = "build/fsed_top_8400/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsed_top.sdc"]
vars = { SIGNOFF_MODE = "func", FSED_PERIOD = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/fsed_top.sdc"]
vars = { SIGNOFF_MODE = "shift", FSED_PERIOD = "952" }

[[macro]]
name = "fsed_lane"
lef = "build/fsed_lane_8400/views/fsed_lane.lef"
gds = "build/fsed_lane_8400/results/6_final.gds"
lib = { slow = "build/fsed_lane_8400/views/fsed_lane_slow.lib", fast = "build/fsed_lane_8400/views/fsed_lane_fast.lib", typical = "build/fsed_lane_8400/views/fsed_lane_typical.lib" }

