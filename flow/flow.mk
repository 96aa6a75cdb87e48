# Flow rules of the lane and the restricted kit. Each stage reruns when the
# content hash of its inputs changes (flow/common/stamp.sh), never on dates.

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export PYTHON_EXE

STAMP := flow/common/stamp.sh
FLOW_THREADS ?= 8

.PHONY: kit lane-synth lane-outline lane-floorplan lane-place lane-cts lane-route lane-eco lane-final lane-views lane-early lane-checks lane-report FORCE
FORCE:

# restricted kit

KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT_DIR := build/kit/asap7

build/kit/asap7.in: FORCE
	@$(STAMP) $@ $(KIT_SOURCE) flow/common/kit.sh flow/common/drop_cell.py scripts/check_withdrawn.py

build/kit/asap7.done: build/kit/asap7.in $(if $(wildcard $(KIT_DIR)/config.mk),,FORCE)
	flow/common/kit.sh $(KIT_SOURCE) $(KIT_DIR)
	touch $@

kit: build/kit/asap7.done

# lane
# Every stage reads the project's SDC itself. The flow's own copy, written by
# OpenSTA, keeps the macro's check derate but loses its delay derate, and the
# port budgets must follow the clock tree later on.

FSED_ROOT := $(CURDIR)

# Settings of a build. The defaults build the lane of releases 1.0 and 1.1;
# the DDR5-8400 speed grade (flow/grade.mk) gives its own on make's command
# line: the functional period in ps (FSED_PERIOD, read by the SDC and by
# synthesis; empty is 1000), the sign-off name of the level (its limits and
# configuration in signoff/), the build folder, and the sources
# (LANE_VERILOG). LANE_OUTLINE_FROZEN = 1 places the netlist on the frozen
# outline instead of deriving the outline from it, and FSED_CLOCK_STRAPS = 1
# stands the clock tree's root and branch buffers on supply straps.
FSED_PERIOD ?=
FSED_CLOCK_STRAPS ?= 0
PERIOD_SETTING = $(if $(FSED_PERIOD),FSED_PERIOD=$(FSED_PERIOD))
PERIOD_PREFIX = $(if $(FSED_PERIOD),FSED_PERIOD=$(FSED_PERIOD) )
LANE_NAME ?= fsed_lane
LANE_OUTLINE_FROZEN ?= 0
LANE_DIR := build/fsed_lane
LANE_RESULTS := $(LANE_DIR)/results
LANE_STAMPS := $(LANE_DIR)/stamps
# RTL_DIR is the folder of the sources: rtl/ itself, or a patched copy
RTL_DIR ?= rtl
LANE_VERILOG ?= $(RTL_DIR)/common/fsed_pkg.sv $(RTL_DIR)/common/sram_256x32.sv $(RTL_DIR)/common/clock_gate.sv \
                $(sort $(wildcard $(RTL_DIR)/lane/*.sv))

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FSED_ROOT)/flow/fsed_lane/config.mk \
  FSED_ROOT=$(FSED_ROOT) \
  PLATFORM_DIR=$(FSED_ROOT)/$(KIT_DIR) \
  WORK_HOME=$(FSED_ROOT)/$(LANE_DIR) \
  RESULTS_DIR=$(FSED_ROOT)/$(LANE_RESULTS) \
  LOG_DIR=$(FSED_ROOT)/$(LANE_DIR)/logs \
  REPORTS_DIR=$(FSED_ROOT)/$(LANE_DIR)/reports \
  OBJECTS_DIR=$(FSED_ROOT)/$(LANE_DIR)/objects \
  NUM_CORES=$(FLOW_THREADS) \
  SIGNOFF_MODE=func \
  VERILOG_FILES="$(addprefix $(FSED_ROOT)/,$(LANE_VERILOG))" \
  DONT_USE_CELLS="$(LANE_DONT_USE)" \
  $(PERIOD_SETTING)

LANE_FLOW_FILES = flow/fsed_lane/config.mk build/kit/asap7.in
LANE_ROUTE_FILES = $(LANE_FLOW_FILES) flow/fsed_lane/config_route.mk

# Synthesis maps for ABC_CLOCK_PERIOD_IN_PS and reads no constraints.
$(LANE_STAMPS)/synth.in: FORCE build/kit/asap7.done
	@$(STAMP) $@ $(LANE_VERILOG) flow/fsed_lane/config.mk build/kit/asap7.in -- $(LANE_ORFS)

# Yosys gives each cell the real path of its source in an attribute, so
# sources under build/ carry the folder that build/ links to, and the
# netlist would differ between build folders. With SYNTH_CHECKOUT_PATHS = 1
# (the speed grade) the netlist names them by their path in the checkout.
SYNTH_CHECKOUT_PATHS ?= 0
BUILD_REAL = $(shell realpath -m --relative-to=$(FSED_ROOT) $(FSED_ROOT)/build)
define synth_netlist
	$(if $(filter 1,$(SYNTH_CHECKOUT_PATHS)),sed -E 's#(["|])$(BUILD_REAL)/#\1build/#g' $(1) > $(2),cp $(1) $(2))
endef

$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.in $(if $(wildcard $(LANE_RESULTS)/1_synth.odb),,FORCE)
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call synth_netlist,$(LANE_RESULTS)/1_2_yosys.v,$(LANE_RESULTS)/1_synth.v)
	touch $@

lane-synth: $(LANE_STAMPS)/synth.done

# The outline comes from the synthesized netlist by the rule of 56% starting
# utilization. It was frozen with the RTL, so a netlist that gives another
# outline stops the flow. With LANE_OUTLINE_FROZEN = 1 the frozen outline is
# the input, and the report gives the utilization on it beside 56%.
LANE_OUTLINE := $(LANE_DIR)/outline.mk
LANE_FROZEN_DIE := 0 0 96.228 98.280
LANE_OUTLINE_ENV = $(if $(filter 1,$(LANE_OUTLINE_FROZEN)),OUTLINE_FROZEN_DIE="$(LANE_FROZEN_DIE)")

$(LANE_STAMPS)/outline.in: FORCE $(LANE_STAMPS)/synth.done
	@$(STAMP) $@ $(LANE_RESULTS)/1_synth.odb flow/fsed_lane/outline.tcl -- $(LANE_OUTLINE_ENV)

$(LANE_OUTLINE): $(LANE_STAMPS)/outline.in
	@mkdir -p $(LANE_DIR)/reports
	$(LANE_OUTLINE_ENV) OUTLINE_DB=$(LANE_RESULTS)/1_synth.odb OUTLINE_MK=$@ OUTLINE_REPORT=$(LANE_DIR)/reports/outline.rpt \
	  openroad -exit -no_init -threads 1 flow/fsed_lane/outline.tcl > $(LANE_DIR)/logs/outline.log 2>&1 \
	  || { tail -5 $(LANE_DIR)/logs/outline.log; exit 1; }
	@cat $(LANE_DIR)/reports/outline.rpt
	@grep -qx 'export DIE_AREA = $(LANE_FROZEN_DIE)' $@ \
	  || { echo "lane-outline: the netlist gives another outline than the frozen $(LANE_FROZEN_DIE)"; rm -f $@; exit 1; }

lane-outline: $(LANE_OUTLINE)

$(LANE_STAMPS)/floorplan.in: FORCE $(LANE_STAMPS)/synth.done $(LANE_OUTLINE)
	@$(STAMP) $@ $(LANE_RESULTS)/1_synth.v constraints/fsed_lane.sdc $(LANE_OUTLINE) $(LANE_FLOW_FILES) \
	  flow/fsed_lane/macros.tcl flow/fsed_lane/pins.tcl flow/fsed_lane/pdn.tcl \
	  flow/fsed_lane/floorplan_post.tcl flow/common/scan.tcl -- $(LANE_ORFS)

$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/floorplan.in $(if $(wildcard $(LANE_RESULTS)/2_floorplan.odb),,FORCE)
	cp constraints/fsed_lane.sdc $(LANE_RESULTS)/1_synth.sdc
	$(LANE_ORFS) do-floorplan
	cp constraints/fsed_lane.sdc $(LANE_RESULTS)/2_floorplan.sdc
	touch $@

lane-floorplan: $(LANE_STAMPS)/floorplan.done

$(LANE_STAMPS)/place.in: FORCE $(LANE_STAMPS)/floorplan.done
	@$(STAMP) $@ $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc $(LANE_FLOW_FILES) \
	  flow/fsed_lane/place_skip_io_post.tcl flow/fsed_lane/place_repair_post.tcl flow/common/scan.tcl \
	  -- $(LANE_ORFS)

# placement, then setup repair at the slow corner; the repaired database
# stands as the placed lane
$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/place.in $(if $(wildcard $(LANE_RESULTS)/3_place.odb),,FORCE)
	$(LANE_ORFS) do-place do-3_6_place_repair_timing
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb
	touch $@

lane-place: $(LANE_STAMPS)/place.done

# From the clock tree on, the flow times the functional and the shift paths
# in one mode (both, in the SDC), and every stage reads the SDC with the tree
# marked as built, so that the port budgets count from the tree's mean
# arrival.
LANE_ORFS_BUILT = $(subst SIGNOFF_MODE=func,SIGNOFF_MODE=both,$(LANE_ORFS)) \
  LANE_SDC=$(FSED_ROOT)/constraints/fsed_lane.sdc \
  $(if $(filter 1,$(FSED_CLOCK_STRAPS)),FSED_CLOCK_STRAPS=1)
define lane_built_sdc
	{ echo 'set ::clock_tree_built 1'; cat constraints/fsed_lane.sdc; } > $(1)
endef

# clock tree, with timing repair in its POST_CTS_TCL
$(LANE_STAMPS)/cts.in: FORCE $(LANE_STAMPS)/place.done
	@$(STAMP) $@ $(LANE_RESULTS)/3_place.odb constraints/fsed_lane.sdc $(LANE_ROUTE_FILES) \
	  flow/fsed_lane/cts_pre.tcl flow/fsed_lane/cts_post.tcl -- $(LANE_ORFS_BUILT)

$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/cts.in $(if $(wildcard $(LANE_RESULTS)/4_cts.odb),,FORCE)
	cp constraints/fsed_lane.sdc $(LANE_RESULTS)/3_place.sdc
	$(LANE_ORFS_BUILT) do-4_1_cts do-4_cts
	$(call lane_built_sdc,$(LANE_RESULTS)/4_cts.sdc)
	touch $@

lane-cts: $(LANE_STAMPS)/cts.done

# global route with repair and antenna repair, then detailed route to M6
# Detailed routing starts only when global routing left no overflow and
# setup at the slow corner is within 20 ps.
$(LANE_STAMPS)/route.in: FORCE $(LANE_STAMPS)/cts.done
	@$(STAMP) $@ $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc $(LANE_ROUTE_FILES) \
	  scripts/check_global_route.py -- $(LANE_ORFS_BUILT)

$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/route.in $(if $(wildcard $(LANE_RESULTS)/5_2_route.odb),,FORCE)
	$(LANE_ORFS_BUILT) do-5_1_grt
	$(call lane_built_sdc,$(LANE_RESULTS)/5_1_grt.sdc)
	$(PYTHON_EXE) scripts/check_global_route.py $(LANE_DIR)/logs/5_1_grt.log $(LANE_DIR)/logs/5_1_grt.json -20
	$(LANE_ORFS_BUILT) do-5_2_route
	@echo "lane-route: $$(grep -c '^violation type' $(LANE_DIR)/reports/5_route_drc.rpt) violations left by detailed routing"
	cp $(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_2_drt.odb
	touch $@

lane-route: $(LANE_STAMPS)/route.done

# ECO on the routed lane: slew, setup and hold repaired against extracted
# parasitics, then the touched nets routed again. The margins stay with the
# stages before, so the ECO mends only what sign-off would fail, and passes
# the routed database through unchanged when nothing fails. Its result is
# the routed database that the final stage fills.
LANE_ECO_ENV = KIT_DIR=$(KIT_DIR) DONT_USE_CELLS="$(LANE_DONT_USE)" ECO_MAX_LAYER=M6 ECO_ROUTE_ITERATIONS=40 \
  ECO_SLOW_LIBS=$(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib ECO_FAST_LIBS=$(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(PERIOD_SETTING)

$(LANE_STAMPS)/eco.in: FORCE $(LANE_STAMPS)/route.done
	@$(STAMP) $@ $(LANE_RESULTS)/5_2_drt.odb constraints/fsed_lane.sdc build/kit/asap7.in \
	  flow/fsed_lane/extract.tcl flow/common/eco.tcl flow/common/eco_report.tcl -- $(LANE_ECO_ENV)

$(LANE_STAMPS)/eco.done: $(LANE_STAMPS)/eco.in
	$(LANE_ECO_ENV) EXTRACT_DB=$(LANE_RESULTS)/5_2_drt.odb EXTRACT_SPEF=$(LANE_RESULTS)/5_2_drt.spef \
	  $(LANE_OPENROAD) flow/fsed_lane/extract.tcl > $(LANE_DIR)/logs/5_4_eco_extract.log 2>&1
	$(LANE_ECO_ENV) ECO_INPUT=$(LANE_RESULTS)/5_2_drt.odb ECO_OUTPUT=$(LANE_RESULTS)/5_2_route.odb \
	ECO_SPEF=$(LANE_RESULTS)/5_2_drt.spef ECO_SDC=constraints/fsed_lane.sdc \
	ECO_DRC=$(LANE_DIR)/reports/5_4_eco_drc.rpt ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 \
	  $(LANE_OPENROAD) flow/common/eco.tcl > $(LANE_DIR)/logs/5_4_eco.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/5_4_eco.log; exit 1; }
	$(LANE_ECO_ENV) EXTRACT_DB=$(LANE_RESULTS)/5_2_route.odb EXTRACT_SPEF=$(LANE_RESULTS)/5_4_eco.spef \
	  $(LANE_OPENROAD) flow/fsed_lane/extract.tcl > $(LANE_DIR)/logs/5_4_eco_extract_after.log 2>&1
	$(LANE_ECO_ENV) REPORT_DB=$(LANE_RESULTS)/5_2_route.odb REPORT_SPEF=$(LANE_RESULTS)/5_4_eco.spef \
	REPORT_SDC=constraints/fsed_lane.sdc \
	  $(LANE_OPENROAD) flow/common/eco_report.tcl > $(LANE_DIR)/logs/5_4_eco_report.log 2>&1
	@grep -E "^worst slack|^tns" $(LANE_DIR)/logs/5_4_eco_report.log
	@echo "lane-eco: $$(grep -c '^violation type' $(LANE_DIR)/reports/5_4_eco_drc.rpt) violations left by detailed routing"
	touch $@

lane-eco: $(LANE_STAMPS)/eco.done

# fill, final report with extraction, and the GDS merged with the kit's
# cells; the table macro has no layout in the kit and stays a black box
$(LANE_STAMPS)/final.in: FORCE $(LANE_STAMPS)/eco.done
	@$(STAMP) $@ $(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_1_grt.sdc $(LANE_ROUTE_FILES) \
	  -- $(LANE_ORFS_BUILT)

$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/final.in $(if $(wildcard $(LANE_RESULTS)/6_final.gds),,FORCE)
	$(LANE_ORFS_BUILT) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call lane_built_sdc,$(LANE_RESULTS)/5_route.sdc)
	QT_QPA_PLATFORM=offscreen $(LANE_ORFS_BUILT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

lane-final: $(LANE_STAMPS)/final.done

# views for the top: the abstract and a timing model at each corner, each
# corner in its own session, in the flow's mode (both)
LANE_VIEWS := $(LANE_DIR)/views
LANE_VIEW_ENV = KIT_DIR=$(KIT_DIR) VIEW_CELL=fsed_lane VIEW_MODE=both VIEW_DIR=$(LANE_VIEWS) \
  VIEW_MACRO_LIBS=$(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib VIEW_DB=$(LANE_RESULTS)/6_final.odb \
  VIEW_SPEF=$(LANE_RESULTS)/6_final.spef VIEW_SDC=constraints/fsed_lane.sdc $(PERIOD_SETTING)

$(LANE_STAMPS)/views.in: FORCE $(LANE_STAMPS)/final.done
	@$(STAMP) $@ $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef constraints/fsed_lane.sdc \
	  flow/common/views.tcl build/kit/asap7.in -- $(LANE_VIEW_ENV)

$(LANE_STAMPS)/views.done: $(LANE_STAMPS)/views.in
	@mkdir -p $(LANE_VIEWS)
	for corner in slow typical fast; do \
	  $(LANE_VIEW_ENV) VIEW_CORNER=$$corner \
	    $(LANE_OPENROAD) flow/common/views.tcl > $(LANE_DIR)/logs/views_$$corner.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	touch $@

lane-views: $(LANE_STAMPS)/views.done

# checks of the placed lane
LANE_CHECK_LIBS = $(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)) \
                  $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib
LANE_OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)

lane-checks: lane-place
	@mkdir -p $(LANE_DIR)/checks
	@status=0; \
	for mode in func shift; do \
	  $(PERIOD_SETTING) SIGNOFF_MODE=$$mode CHECK_DB=$(LANE_RESULTS)/3_place.odb CHECK_SDC=constraints/fsed_lane.sdc \
	  CHECK_LIBS="$(LANE_CHECK_LIBS)" $(LANE_OPENROAD) scripts/check_placed.tcl \
	    > $(LANE_DIR)/checks/placed_$$mode.log 2>&1 || status=1; \
	  grep "^check_placed:" $(LANE_DIR)/checks/placed_$$mode.log || { echo "check_placed: FAIL no verdict"; status=1; }; \
	done; \
	CHECK_DB=$(LANE_RESULTS)/3_place.odb CHECK_FLOORPLAN_DB=$(LANE_RESULTS)/2_1_floorplan.odb \
	CHECK_CONFIG=flow/fsed_lane/config.mk CHECK_LIMITS=signoff/$(LANE_NAME).limits.toml \
	$(if $(filter 1,$(LANE_OUTLINE_FROZEN)),CHECK_FROZEN_DIE="$(LANE_FROZEN_DIE)") \
	$(foreach layer,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(if $($(layer)),$(layer)=$($(layer)))) \
	  $(LANE_OPENROAD) scripts/check_lane_targets.tcl > $(LANE_DIR)/checks/targets.log 2>&1 || status=1; \
	grep "^check_lane_targets:" $(LANE_DIR)/checks/targets.log || { echo "check_lane_targets: FAIL no verdict"; status=1; }; \
	exit $$status

# constraints and taps of the placed lane against its limits
lane-early: lane-place
	signoff run signoff/$(LANE_NAME).toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff/$(LANE_NAME).early

# placed timing at the slow corner, density map and layout picture
lane-report: lane-place
	$(PERIOD_SETTING) SIGNOFF_MODE=func REPORT_DB=$(LANE_RESULTS)/3_place.odb REPORT_SDC=constraints/fsed_lane.sdc \
	REPORT_LIBS="$(LANE_CHECK_LIBS)" REPORT_RC=$(KIT_DIR)/setRC.tcl REPORT_DIR=$(LANE_DIR)/reports/place \
	QT_QPA_PLATFORM=offscreen $(LANE_OPENROAD) scripts/report_lane_place.tcl > $(LANE_DIR)/logs/report_place.log 2>&1
	@head -4 $(LANE_DIR)/reports/place/timing.rpt
