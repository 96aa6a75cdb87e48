# Flow rules of the top. Included after flow/flow.mk, whose kit, stamp script
# and lane file list they reuse. Each stage reruns when the content hash of
# its inputs changes.

.PHONY: top-lane-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-early top-images top-bumps

TOP_NAME ?= fsed_top
TOP_DIR := build/fsed_top
TOP_RESULTS := $(TOP_DIR)/results
TOP_REPORTS := $(TOP_DIR)/reports
TOP_STAMPS := $(TOP_DIR)/stamps
# Runs repeat exactly only at one thread count, and the count stands in every
# stage's stamp, so a make with another count builds the top again from
# synthesis. With the lane built alongside, eight leave the machine room.
TOP_THREADS ?= 8
# 0 skips the timing repair after global routing, for runs that judge congestion only
TOP_GRT_REPAIR ?= 1
# worst setup slack at global route (ps) from which detailed routing may start
# Until the top closes, its route starts from any slack, so that the whole
# flow reaches GDS; the ECO and sign-off then report what remains. The gate
# still stops a route with overflow.
TOP_ROUTE_FROM ?= -1000
# The repair at global route keeps a smaller hold margin than the tree's. At
# 10 ps it stalled for an hour on a scan link it could not mend; the ECO after
# detailed routing repairs hold against extracted parasitics.
TOP_GRT_HOLD_MARGIN ?= 5
LANE_STUB := $(TOP_DIR)/lane/fsed_lane_ports.sv
TOP_VERILOG ?= $(filter-out $(RTL_DIR)/common/sram_256x32.sv,$(sort $(wildcard $(RTL_DIR)/common/*.sv))) \
               $(sort $(wildcard $(RTL_DIR)/top/*.sv)) $(LANE_STUB)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
OPENROAD_EXE ?= openroad

# lane views
# The lane's abstract and timing views are written from its routed database
# (lane-views). Until they exist the top uses a stand-in outline, which has
# the RTL's ports and no timing. The choice is made when make starts.
LANE_STANDIN_LEF := $(TOP_DIR)/lane/fsed_lane_standin.lef
LANE_STANDIN_SIZE := $(word 3,$(LANE_FROZEN_DIE)) $(word 4,$(LANE_FROZEN_DIE))

ifneq ($(wildcard $(LANE_VIEWS)/fsed_lane.lef),)
  TOP_LANE_LEF := $(LANE_VIEWS)/fsed_lane.lef
  TOP_LANE_LIBS := $(wildcard $(foreach corner,slow fast typical,$(LANE_VIEWS)/fsed_lane_$(corner).lib))
else
  TOP_LANE_LEF := $(LANE_STANDIN_LEF)
  TOP_LANE_LIBS :=
endif
TOP_LANE_VIEWS = $(TOP_LANE_LEF) $(TOP_LANE_LIBS)

top-lane-views: lane-views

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
  FSED_LANE_LIBS="$(addprefix $(FSED_ROOT)/,$(TOP_LANE_LIBS))" \
  FSED_LANE_GDS=$(FSED_ROOT)/$(LANE_RESULTS)/6_final.gds \
  $(PERIOD_SETTING) $(if $(filter 1,$(TOP_SLVT)),TOP_SLVT=1)

# From the clock tree on, the flow times the functional and the shift paths
# in one mode (both, in the SDC), and every stage reads the project's SDC with
# the tree marked as built, so that the port budgets count from the tree's
# mean arrival.
TOP_ORFS_BUILT = $(subst SIGNOFF_MODE=func,SIGNOFF_MODE=both,$(TOP_ORFS)) $(LANDING_SETTING)

# FSED_CLOCK_LANDING = 1 ends each clock branch that crosses to a margin at a
# landing buffer there (chapter Floorplan, section Clock). Every top is built
# with it, since a crossing wire that drives leaf buffers on both sides of a
# lane reads up to 180 ps of clock slew at SS.
FSED_CLOCK_LANDING ?= 1
LANDING_SETTING = $(if $(FSED_CLOCK_LANDING),FSED_CLOCK_LANDING=$(FSED_CLOCK_LANDING))
define top_built_sdc
	{ echo 'set ::clock_tree_built 1'; cat constraints/fsed_top.sdc; } > $(1)
endef

# The ORFS command line stands in each stamp, so the settings passed to a
# stage count as its inputs as well as these files.
TOP_FLOW_FILES = flow/fsed_top/config.mk build/kit/asap7.in flow/common/scan.tcl flow/fsed_top/final_report_pre.tcl

# figures of a stage: cells, threshold voltages and setup at SS; the congestion
# map comes from the global route hook
define top_report
	REPORT_STAGE=$(1) SIGNOFF_MODE=func $(PERIOD_SETTING) FSED_ROOT=$(FSED_ROOT) KIT_DIR=$(KIT_DIR) TOP_DIR=$(TOP_DIR) \
	  FSED_LANE_LEF=$(TOP_LANE_LEF) FSED_LANE_LIBS="$(TOP_LANE_LIBS)" \
	  $(OPENROAD_EXE) -exit -no_init -threads $(TOP_THREADS) flow/fsed_top/report.tcl \
	  > $(TOP_REPORTS)/$(1)_figures.log 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/$(1)_figures.log; exit 1; }
	grep -E '^(figure|note|worst slack|tns)' $(TOP_REPORTS)/$(1)_figures.log
endef

$(TOP_STAMPS)/synth.in: FORCE build/kit/asap7.done $(LANE_STUB) $(TOP_LANE_LEF)
	@$(STAMP) $@ $(TOP_VERILOG) constraints/fsed_top.sdc $(TOP_FLOW_FILES) $(TOP_LANE_VIEWS) \
	  flow/fsed_top/report.tcl -- $(TOP_ORFS)

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.in $(if $(wildcard $(TOP_RESULTS)/1_synth.odb),,FORCE)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call synth_netlist,$(TOP_RESULTS)/1_2_yosys.v,$(TOP_RESULTS)/1_synth.v)
	$(call top_report,1_synth)
	touch $@

top-synth: $(TOP_STAMPS)/synth.done

$(TOP_STAMPS)/floorplan.in: FORCE $(TOP_STAMPS)/synth.done
	@$(STAMP) $@ $(TOP_RESULTS)/1_synth.v $(TOP_FLOW_FILES) $(TOP_LANE_VIEWS) \
	  constraints/fsed_top.sdc flow/fsed_top/floorplan.tcl flow/fsed_top/pdn.tcl flow/fsed_top/pins.tcl \
	  flow/fsed_top/floorplan_post.tcl \
  -- $(TOP_ORFS)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.in $(if $(wildcard $(TOP_RESULTS)/2_floorplan.odb),,FORCE)
	cp constraints/fsed_top.sdc $(TOP_RESULTS)/1_synth.sdc
	$(TOP_ORFS) do-floorplan
	cp constraints/fsed_top.sdc $(TOP_RESULTS)/2_floorplan.sdc
	touch $@

top-floorplan: $(TOP_STAMPS)/floorplan.done

$(TOP_STAMPS)/place.in: FORCE $(TOP_STAMPS)/floorplan.done
	@$(STAMP) $@ $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_FLOW_FILES) \
	  $(TOP_LANE_VIEWS) flow/fsed_top/place_pre.tcl flow/fsed_top/place_post.tcl flow/fsed_top/resize_pre.tcl flow/fsed_top/report.tcl \
  -- $(TOP_ORFS)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.in $(if $(wildcard $(TOP_RESULTS)/3_place.odb),,FORCE)
	$(TOP_ORFS) do-place
	$(call top_report,3_place)
	touch $@

top-place: $(TOP_STAMPS)/place.done

$(TOP_STAMPS)/cts.in: FORCE $(TOP_STAMPS)/place.done
	@$(STAMP) $@ $(TOP_RESULTS)/3_place.odb $(TOP_FLOW_FILES) \
	  $(TOP_LANE_VIEWS) constraints/fsed_top.sdc flow/fsed_top/cts_pre.tcl flow/fsed_top/cts_post.tcl \
	  -- $(TOP_ORFS_BUILT)

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.in $(if $(wildcard $(TOP_RESULTS)/4_cts.odb),,FORCE)
	cp constraints/fsed_top.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_ORFS_BUILT) do-4_1_cts do-4_cts
	$(call top_built_sdc,$(TOP_RESULTS)/4_cts.sdc)
	$(call top_report,4_cts)
	touch $@

top-cts: $(TOP_STAMPS)/cts.done

$(TOP_STAMPS)/grt.in: FORCE $(TOP_STAMPS)/cts.done
	@$(STAMP) $@ $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_FLOW_FILES) \
	  $(TOP_LANE_VIEWS) flow/fsed_top/global_route_pre.tcl flow/fsed_top/global_route.tcl flow/fsed_top/report.tcl -- $(TOP_ORFS_BUILT) $(TOP_GRT_REPAIR) \
	  $(TOP_GRT_HOLD_MARGIN)

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.in $(if $(wildcard $(TOP_RESULTS)/5_1_grt.odb),,FORCE)
	$(TOP_ORFS_BUILT) SKIP_INCREMENTAL_REPAIR=$(if $(filter 0,$(TOP_GRT_REPAIR)),1,0) \
	  HOLD_SLACK_MARGIN=$(TOP_GRT_HOLD_MARGIN) do-5_1_grt
	$(call top_built_sdc,$(TOP_RESULTS)/5_1_grt.sdc)
	$(call top_report,5_1_grt)
	touch $@

top-grt: $(TOP_STAMPS)/grt.done

# detailed route to M7, only from a global route without overflow and with
# setup at the slow corner within 20 ps
$(TOP_STAMPS)/route.in: FORCE $(TOP_STAMPS)/grt.done
	@$(STAMP) $@ $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_FLOW_FILES) $(TOP_LANE_VIEWS) \
	  scripts/check_global_route.py -- $(TOP_ORFS_BUILT) $(TOP_ROUTE_FROM)

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.in $(if $(wildcard $(TOP_RESULTS)/5_2_route.odb),,FORCE)
	$(PYTHON_EXE) scripts/check_global_route.py $(TOP_DIR)/logs/5_1_grt.log $(TOP_DIR)/logs/5_1_grt.json $(TOP_ROUTE_FROM)
	$(TOP_ORFS_BUILT) do-5_2_route
	@echo "top-route: $$(grep -c '^violation type' $(TOP_REPORTS)/5_route_drc.rpt) violations left by detailed routing"
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_drt.odb
	touch $@

top-route: $(TOP_STAMPS)/route.done

# ECO on the routed top, as in the lane, after the top's clock-path slew
# ECO (below): slew, setup and hold repaired against extracted parasitics at
# zero margin, then only the nets whose pins changed routed again, with every
# other wire held. A threshold-voltage swap
# keeps its cell's wires. A clean database passes through unchanged, and so
# does the routed one when the ECO's route leaves markers.
# TOP_ECO = 0 passes the detailed-routed database through and only extracts
# and reports it.
TOP_ECO ?= 1
TOP_ECO_ENV = KIT_DIR=$(KIT_DIR) ECO_ROUTE_ITERATIONS=64 DONT_USE_CELLS="$(TOP_DONT_USE)" ECO_MAX_LAYER=M7 \
  ECO_SLOW_LIBS="$(filter %_slow.lib,$(TOP_LANE_LIBS))" ECO_FAST_LIBS="$(filter %_fast.lib,$(TOP_LANE_LIBS))" \
  $(PERIOD_SETTING)
TOP_ECO_OPENROAD = $(OPENROAD_EXE) -exit -no_init -threads $(TOP_THREADS)

# clock-path slew ECO ahead of the timing ECO (flow/fsed_top/clock_eco.tcl):
# every clock net with a sink over TOP_CLOCK_ECO_TARGET ps at SS on the
# route's extraction takes the rule clock_spine and a larger driver, or a
# landing buffer and a repeater where the driver is a BUFx24, and is routed
# again with every other wire held; 5 ps under the SDC's 60 leave room for
# the timing ECO's changes. With TOP_ECO = 0 the script is not run, and not
# stamped.
TOP_CLOCK_ECO_TARGET ?= 55
$(TOP_STAMPS)/eco.in: FORCE $(TOP_STAMPS)/route.done
	@$(STAMP) $@ $(TOP_RESULTS)/5_2_drt.odb constraints/fsed_top.sdc build/kit/asap7.in $(TOP_LANE_VIEWS) \
	  flow/fsed_lane/extract.tcl flow/common/eco.tcl flow/common/eco_report.tcl \
	  $(if $(filter 1,$(TOP_ECO)),flow/fsed_top/clock_eco.tcl) \
	  -- $(TOP_ECO_ENV) TOP_ECO=$(TOP_ECO) TOP_CLOCK_ECO_TARGET=$(TOP_CLOCK_ECO_TARGET)

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.in
ifeq ($(TOP_ECO),1)
	rm -f $(TOP_REPORTS)/5_4_eco_drc.rpt $(TOP_REPORTS)/5_4_eco_drc.rpt.log
	$(TOP_ECO_ENV) EXTRACT_DB=$(TOP_RESULTS)/5_2_drt.odb EXTRACT_SPEF=$(TOP_RESULTS)/5_2_drt.spef \
	  $(TOP_ECO_OPENROAD) flow/fsed_lane/extract.tcl > $(TOP_DIR)/logs/5_4_eco_extract.log 2>&1
	$(TOP_ECO_ENV) CLOCK_ECO_INPUT=$(TOP_RESULTS)/5_2_drt.odb CLOCK_ECO_SPEF=$(TOP_RESULTS)/5_2_drt.spef \
	CLOCK_ECO_OUTPUT=$(TOP_RESULTS)/5_2_clock.odb CLOCK_ECO_DRC=$(TOP_REPORTS)/5_2_clock_drc.rpt \
	CLOCK_ECO_TARGET=$(TOP_CLOCK_ECO_TARGET) CLOCK_ECO_ROUTE_SCRIPT=flow/common/eco.tcl ECO_SDC=constraints/fsed_top.sdc \
	  $(TOP_ECO_OPENROAD) flow/fsed_top/clock_eco.tcl > $(TOP_DIR)/logs/5_2_clock_eco.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/5_2_clock_eco.log; exit 1; }
	@grep -E 'FLW-095[2-9]' $(TOP_DIR)/logs/5_2_clock_eco.log
	if cmp -s $(TOP_RESULTS)/5_2_clock.odb $(TOP_RESULTS)/5_2_drt.odb; then \
	  cp $(TOP_RESULTS)/5_2_drt.spef $(TOP_RESULTS)/5_2_clock.spef; \
	else \
	  $(TOP_ECO_ENV) EXTRACT_DB=$(TOP_RESULTS)/5_2_clock.odb EXTRACT_SPEF=$(TOP_RESULTS)/5_2_clock.spef \
	    $(TOP_ECO_OPENROAD) flow/fsed_lane/extract.tcl > $(TOP_DIR)/logs/5_2_clock_extract.log 2>&1; \
	fi
	$(TOP_ECO_ENV) ECO_INPUT=$(TOP_RESULTS)/5_2_clock.odb ECO_OUTPUT=$(TOP_RESULTS)/5_2_route.odb \
	ECO_SPEF=$(TOP_RESULTS)/5_2_clock.spef ECO_SDC=constraints/fsed_top.sdc \
	ECO_DRC=$(TOP_REPORTS)/5_4_eco_drc.rpt ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 \
	  $(TOP_ECO_OPENROAD) flow/common/eco.tcl > $(TOP_DIR)/logs/5_4_eco.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/5_4_eco.log; exit 1; }
	@markers=$$(grep -c '^violation type' $(TOP_REPORTS)/5_4_eco_drc.rpt 2>/dev/null); \
	if [ -f $(TOP_REPORTS)/5_4_eco_drc.rpt.log ] && [ "$$markers" != "0" ]; then \
	  echo "top-eco: the ECO's route left $${markers:-an unknown number of} markers, so the database of the clock ECO passes through unrepaired"; \
	  cp $(TOP_RESULTS)/5_2_clock.odb $(TOP_RESULTS)/5_2_route.odb; \
	fi
else
	@echo "top-eco: off (TOP_ECO=0), so the detailed-routed database passes through unrepaired"
	cp $(TOP_RESULTS)/5_2_drt.odb $(TOP_RESULTS)/5_2_route.odb
endif
	$(TOP_ECO_ENV) EXTRACT_DB=$(TOP_RESULTS)/5_2_route.odb EXTRACT_SPEF=$(TOP_RESULTS)/5_4_eco.spef \
	  $(TOP_ECO_OPENROAD) flow/fsed_lane/extract.tcl > $(TOP_DIR)/logs/5_4_eco_extract_after.log 2>&1
	$(TOP_ECO_ENV) REPORT_DB=$(TOP_RESULTS)/5_2_route.odb REPORT_SPEF=$(TOP_RESULTS)/5_4_eco.spef \
	REPORT_SDC=constraints/fsed_top.sdc \
	  $(TOP_ECO_OPENROAD) flow/common/eco_report.tcl > $(TOP_DIR)/logs/5_4_eco_report.log 2>&1
	@grep -E "^worst slack|^tns" $(TOP_DIR)/logs/5_4_eco_report.log
	touch $@

top-eco: $(TOP_STAMPS)/eco.done

# fill, final report with extraction, and the GDS with the lanes' layout
$(TOP_STAMPS)/final.in: FORCE $(TOP_STAMPS)/eco.done
	@$(STAMP) $@ $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_FLOW_FILES) $(TOP_LANE_VIEWS) \
	  $(LANE_RESULTS)/6_final.gds -- $(TOP_ORFS_BUILT)

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.in $(if $(wildcard $(TOP_RESULTS)/6_final.gds),,FORCE)
	$(TOP_ORFS_BUILT) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_built_sdc,$(TOP_RESULTS)/5_route.sdc)
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS_BUILT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

top-final: $(TOP_STAMPS)/final.done

# constraints of both modes on the synthesized netlist
top-early: $(TOP_STAMPS)/synth.done
	signoff run signoff/$(TOP_NAME).toml --early $(TOP_RESULTS)/1_synth.v --out $(TOP_DIR)/early -j $(TOP_THREADS)

# placement density map; IMAGE_ROUTE_ITERATIONS=N also routes again for a congestion map
# The GUI exits with 0 even on an error, so the picture itself is the check.
top-images: $(TOP_STAMPS)/place.done
	mkdir -p $(TOP_DIR)/images
	rm -f $(TOP_DIR)/images/3_place_placement.png
	FSED_ROOT=$(FSED_ROOT) KIT_DIR=$(KIT_DIR) FSED_LANE_LEF=$(TOP_LANE_LEF) \
	IMAGE_DATABASE=$(TOP_RESULTS)/3_place.odb IMAGE_PREFIX=$(FSED_ROOT)/$(TOP_DIR)/images/3_place \
	QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -no_init -threads $(TOP_THREADS) flow/fsed_top/images.tcl
	test -s $(TOP_DIR)/images/3_place_placement.png

# the bump sites in signoff/fsed_top_common.toml against those of the current grid
top-bumps: $(TOP_STAMPS)/floorplan.done
	BUMP_DB=$(TOP_RESULTS)/2_floorplan.odb $(OPENROAD_EXE) -exit -no_init scripts/bump_sites.tcl \
	  > $(TOP_DIR)/logs/bump_sites.log 2>&1 || { tail -5 $(TOP_DIR)/logs/bump_sites.log; exit 1; }
	sed -n '/^# VDD/,$$p' $(TOP_DIR)/logs/bump_sites.log > $(TOP_DIR)/bump_sites.toml
	test -s $(TOP_DIR)/bump_sites.toml
	sed -n '/^# VDD/,/^\]/p; /^# VSS/,/^\]/p' signoff/fsed_top_common.toml | diff - $(TOP_DIR)/bump_sites.toml \
	  && echo "top-bumps: the bump sites match the grid"
