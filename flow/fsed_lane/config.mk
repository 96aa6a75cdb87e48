export DESIGN_NAME = fsed_lane
export PLATFORM = asap7
FSED_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FSED_ROOT
export SDC_FILE = $(FSED_ROOT)/constraints/fsed_lane.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# macro views
TABLE_MACRO = fakeram7_256x32
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(TABLE_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(TABLE_MACRO).lib

# corners: setup at SS, hold at SS and FF; the macro's typical view serves both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The outline gives 56% starting utilization, standard cells and macros over
# the core, on the netlist at the floorplan, as derived in the run record
# "Lane placement 2", section Outline. The core is 4 rows and 20 sites inside
# the die. Its height is 8k+4 rows, which puts its north edge, and the macros
# flush with it, on the macros' M4 pin tracks.
export DIE_AREA = 0 0 96.282 96.12
export CORE_AREA = 1.08 1.08 95.202 95.04
export MACRO_PLACEMENT_TCL = $(FSED_ROOT)/flow/fsed_lane/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FSED_ROOT)/flow/fsed_lane/floorplan_post.tcl
export IO_CONSTRAINTS = $(FSED_ROOT)/flow/fsed_lane/pins.tcl
export PDN_TCL = $(FSED_ROOT)/flow/fsed_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FSED_ROOT)/flow/fsed_lane/place_skip_io_post.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FSED_ROOT)/flow/fsed_lane/place_repair_post.tcl
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
