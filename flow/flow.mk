# Flow rules of the lane and the restricted kit. Each stage reruns when the
# content hash of its inputs changes (flow/common/stamp.sh), never on dates.

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export PYTHON_EXE

STAMP := flow/common/stamp.sh
FLOW_THREADS ?= 8

.PHONY: kit lane-synth lane-floorplan lane-place lane-checks lane-report FORCE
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
LANE_DIR := build/fsed_lane
LANE_RESULTS := $(LANE_DIR)/results
LANE_STAMPS := $(LANE_DIR)/stamps
LANE_VERILOG ?= rtl/common/fsed_pkg.sv rtl/common/sram_256x32.sv rtl/common/clock_gate.sv \
                $(sort $(wildcard rtl/lane/*.sv))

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
  DONT_USE_CELLS="$(LANE_DONT_USE)"

LANE_FLOW_FILES = flow/fsed_lane/config.mk build/kit/asap7.in

$(LANE_STAMPS)/synth.in: FORCE build/kit/asap7.done
	@$(STAMP) $@ $(LANE_VERILOG) constraints/fsed_lane.sdc $(LANE_FLOW_FILES) -- $(LANE_ORFS)

$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.in $(if $(wildcard $(LANE_RESULTS)/1_synth.odb),,FORCE)
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_synth.v
	cp constraints/fsed_lane.sdc $(LANE_RESULTS)/1_synth.sdc
	touch $@

lane-synth: $(LANE_STAMPS)/synth.done

$(LANE_STAMPS)/floorplan.in: FORCE $(LANE_STAMPS)/synth.done
	@$(STAMP) $@ $(LANE_RESULTS)/1_synth.v $(LANE_RESULTS)/1_synth.sdc $(LANE_FLOW_FILES) \
	  flow/fsed_lane/macros.tcl flow/fsed_lane/pins.tcl flow/fsed_lane/pdn.tcl \
	  flow/fsed_lane/floorplan_post.tcl flow/common/scan.tcl -- $(LANE_ORFS)

$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/floorplan.in $(if $(wildcard $(LANE_RESULTS)/2_floorplan.odb),,FORCE)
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

# checks of the placed lane
LANE_CHECK_LIBS = $(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)) \
                  $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib
LANE_OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)

lane-checks: lane-place
	@mkdir -p $(LANE_DIR)/checks
	@status=0; \
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode CHECK_DB=$(LANE_RESULTS)/3_place.odb CHECK_SDC=constraints/fsed_lane.sdc \
	  CHECK_LIBS="$(LANE_CHECK_LIBS)" $(LANE_OPENROAD) scripts/check_placed.tcl \
	    > $(LANE_DIR)/checks/placed_$$mode.log 2>&1 || status=1; \
	  grep "^check_placed:" $(LANE_DIR)/checks/placed_$$mode.log || { echo "check_placed: FAIL no verdict"; status=1; }; \
	done; \
	CHECK_DB=$(LANE_RESULTS)/3_place.odb CHECK_FLOORPLAN_DB=$(LANE_RESULTS)/2_1_floorplan.odb \
	CHECK_CONFIG=flow/fsed_lane/config.mk CHECK_LIMITS=signoff/fsed_lane.limits.toml \
	$(foreach layer,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(if $($(layer)),$(layer)=$($(layer)))) \
	  $(LANE_OPENROAD) scripts/check_lane_targets.tcl > $(LANE_DIR)/checks/targets.log 2>&1 || status=1; \
	grep "^check_lane_targets:" $(LANE_DIR)/checks/targets.log || { echo "check_lane_targets: FAIL no verdict"; status=1; }; \
	exit $$status

# placed timing at the slow corner, density map and layout picture
lane-report: lane-place
	SIGNOFF_MODE=func REPORT_DB=$(LANE_RESULTS)/3_place.odb REPORT_SDC=constraints/fsed_lane.sdc \
	REPORT_LIBS="$(LANE_CHECK_LIBS)" REPORT_RC=$(KIT_DIR)/setRC.tcl REPORT_DIR=$(LANE_DIR)/reports/place \
	QT_QPA_PLATFORM=offscreen $(LANE_OPENROAD) scripts/report_lane_place.tcl > $(LANE_DIR)/logs/report_place.log 2>&1
	@head -4 $(LANE_DIR)/reports/place/timing.rpt
