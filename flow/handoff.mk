# Hand-off views of both levels, from each level's final database, in
# build/handoff/LEVEL. Included after flow/flow.mk and flow/fsed_top/top.mk.
# Each stage reruns when the content hash of its inputs changes.

.PHONY: handoff

HANDOFF_DIR ?= build/handoff
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_RECORDS = $(HANDOFF_WORK)/records
HANDOFF_LANE = $(HANDOFF_DIR)/fsed_lane
HANDOFF_TOP = $(HANDOFF_DIR)/fsed_top
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD = $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_STA = sta -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# copy of a final file, with the command recorded for the manifest
define handoff_copy
	cp $(1) $(2)
	@printf '%s\t%s\n' '$(2)' 'cp $(1) $(2)' >> $(HANDOFF_RECORDS)/$(3).txt

endef

define handoff_start
	@mkdir -p $(HANDOFF_LANE) $(HANDOFF_TOP) $(HANDOFF_WORK) $(HANDOFF_LOGS) $(HANDOFF_RECORDS)
	@rm -f $(HANDOFF_RECORDS)/$(1).txt
endef

# lane
# The lane's abstract and Liberty are its own views, the ones the top was
# built with, so they are copied rather than written again. They are made in
# the flow's mode both, whose paths are those of func and shift together, so
# the same arcs serve both modes.
$(HANDOFF_STAMPS)/lane_files.in: FORCE $(LANE_STAMPS)/final.done $(LANE_STAMPS)/views.done
	@$(STAMP) $@ $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.spef \
	  $(LANE_VIEWS)/fsed_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/fsed_lane_$(corner).lib) \
	  -- $(HANDOFF_DIR)

$(HANDOFF_STAMPS)/lane_files.done: $(HANDOFF_STAMPS)/lane_files.in
	$(call handoff_start,lane_files)
	$(call handoff_copy,$(LANE_RESULTS)/6_final.gds,$(HANDOFF_LANE)/fsed_lane.gds,lane_files)
	$(call handoff_copy,$(LANE_RESULTS)/6_final.v,$(HANDOFF_LANE)/fsed_lane.v,lane_files)
	$(call handoff_copy,$(LANE_RESULTS)/6_final.spef,$(HANDOFF_LANE)/fsed_lane.spef,lane_files)
	$(call handoff_copy,$(LANE_VIEWS)/fsed_lane.lef,$(HANDOFF_LANE)/fsed_lane.lef,lane_files)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(LANE_VIEWS)/fsed_lane_$(corner).lib,$(HANDOFF_LANE)/fsed_lane_$(corner).lib,lane_files))
	touch $@

# top layout and netlist
# The top's GDS must hold the lane's own layout in all eight instances, and
# its netlist must instantiate the lane eight times.
$(HANDOFF_STAMPS)/top_files.in: FORCE $(TOP_STAMPS)/final.done $(HANDOFF_STAMPS)/lane_files.done
	@$(STAMP) $@ $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
	  $(HANDOFF_LANE)/fsed_lane.gds flow/handoff/check_merge.py -- $(HANDOFF_DIR)

$(HANDOFF_STAMPS)/top_files.done: $(HANDOFF_STAMPS)/top_files.in
	$(call handoff_start,top_files)
	$(PYTHON_EXE) flow/handoff/check_merge.py --top-gds $(TOP_RESULTS)/6_final.gds \
	  --lane-gds $(HANDOFF_LANE)/fsed_lane.gds --top-netlist $(TOP_RESULTS)/6_final.v \
	  --black-box fakeram7_256x32 > $(HANDOFF_LOGS)/check_merge.log 2>&1 \
	  || { cat $(HANDOFF_LOGS)/check_merge.log; exit 1; }
	@cat $(HANDOFF_LOGS)/check_merge.log
	$(call handoff_copy,$(TOP_RESULTS)/6_final.gds,$(HANDOFF_TOP)/fsed_top.gds,top_files)
	$(call handoff_copy,$(TOP_RESULTS)/6_final.v,$(HANDOFF_TOP)/fsed_top.v,top_files)
	$(call handoff_copy,$(TOP_RESULTS)/6_final.spef,$(HANDOFF_TOP)/fsed_top.spef,top_files)
	touch $@

# top abstract and Liberty
# The same script as the lane's views, once for each mode and corner, with
# the lanes timed by their own Liberty at each corner. The shift views get a
# library name of their own. Both modes write the abstract, and the two must
# be equal.
HANDOFF_TOP_VIEW = $(PERIOD_PREFIX)KIT_DIR=$(KIT_DIR) VIEW_CELL=fsed_top VIEW_DB=$(TOP_RESULTS)/6_final.odb \
  VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=constraints/fsed_top.sdc
HANDOFF_VIEW_NAME_func = fsed_top
HANDOFF_VIEW_NAME_shift = fsed_top_shift

define handoff_top_view
	$(HANDOFF_TOP_VIEW) VIEW_MODE=$(2) VIEW_DIR=$(HANDOFF_WORK)/fsed_top_$(2) VIEW_CORNER=$(1) \
	VIEW_MACRO_LIBS=$(HANDOFF_LANE)/fsed_lane_$(1).lib \
	  $(HANDOFF_OPENROAD) flow/common/views.tcl > $(HANDOFF_LOGS)/fsed_top_views_$(2)_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/fsed_top_views_$(2)_$(1).log; exit 1; }
	@grep "FLW-0921" $(HANDOFF_LOGS)/fsed_top_views_$(2)_$(1).log
	sed 's/^library (fsed_top_$(1))/library ($(HANDOFF_VIEW_NAME_$(2))_$(1))/' \
	  $(HANDOFF_WORK)/fsed_top_$(2)/fsed_top_$(1).lib > $(HANDOFF_TOP)/$(HANDOFF_VIEW_NAME_$(2))_$(1).lib
	@printf '%s\t%s\n' '$(HANDOFF_TOP)/$(HANDOFF_VIEW_NAME_$(2))_$(1).lib' \
	  '$(HANDOFF_TOP_VIEW) VIEW_MODE=$(2) VIEW_DIR=$(HANDOFF_WORK)/fsed_top_$(2) VIEW_CORNER=$(1) VIEW_MACRO_LIBS=$(HANDOFF_LANE)/fsed_lane_$(1).lib $(HANDOFF_OPENROAD) flow/common/views.tcl && sed '"'"'s/^library (fsed_top_$(1))/library ($(HANDOFF_VIEW_NAME_$(2))_$(1))/'"'"' $(HANDOFF_WORK)/fsed_top_$(2)/fsed_top_$(1).lib' \
	  >> $(HANDOFF_RECORDS)/top_views.txt

endef

$(HANDOFF_STAMPS)/top_views.in: FORCE $(TOP_STAMPS)/final.done $(HANDOFF_STAMPS)/lane_files.done
	@$(STAMP) $@ $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef constraints/fsed_top.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/fsed_lane_$(corner).lib) \
	  flow/common/views.tcl build/kit/asap7.in -- $(HANDOFF_TOP_VIEW) $(HANDOFF_MODES)

$(HANDOFF_STAMPS)/top_views.done: $(HANDOFF_STAMPS)/top_views.in
	$(call handoff_start,top_views)
	@mkdir -p $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/fsed_top_$(mode))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_view,$(corner),$(mode))))
	cmp $(HANDOFF_WORK)/fsed_top_func/fsed_top.lef $(HANDOFF_WORK)/fsed_top_shift/fsed_top.lef
	cp $(HANDOFF_WORK)/fsed_top_func/fsed_top.lef $(HANDOFF_TOP)/fsed_top.lef
	@printf '%s\t%s\n' '$(HANDOFF_TOP)/fsed_top.lef' \
	  '$(HANDOFF_TOP_VIEW) VIEW_MODE=func VIEW_DIR=$(HANDOFF_WORK)/fsed_top_func VIEW_CORNER=slow VIEW_MACRO_LIBS=$(HANDOFF_LANE)/fsed_lane_slow.lib $(HANDOFF_OPENROAD) flow/common/views.tcl && cp $(HANDOFF_WORK)/fsed_top_func/fsed_top.lef $(HANDOFF_TOP)' \
	  >> $(HANDOFF_RECORDS)/top_views.txt
	touch $@

# abstracts against the routed databases
# Each level's LEF must have the die's size and the database's ports with
# their shapes, and every wire, special wire and instance on a routing layer
# must lie under that layer's obstructions or on a pin.
HANDOFF_RESULTS_fsed_lane = $(LANE_RESULTS)
HANDOFF_RESULTS_fsed_top = $(TOP_RESULTS)

$(HANDOFF_STAMPS)/fsed_lane_lef.in: FORCE $(HANDOFF_STAMPS)/lane_files.done
$(HANDOFF_STAMPS)/fsed_top_lef.in: FORCE $(HANDOFF_STAMPS)/top_views.done
$(HANDOFF_STAMPS)/%_lef.in:
	@$(STAMP) $@ $(HANDOFF_DIR)/$*/$*.lef $(HANDOFF_RESULTS_$*)/6_final.odb $(HANDOFF_RESULTS_$*)/6_final.def \
	  flow/handoff/lef_dump.tcl flow/handoff/check_lef.py -- $(HANDOFF_DIR)

$(HANDOFF_STAMPS)/%_lef.done: $(HANDOFF_STAMPS)/%_lef.in
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	DUMP_DB=$(HANDOFF_RESULTS_$*)/6_final.odb DUMP_OUT=$(HANDOFF_WORK)/$*_lef_dump.txt \
	  $(HANDOFF_OPENROAD) flow/handoff/lef_dump.tcl > $(HANDOFF_LOGS)/$*_lef_dump.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$*_lef_dump.log; exit 1; }
	$(PYTHON_EXE) flow/handoff/check_lef.py --lef $(HANDOFF_DIR)/$*/$*.lef --dump $(HANDOFF_WORK)/$*_lef_dump.txt \
	  --def $(HANDOFF_RESULTS_$*)/6_final.def --cell $* 2>&1 | tee $(HANDOFF_LOGS)/$*_lef.log; \
	  exit $${PIPESTATUS[0]}
	touch $@

# constraints of each mode
# Each level's SDC is resolved for the mode with the tree built and written
# as plain SDC. A second session reads that file alone on the hand-off
# netlist and SPEF, and must find the same worst slacks. The top's session
# also loads the table macro's Liberty, because the top's SDC derates the
# macro only where it is loaded, and flat timing of both levels needs that
# derate.
HANDOFF_SDC_MACROS_fsed_lane = $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib
HANDOFF_SDC_MACROS_fsed_top = $(HANDOFF_LANE)/fsed_lane_slow.lib $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib

define handoff_sdc
	$(PERIOD_PREFIX)KIT_DIR=$(KIT_DIR) SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_STEP=write SDC_SOURCE=constraints/$(1).sdc \
	SDC_MACRO_LIBS="$(HANDOFF_SDC_MACROS_$(1))" SDC_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	SDC_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
	  $(HANDOFF_STA) flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/$(1)_sdc_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_sdc_$(2).log; exit 1; }
	$(PERIOD_PREFIX)KIT_DIR=$(KIT_DIR) SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_STEP=read \
	SDC_MACRO_LIBS="$(HANDOFF_SDC_MACROS_$(1))" SDC_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	SDC_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
	  $(HANDOFF_STA) flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/$(1)_sdc_$(2)_read.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_sdc_$(2)_read.log; exit 1; }
	grep "^sdc_timing:" $(HANDOFF_LOGS)/$(1)_sdc_$(2).log > $(HANDOFF_WORK)/$(1)_sdc_$(2).txt
	grep "^sdc_timing:" $(HANDOFF_LOGS)/$(1)_sdc_$(2)_read.log | diff $(HANDOFF_WORK)/$(1)_sdc_$(2).txt -
	@cat $(HANDOFF_WORK)/$(1)_sdc_$(2).txt
	@printf '%s\t%s\n' '$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc' \
	  '$(PERIOD_PREFIX)KIT_DIR=$(KIT_DIR) SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_STEP=write SDC_SOURCE=constraints/$(1).sdc SDC_MACRO_LIBS="$(HANDOFF_SDC_MACROS_$(1))" SDC_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SDC_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc $(HANDOFF_STA) flow/handoff/sdc.tcl' \
	  >> $(HANDOFF_RECORDS)/$(1)_sdc.txt

endef

$(HANDOFF_STAMPS)/fsed_lane_sdc.in: FORCE $(HANDOFF_STAMPS)/lane_files.done
$(HANDOFF_STAMPS)/fsed_top_sdc.in: FORCE $(HANDOFF_STAMPS)/top_files.done
$(HANDOFF_STAMPS)/%_sdc.in:
	@$(STAMP) $@ $(HANDOFF_DIR)/$*/$*.v $(HANDOFF_DIR)/$*/$*.spef constraints/$*.sdc $(HANDOFF_SDC_MACROS_$*) \
	  flow/handoff/sdc.tcl build/kit/asap7.in -- $(HANDOFF_DIR)

$(HANDOFF_STAMPS)/%_sdc.done: $(HANDOFF_STAMPS)/%_sdc.in
	$(call handoff_start,$*_sdc)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$*,$(mode)))
	touch $@

# top views against the routed top
# The top's ports are timed once in the routed netlist with its SPEF and
# once on the slow Liberty in a shell, with the same constraints, in each
# mode, budgets counted from the ideal edge as the view's arcs are. Every
# port slack must agree within the mode's limit (ps). The shift view's
# scan_out setup arcs read up to 7 ps below the netlist on the top of Top
# routing 4, against 5.2 ns of setup slack at the shift clock's 10 ns, so
# shift is held to 10 ps.
HANDOFF_VIEW_LIMIT_func ?= 5
HANDOFF_VIEW_LIMIT_shift ?= 10
HANDOFF_CHECK_LIB_func ?= $(HANDOFF_TOP)/fsed_top_slow.lib
HANDOFF_CHECK_LIB_shift ?= $(HANDOFF_TOP)/fsed_top_shift_slow.lib
HANDOFF_CHECK = $(PERIOD_PREFIX)KIT_DIR=$(KIT_DIR) CHECK_LEVEL=fsed_top CHECK_CORNER=slow \
  CHECK_SDC=constraints/fsed_top.sdc CHECK_MACRO_LIBS=$(HANDOFF_LANE)/fsed_lane_slow.lib

define handoff_view_check
	$(HANDOFF_CHECK) CHECK_MODE=$(1) CHECK_SIDE=netlist CHECK_NETLIST=$(HANDOFF_TOP)/fsed_top.v \
	CHECK_SPEF=$(HANDOFF_TOP)/fsed_top.spef CHECK_OUT=$(HANDOFF_WORK)/fsed_top_netlist_$(1).slacks \
	  $(HANDOFF_STA) flow/handoff/port_slacks.tcl > $(HANDOFF_LOGS)/top_check_netlist_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/top_check_netlist_$(1).log; exit 1; }
	$(HANDOFF_CHECK) CHECK_MODE=$(1) CHECK_SIDE=view CHECK_VIEW=$(HANDOFF_CHECK_LIB_$(1)) \
	CHECK_SHELL=$(HANDOFF_WORK)/fsed_top_shell.v CHECK_OUT=$(HANDOFF_WORK)/fsed_top_view_$(1).slacks \
	  $(HANDOFF_STA) flow/handoff/port_slacks.tcl > $(HANDOFF_LOGS)/top_check_view_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/top_check_view_$(1).log; exit 1; }
	@grep "^port_slacks:" $(HANDOFF_LOGS)/top_check_netlist_$(1).log $(HANDOFF_LOGS)/top_check_view_$(1).log
	$(PYTHON_EXE) flow/handoff/view_check.py compare $(HANDOFF_WORK)/fsed_top_netlist_$(1).slacks \
	  $(HANDOFF_WORK)/fsed_top_view_$(1).slacks --netlist $(HANDOFF_TOP)/fsed_top.v --level fsed_top \
	  --limit $(HANDOFF_VIEW_LIMIT_$(1)) 2>&1 | tee $(HANDOFF_LOGS)/top_check_$(1).log; \
	  exit $${PIPESTATUS[0]}

endef

$(HANDOFF_STAMPS)/top_check.in: FORCE $(HANDOFF_STAMPS)/top_views.done $(HANDOFF_STAMPS)/top_files.done
	@$(STAMP) $@ $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_LIB_$(mode))) $(HANDOFF_TOP)/fsed_top.v \
	  $(HANDOFF_TOP)/fsed_top.spef $(HANDOFF_LANE)/fsed_lane_slow.lib constraints/fsed_top.sdc \
	  flow/handoff/port_slacks.tcl flow/handoff/view_check.py build/kit/asap7.in \
	  -- $(HANDOFF_CHECK) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEW_LIMIT_$(mode))) $(HANDOFF_MODES)

$(HANDOFF_STAMPS)/top_check.done: $(HANDOFF_STAMPS)/top_check.in
	$(PYTHON_EXE) flow/handoff/view_check.py shell $(HANDOFF_TOP)/fsed_top.v fsed_top $(HANDOFF_WORK)/fsed_top_shell.v
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_view_check,$(mode)))
	touch $@

# withdrawn macro in every netlist and layout handed off
$(HANDOFF_STAMPS)/withdrawn.in: FORCE build/kit/asap7.done $(HANDOFF_STAMPS)/lane_files.done $(HANDOFF_STAMPS)/top_files.done
	@$(STAMP) $@ $(HANDOFF_LANE) $(HANDOFF_TOP) scripts/check_withdrawn.py -- $(HANDOFF_DIR)

$(HANDOFF_STAMPS)/withdrawn.done: $(HANDOFF_STAMPS)/withdrawn.in
	$(PYTHON_EXE) scripts/check_withdrawn.py $(HANDOFF_LANE)/*.v $(HANDOFF_LANE)/*.gds $(HANDOFF_TOP)/*.v $(HANDOFF_TOP)/*.gds
	touch $@

# manifest
HANDOFF_DONE = $(addprefix $(HANDOFF_STAMPS)/,lane_files.done top_files.done top_views.done \
  fsed_lane_lef.done fsed_top_lef.done fsed_lane_sdc.done fsed_top_sdc.done top_check.done withdrawn.done)
HANDOFF_SOURCE = $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)

$(HANDOFF_STAMPS)/manifest.in: FORCE $(HANDOFF_DONE)
	@$(STAMP) $@ $(HANDOFF_LANE) $(HANDOFF_TOP) $(HANDOFF_RECORDS) flow/handoff/manifest.py build/kit/asap7.in \
	  -- $(HANDOFF_SOURCE)

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_STAMPS)/manifest.in
	$(PYTHON_EXE) flow/handoff/manifest.py --root $(HANDOFF_DIR) --levels fsed_lane fsed_top \
	  --records $(HANDOFF_RECORDS) --out $@ \
	  --note "Dhule-FSED hand-off views, built from revision $(HANDOFF_SOURCE) with the restricted kit $$(cat build/kit/asap7.in)" \
	  --note "Liberty: fsed_top in modes func (fsed_top_CORNER) and shift (fsed_top_shift_CORNER), fsed_lane in the flow's mode both, whose paths include those of func and shift" \
	  --note "LEF: each level's abstract compared with its routed database (ports, shapes, outline, obstructions)" \
	  --note "SPEF: the ASAP7 platform has one set of extraction rules, so each level has one SPEF for every corner" \
	  --note "SDC: fsed_lane and fsed_top in modes func and shift, resolved with the clock tree built"

handoff: build/kit/asap7.done $(HANDOFF_DIR)/MANIFEST
