export DESIGN_NAME = fsed_lane
export PLATFORM = asap7
FSED_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FSED_ROOT
export SDC_FILE = $(FSED_ROOT)/constraints/fsed_lane.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# FSED_PERIOD (ps) is set for the DDR5-8400 speed grade; releases 1.0 and 1.1 leave it empty
export ABC_CLOCK_PERIOD_IN_PS = $(if $(FSED_PERIOD),$(FSED_PERIOD),1000)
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
# Until RTL freeze the outline follows the netlist. outline.tcl derives it
# from 56% starting utilization and writes DIE_AREA and CORE_AREA here.
-include $(WORK_HOME)/outline.mk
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

include $(FSED_ROOT)/flow/fsed_lane/config_route.mk
