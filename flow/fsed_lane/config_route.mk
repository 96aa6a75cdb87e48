# Settings from the clock tree on. They stand apart from config.mk so that a
# change here reruns only the stages that read them.

# clock tree
# A tree of LVT buffers no larger than x12, in clusters of 20 flops within
# 20 um, keeps every clock pin far under the 60 ps slew limit at the typical
# corner. The clock gates count as macro sinks for the tree builder. Its
# default clusters of 4 gates within 84 um left the ingress registers about
# 40 ps before the mean arrival; within 20 um the registers on port paths
# stand within 35 ps of it. The macros' clock pins join the tree in
# cts_post.tcl, which then repairs timing against budgets that follow the
# tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export PRE_CTS_TCL = $(FSED_ROOT)/flow/fsed_lane/cts_pre.tcl
export POST_CTS_TCL = $(FSED_ROOT)/flow/fsed_lane/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# timing repair, after the tree and at global route
# The hold margin covers the parasitics of detailed routing and the few ps
# by which flat timing of the two levels reads hold inside the lane worse.
# The setup and slew margins cover what global routing's estimate missed on
# the first routed lane (21 ps of setup, and 79 pins over the 320 ps slew
# limit on a net of 115 loads).
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export DETAILED_ROUTE_END_ITERATION = 40
