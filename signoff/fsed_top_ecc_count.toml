# Release 1.1: the top after the functional ECO that adds ECC_COUNT
include = ["signoff/fsed_top.limits.toml", "signoff/fsed_top_common.toml", "signoff/fsed_top_modes.toml"]
design = "designs/fsed_top_ecc_count.json"
patience = 3

[files]
synth = "build/eco_ecc_count/results/1_synth.v"
odb = "build/eco_ecc_count/results/6_final.odb"
gds = "build/eco_ecc_count/results/6_final.gds"

[frozen]
start = "build/fsed_top/results/5_2_route.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed top of release 1.0: new and changed cones only; the 50 new flops are new sinks of the clock tree, on 15 new leaf buffers beside the nearest leaves, and the 109 cells of the old cones are removed"
# the new flops and their leaf buffers, then the removed cells
# (build/eco_ecc_count/reports/functional_cells.txt)
except = [
  "eco_ecc_count_clkleaf_*",
  "u_dispatch.lane_set*", "u_dispatch.queued_set*", "u_regs.corrected*", "u_regs.ecc_count*", "u_regs.lane_map*", "u_regs.set_map*",
  "_23175_", "_23176_", "_30586_", "_30587_", "_30588_", "_30589_", "_30591_",
  "_30592_", "_30593_", "_30594_", "_30595_", "_30596_", "_30597_", "_30598_",
  "_30599_", "_30601_", "_30602_", "_30603_", "_30604_", "_30605_", "_30606_",
  "_30607_", "_30608_", "_30609_", "_30610_", "_30611_", "_30612_", "_30613_",
  "_30614_", "_30615_", "_30616_", "_30617_", "_30618_", "_30619_", "_30620_",
  "_30621_", "_30622_", "_30623_", "_30624_", "_30625_", "_30626_", "_30627_",
  "_30628_", "_30629_", "_30630_", "_30631_", "_30632_", "_30633_", "_30634_",
  "_30635_", "_30636_", "_30637_", "_30638_", "_30639_", "_30640_", "_30641_",
  "_30642_", "_30643_", "_30644_", "_30645_", "_30646_", "_30647_", "_30648_",
  "_30649_", "_30650_", "_30651_", "_30652_", "_30653_", "_30655_", "_30657_",
  "_30658_", "_30659_", "_30661_", "_30664_", "_30665_", "_30666_", "_30667_",
  "_30668_", "_30669_", "_30670_", "_30671_", "_30672_", "_30674_", "_30675_",
  "_30676_", "_30677_", "_30678_", "_30679_", "_30680_", "_30681_", "_30683_",
  "_30684_", "_30685_", "_30686_", "_30687_", "_30688_", "_30689_", "_30691_",
  "_30692_", "_30693_", "_30694_", "_30695_", "_30696_", "_30697_", "place10058",
  "place10185", "place10196", "place11237", "place11238",
]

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
