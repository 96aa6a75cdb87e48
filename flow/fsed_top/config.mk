export DESIGN_NAME = fsed_top
export PLATFORM = asap7
export SDC_FILE = $(FSED_ROOT)/constraints/fsed_top.sdc
TOP_FLOW = $(FSED_ROOT)/flow/fsed_top

# synthesis
# The lanes are black boxes with the ports of the lane's RTL (top.mk writes
# them as a module of their own).
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_BLACKBOXES = fsed_lane
# FSED_PERIOD (ps) is set for the DDR5-8400 speed grade; releases 1.0 and 1.1 leave it empty
export ABC_CLOCK_PERIOD_IN_PS = $(if $(FSED_PERIOD),$(FSED_PERIOD),1000)
export ADDER_MAP_FILE =
# The speed grade adds SLVT (TOP_SLVT = 1), within the specification's 25% a level
export ASAP7_USE_VT = LVT RVT$(if $(filter 1,$(TOP_SLVT)), SLVT)
export CORNER = WC

# lane views
# FSED_LANE_LEF and FSED_LANE_LIBS come from top.mk: the lane's own views
# once written, else the stand-in outline.
export ADDITIONAL_LEFS = $(FSED_LANE_LEF)

# corners: setup at SS, hold at SS and FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(filter %_slow.lib,$(FSED_LANE_LIBS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(filter %_fast.lib,$(FSED_LANE_LIBS))

# outline
# Four lanes and three channels across, two lanes and the spine up, with a
# margin all round for the pins' wires. The lane's size is read from its LEF.
# The core is the whole die, so that the north and south margins have rows
# for the port registers and buffers.
export FSED_CHANNEL = 9.990
export FSED_SPINE = 60.210
export FSED_MARGIN = 5.130
LANE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(FSED_LANE_LEF))
DIE_WIDTH := $(shell awk -v w=$(word 1,$(LANE_SIZE)) 'BEGIN {printf "%.3f", 4 * w + 3 * $(FSED_CHANNEL) + 2 * $(FSED_MARGIN)}')
DIE_HEIGHT := $(shell awk -v h=$(word 2,$(LANE_SIZE)) 'BEGIN {printf "%.3f", 2 * h + $(FSED_SPINE) + 2 * $(FSED_MARGIN)}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(DIE_AREA)

# floorplan, pins and grid
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_post.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pins.tcl

# placement
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_post.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/resize_pre.tcl

# clock tree
# The lanes' clock pins are macro sinks, which the tree builder reaches early
# by the insertion delay of the lane's timing view. LVT buffers no larger than
# x12 keep the spine's long branches under the clock slew limit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export FSED_TOP_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl

# timing repair, after the tree and at global route
# The hold margin covers detailed routing and the difference between the
# lanes' timing views and flat timing. The setup and slew margins cover what
# global routing's estimate misses: on the third top, setup fell from +20.8 ps
# at global route to -5.3 ps extracted, and the worst port net's slew rose
# from under 256 ps to 364 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# detailed route and GDS
# The lanes' layout comes from their own GDS. The table macros inside them
# have no layout in the kit and stay black boxes.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export DETAILED_ROUTE_END_ITERATION = 40
export ADDITIONAL_GDS = $(FSED_LANE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report_pre.tcl
