# Release 1.1: the top after the functional ECO that adds ECC_COUNT
include = ["signoff/fsed_top.limits.toml", "signoff/fsed_top_common.toml"]
design = "designs/fsed_top_ecc_count.json"
patience = 3

[files]
synth = "build/eco_ecc_count/results/1_synth.v"
odb = "build/eco_ecc_count/results/6_final.odb"
gds = "build/eco_ecc_count/results/6_final.gds"

[frozen]
start = "build/fsed_top/results/5_2_route.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed top of release 1.0: new and changed cones only"

# bounds on the frozen figures from the patch's size (chapter Release 1.1 ECO,
# section Targets)
[[goal]]
figure = "cells_added"
max = 880

[[goal]]
figure = "cells_removed"
max = 153

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1720
