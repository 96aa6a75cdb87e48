# Flow rules of the top. Included after flow/flow.mk, whose kit, stamp script
# and lane file list they reuse. Each stage reruns when the content hash of
# its inputs changes.

.PHONY: top-lane-views top-synth top-floorplan top-place top-cts top-grt top-early top-images

TOP_DIR := build/fsed_top
TOP_RESULTS := $(TOP_DIR)/results
TOP_REPORTS := $(TOP_DIR)/reports
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_THREADS ?= 6
# 0 skips the timing repair after global routing, for runs that judge congestion only
TOP_GRT_REPAIR ?= 1
LANE_STUB := $(TOP_DIR)/lane/fsed_lane_ports.sv
TOP_VERILOG ?= $(filter-out rtl/common/sram_256x32.sv,$(sort $(wildcard rtl/common/*.sv))) \
               $(sort $(wildcard rtl/top/*.sv)) $(LANE_STUB)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
OPENROAD_EXE ?= openroad

# lane views
# The lane's abstract and timing views are written from its newest database
# at placement or later. Until they exist the top uses a stand-in outline,
# which has the RTL's ports and no timing. The choice is made when make starts.
LANE_VIEWS := build/fsed_lane/views
LANE_VIEW_SOURCE = $(lastword $(wildcard $(addprefix $(LANE_RESULTS)/,3_place.odb 4_cts.odb 6_final.odb)))
LANE_STANDIN_LEF := $(TOP_DIR)/lane/fsed_lane_standin.lef
LANE_STANDIN_SIZE := $(or $(shell awk '$$1 == "export" && $$2 == "DIE_AREA" {print $$6, $$7}' flow/fsed_lane/config.mk),100.008 99.900)

ifneq ($(wildcard $(LANE_VIEWS)/fsed_lane.lef),)
  TOP_LANE_LEF := $(LANE_VIEWS)/fsed_lane.lef
  TOP_LANE_LIBS := $(wildcard $(foreach corner,slow fast typical,$(LANE_VIEWS)/fsed_lane_$(corner).lib))
else
  TOP_LANE_LEF := $(LANE_STANDIN_LEF)
  TOP_LANE_LIBS :=
endif
TOP_LANE_VIEWS = $(TOP_LANE_LEF) $(TOP_LANE_LIBS)

$(TOP_STAMPS)/lane_views.in: FORCE
	@test -n "$(LANE_VIEW_SOURCE)" || { echo "top: the lane has no placed database yet"; exit 1; }
	@$(STAMP) $@ $(LANE_VIEW_SOURCE) constraints/fsed_lane.sdc flow/fsed_top/lane_views.tcl \
	  build/kit/asap7.in -- $(LANE_VIEW_SOURCE)

$(TOP_STAMPS)/lane_views.done: $(TOP_STAMPS)/lane_views.in $(if $(wildcard $(LANE_VIEWS)/fsed_lane.lef),,FORCE)
	mkdir -p $(LANE_VIEWS) $(TOP_DIR)/logs $(TOP_DIR)/lane
	for corner in slow fast typical; do \
	  FSED_ROOT=$(FSED_ROOT) KIT_DIR=$(KIT_DIR) TOP_DIR=$(TOP_DIR) LANE_DATABASE=$(LANE_VIEW_SOURCE) \
	  LANE_VIEWS=$(LANE_VIEWS) VIEW_CORNER=$$corner \
	  $(OPENROAD_EXE) -exit -no_init -threads $(TOP_THREADS) flow/fsed_top/lane_views.tcl \
	    > $(TOP_DIR)/logs/lane_views_$$corner.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/lane_views_$$corner.log; exit 1; }; \
	done
	touch $@

top-lane-views: $(TOP_STAMPS)/lane_views.done

# the lane's ports, as a black box for synthesis and as the stand-in outline
$(TOP_STAMPS)/lane_ports.in: FORCE build/kit/asap7.done
	@$(STAMP) $@ $(LANE_VERILOG) flow/fsed_top/lane_ports.tcl -- $(LANE_STANDIN_SIZE)

$(LANE_STUB) $(LANE_STANDIN_LEF) &: $(TOP_STAMPS)/lane_ports.in
	mkdir -p $(dir $@)
	KIT_DIR=$(KIT_DIR) LANE_VERILOG="$(LANE_VERILOG)" LANE_STUB=$(LANE_STUB) LANE_STANDIN_LEF=$(LANE_STANDIN_LEF) \
	LANE_STANDIN_WIDTH=$(word 1,$(LANE_STANDIN_SIZE)) LANE_STANDIN_HEIGHT=$(word 2,$(LANE_STANDIN_SIZE)) \
	  yosys -q -c flow/fsed_top/lane_ports.tcl

# ORFS on the top
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FSED_ROOT)/flow/fsed_top/config.mk \
  FSED_ROOT=$(FSED_ROOT) \
  PLATFORM_DIR=$(FSED_ROOT)/$(KIT_DIR) \
  WORK_HOME=$(FSED_ROOT)/$(TOP_DIR) \
  RESULTS_DIR=$(FSED_ROOT)/$(TOP_RESULTS) \
  LOG_DIR=$(FSED_ROOT)/$(TOP_DIR)/logs \
  REPORTS_DIR=$(FSED_ROOT)/$(TOP_REPORTS) \
  OBJECTS_DIR=$(FSED_ROOT)/$(TOP_DIR)/objects \
  NUM_CORES=$(TOP_THREADS) \
  SIGNOFF_MODE=func \
  VERILOG_FILES="$(addprefix $(FSED_ROOT)/,$(TOP_VERILOG))" \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  FSED_LANE_LEF=$(FSED_ROOT)/$(TOP_LANE_LEF) \
  FSED_LANE_LIBS="$(addprefix $(FSED_ROOT)/,$(TOP_LANE_LIBS))"

TOP_FLOW_FILES = flow/flow.mk flow/fsed_top/top.mk flow/fsed_top/config.mk build/kit/asap7.in

# figures of a stage: cells, threshold voltages and setup at SS; the congestion
# map comes from the global route hook
define top_report
	REPORT_STAGE=$(1) FSED_ROOT=$(FSED_ROOT) KIT_DIR=$(KIT_DIR) TOP_DIR=$(TOP_DIR) \
	  FSED_LANE_LEF=$(TOP_LANE_LEF) FSED_LANE_LIBS="$(TOP_LANE_LIBS)" \
	  $(OPENROAD_EXE) -exit -no_init -threads $(TOP_THREADS) flow/fsed_top/report.tcl \
	  > $(TOP_REPORTS)/$(1)_figures.log 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/$(1)_figures.log; exit 1; }
	grep -E '^(figure|note|worst slack|tns)' $(TOP_REPORTS)/$(1)_figures.log
endef

$(TOP_STAMPS)/synth.in: FORCE build/kit/asap7.done $(LANE_STUB) $(TOP_LANE_LEF)
	@$(STAMP) $@ $(TOP_VERILOG) constraints/fsed_top.sdc $(TOP_FLOW_FILES) $(TOP_LANE_VIEWS) \
	  flow/fsed_top/report.tcl -- $(TOP_DONT_USE)

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.in $(if $(wildcard $(TOP_RESULTS)/1_synth.odb),,FORCE)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	$(call top_report,1_synth)
	touch $@

top-synth: $(TOP_STAMPS)/synth.done

$(TOP_STAMPS)/floorplan.in: FORCE $(TOP_STAMPS)/synth.done
	@$(STAMP) $@ $(TOP_RESULTS)/1_synth.v $(TOP_RESULTS)/1_synth.sdc $(TOP_FLOW_FILES) $(TOP_LANE_VIEWS) \
	  flow/fsed_top/floorplan.tcl flow/fsed_top/pdn.tcl -- $(TOP_DONT_USE)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.in $(if $(wildcard $(TOP_RESULTS)/2_floorplan.odb),,FORCE)
	$(TOP_ORFS) do-floorplan
	touch $@

top-floorplan: $(TOP_STAMPS)/floorplan.done

$(TOP_STAMPS)/place.in: FORCE $(TOP_STAMPS)/floorplan.done
	@$(STAMP) $@ $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_FLOW_FILES) \
	  $(TOP_LANE_VIEWS) flow/fsed_top/resize_pre.tcl flow/fsed_top/report.tcl -- $(TOP_DONT_USE)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.in $(if $(wildcard $(TOP_RESULTS)/3_place.odb),,FORCE)
	$(TOP_ORFS) do-place
	$(call top_report,3_place)
	touch $@

top-place: $(TOP_STAMPS)/place.done

$(TOP_STAMPS)/cts.in: FORCE $(TOP_STAMPS)/place.done
	@$(STAMP) $@ $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_FLOW_FILES) \
	  $(TOP_LANE_VIEWS) constraints/fsed_top.sdc flow/fsed_top/cts_post.tcl -- $(TOP_DONT_USE)

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.in $(if $(wildcard $(TOP_RESULTS)/4_cts.odb),,FORCE)
	$(TOP_ORFS) do-cts
	touch $@

top-cts: $(TOP_STAMPS)/cts.done

$(TOP_STAMPS)/grt.in: FORCE $(TOP_STAMPS)/cts.done
	@$(STAMP) $@ $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_FLOW_FILES) \
	  $(TOP_LANE_VIEWS) flow/fsed_top/global_route.tcl flow/fsed_top/report.tcl -- $(TOP_DONT_USE) $(TOP_GRT_REPAIR)

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.in $(if $(wildcard $(TOP_RESULTS)/5_1_grt.odb),,FORCE)
	$(TOP_ORFS) SKIP_INCREMENTAL_REPAIR=$(if $(filter 0,$(TOP_GRT_REPAIR)),1,0) do-5_1_grt
	$(call top_report,5_1_grt)
	touch $@

top-grt: $(TOP_STAMPS)/grt.done

# constraints of both modes on the synthesized netlist
top-early: $(TOP_STAMPS)/synth.done
	signoff run signoff/fsed_top.toml --early $(TOP_RESULTS)/1_synth.v --out $(TOP_DIR)/early -j $(TOP_THREADS)

# placement density map; IMAGE_ROUTE_ITERATIONS=N also routes again for a congestion map
# The GUI exits with 0 even on an error, so the picture itself is the check.
top-images: $(TOP_STAMPS)/place.done
	mkdir -p $(TOP_DIR)/images
	rm -f $(TOP_DIR)/images/3_place_placement.png
	FSED_ROOT=$(FSED_ROOT) KIT_DIR=$(KIT_DIR) FSED_LANE_LEF=$(TOP_LANE_LEF) \
	IMAGE_DATABASE=$(TOP_RESULTS)/3_place.odb IMAGE_PREFIX=$(FSED_ROOT)/$(TOP_DIR)/images/3_place \
	QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -no_init -threads $(TOP_THREADS) flow/fsed_top/images.tcl
	test -s $(TOP_DIR)/images/3_place_placement.png
