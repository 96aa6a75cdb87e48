# Release 1.1: the corrected-read count, a functional ECO on the routed top of
# release 1.0. The 1.0 sources and scripts stay as they are. The patches in
# eco/ecc_count are applied to a copy of the sources, the patched top is
# synthesized with the top's own settings, and its changed registers' cones
# are copied into the top's routed database (flow/eco/README in the
# integration notes). Each stage reruns when the content of its inputs changes.

.PHONY: eco-ecc-count eco-ecc-count-src eco-ecc-count-synth eco-ecc-count-patch eco-ecc-count-route eco-ecc-count-checks eco-ecc-count-handoff

ECO_NAME := ecc_count
ECO_DIR := build/eco_$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_RESULTS := $(ECO_DIR)/results
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_VERILOG = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_VERILOG))

# ORFS on the ECO's own folders; a variable given again on make's command
# line replaces the earlier value
ECO_FOLDERS = WORK_HOME=$(FSED_ROOT)/$(ECO_DIR) RESULTS_DIR=$(FSED_ROOT)/$(ECO_RESULTS) \
  LOG_DIR=$(FSED_ROOT)/$(ECO_LOGS) REPORTS_DIR=$(FSED_ROOT)/$(ECO_REPORTS) OBJECTS_DIR=$(FSED_ROOT)/$(ECO_DIR)/objects
ECO_ORFS = $(TOP_ORFS) $(ECO_FOLDERS) VERILOG_FILES="$(addprefix $(FSED_ROOT)/,$(ECO_VERILOG))"
ECO_ORFS_BUILT = $(TOP_ORFS_BUILT) $(ECO_FOLDERS) VERILOG_FILES="$(addprefix $(FSED_ROOT)/,$(ECO_VERILOG))"

# patched sources
$(ECO_STAMPS)/src.in: FORCE
	@$(STAMP) $@ rtl tb tests $(ECO_PATCHES)

$(ECO_STAMPS)/src.done: $(ECO_STAMPS)/src.in
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

eco-ecc-count-src: $(ECO_STAMPS)/src.done

# synthesis of the patched top, with the release's script and settings
$(ECO_STAMPS)/synth.in: FORCE $(ECO_STAMPS)/src.done build/kit/asap7.done $(LANE_STUB) $(TOP_LANE_LEF)
	@$(STAMP) $@ $(ECO_VERILOG) constraints/fsed_top.sdc $(TOP_FLOW_FILES) $(TOP_LANE_VIEWS) -- $(ECO_ORFS)

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.in $(if $(wildcard $(ECO_RESULTS)/1_synth.v),,FORCE)
	$(ECO_ORFS) do-yosys-canonicalize do-yosys
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.v
	touch $@

eco-ecc-count-synth: $(ECO_STAMPS)/synth.done

# The patch: cones of the new and changed registers, read from the patched
# synthesis, and the gates of the release that they can share, read from its
# synthesis and its routed database
ECO_START := $(TOP_RESULTS)/5_2_route.odb
ECO_CONES := $(ECO_DIR)/cones
ECO_OPENROAD = $(OPENROAD_EXE) -exit -no_init -threads $(TOP_THREADS)
# setup margin of the patch's repair on placement estimates, in ps: on the
# second patched top the estimates read 28 ps better than extraction on the
# patch's worst path (chapter Release 1.1 ECO, section Method)
ECO_SETUP_MARGIN := 25
# setup margin of the timing round on the routed and extracted patch, in
# ps: a round ends about 16 ps above the next extraction, so a margin of 30
# leaves the patch's paths above the release's worst path (13.7 ps at
# sign-off); 14 left +2.1 (chapter Release 1.1 ECO, section Method)
ECO_ROUND_MARGIN := 30
# hold margin of the scan links in the timing rounds, in ps: this view read
# the release's top 1.6 ps below sign-off (0.9 for 2.5), and a margin of 1
# left a new scan link at +1.4 ps at sign-off, under the release's +2.5
ECO_HOLD_MARGIN := 3
# 1 keeps other wires at the non-default spacing of held clock wires in the
# ECO's routing sessions, and the mend writes the clock wires back with their
# rule (chapter Release 1.1 ECO, section Clock rules). The wires that cross
# a lane carry a rule of three times the spacing, on which their clock-path
# slew depends (chapter Floorplan, section Clock).
ECO_CLOCK_RULES := 1

$(ECO_STAMPS)/patch.in: FORCE $(ECO_STAMPS)/synth.done $(TOP_STAMPS)/eco.done
	@$(STAMP) $@ $(TOP_RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v $(ECO_START) $(LANE_STUB) build/kit/asap7.in \
	  flow/eco/cone_patch.py flow/eco/instances.tcl scripts/scan_shift.py flow/eco/functional_eco.tcl \
	  constraints/fsed_top.sdc $(TOP_LANE_LIBS) -- $(TOP_THREADS) $(TOP_DONT_USE) $(ECO_SETUP_MARGIN) $(ECO_CLOCK_RULES)

# New cells are placed with every routed cell locked, the new flops get leaf
# buffers of their own beside the nearest leaf of their clock and join the
# nearest chain, and only nets whose pins
# changed, or whose M1 and M2 wires cross a new cell, are routed again.
$(ECO_STAMPS)/patch.done: $(ECO_STAMPS)/patch.in
	@mkdir -p $(ECO_CONES) $(ECO_LOGS) $(ECO_REPORTS)
	INSTANCES_DB=$(ECO_START) INSTANCES_LIST=$(ECO_CONES)/routed_instances.txt \
	  $(OPENROAD_EXE) -exit -no_init -threads 1 flow/eco/instances.tcl > $(ECO_LOGS)/instances.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/instances.log; exit 1; }
	$(PYTHON_EXE) flow/eco/cone_patch.py $(TOP_RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v --lane-stub $(LANE_STUB) \
	  --liberty $(KIT_DIR)/lib/NLDM --instances $(ECO_CONES)/routed_instances.txt --out $(ECO_CONES) \
	  | tee $(ECO_LOGS)/cone_patch.log | grep -v '^changed'
	KIT_DIR=$(KIT_DIR) FUNCTIONAL_PREFIX=eco_$(ECO_NAME) FUNCTIONAL_INPUT=$(ECO_START) \
	FUNCTIONAL_PATCH=$(ECO_CONES)/patch.tcl FUNCTIONAL_OUTPUT=$(ECO_RESULTS)/5_2_drt.odb \
	FUNCTIONAL_DRC=$(ECO_REPORTS)/functional_drc.rpt \
	FUNCTIONAL_CELLS=$(ECO_REPORTS)/functional_cells.txt FUNCTIONAL_SDC=constraints/fsed_top.sdc \
	FUNCTIONAL_SETUP_MARGIN=$(ECO_SETUP_MARGIN) FUNCTIONAL_CLOCK_RULES=$(ECO_CLOCK_RULES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" FUNCTIONAL_SLOW_LIBS="$(filter %_slow.lib,$(TOP_LANE_LIBS))" \
	FUNCTIONAL_FAST_LIBS="$(filter %_fast.lib,$(TOP_LANE_LIBS))" \
	  $(ECO_OPENROAD) flow/eco/functional_eco.tcl > $(ECO_LOGS)/functional_eco.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/functional_eco.log; exit 1; }
	@grep -E 'FLW-09(6[0-9]|7[0-9]|84)' $(ECO_LOGS)/functional_eco.log | grep -v 'FLW-0963'
	touch $@

eco-ecc-count-patch: $(ECO_STAMPS)/patch.done

# Extraction, fill and GDS: the top's own stages of the release, run on the
# ECO's folder, from the patched database in the place of the detailed
# route's. The patch is repaired for timing before its route, so the
# release's timing ECO passes it through (TOP_ECO=0); its route would open
# about 350 nets again and check them one at a time.
ECO_TOP_MAKE = $(MAKE) --no-print-directory TOP_DIR=$(ECO_DIR) LANE_STUB=$(LANE_STUB) TOP_ECO=0 -o $(ECO_STAMPS)/route.done

$(ECO_STAMPS)/patched.done: $(ECO_STAMPS)/patch.done
	cp $(TOP_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	touch $@

# Timing rounds on the routed patch: the same script with an empty patch
# reads an extraction of the routed patch, repairs slew, capacitance and
# setup with every cell of the patched database kept in place, and routes
# the changed nets with every other wire held. Placement estimates read the
# patch's paths up to 59 ps better than extraction on the third patched top,
# so the first repair alone leaves setup misses. A round's own changes are
# estimated, and each later round starts from a new extraction: after two,
# the fifth patched top missed setup by 1.9 ps where the second round had
# read +14.7. The first round reads the extraction of the top's ECO stage.
# The rounds start from a copy of the patched and routed database
# (5_2_drt.odb, which the top's ECO stage passes through) and write
# 5_2_rounds.odb, so that the stage gives the same result when it runs again
# on its own: rewriting the ECO stage's database in place made a second run
# start from the first one's buffers, whose names it then met again.
ECO_ROUNDS := 3
$(ECO_STAMPS)/timing.in: FORCE $(ECO_STAMPS)/eco.done
	@$(STAMP) $@ $(ECO_STAMPS)/eco.in flow/eco/functional_eco.tcl flow/fsed_lane/extract.tcl $(ECO_CONES)/routed_instances.txt \
	  -- $(TOP_THREADS) $(TOP_DONT_USE) $(ECO_ROUND_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_ROUNDS) $(ECO_CLOCK_RULES)

$(ECO_STAMPS)/timing.done: $(ECO_STAMPS)/timing.in $(ECO_STAMPS)/eco.done
	: > $(ECO_CONES)/no_patch.tcl
	cp $(ECO_RESULTS)/5_2_drt.odb $(ECO_RESULTS)/5_2_rounds.odb
	cp $(ECO_RESULTS)/5_4_eco.spef $(ECO_RESULTS)/5_5_timing_1.spef
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  if [ $$round -gt 1 ]; then \
	    KIT_DIR=$(KIT_DIR) EXTRACT_DB=$(ECO_RESULTS)/5_2_rounds.odb EXTRACT_SPEF=$(ECO_RESULTS)/5_5_timing_$$round.spef \
	      $(ECO_OPENROAD) flow/fsed_lane/extract.tcl > $(ECO_LOGS)/5_5_timing_$${round}_extract.log 2>&1 \
	      || { tail -20 $(ECO_LOGS)/5_5_timing_$${round}_extract.log; exit 1; }; \
	  fi; \
	  KIT_DIR=$(KIT_DIR) FUNCTIONAL_PREFIX=eco_$(ECO_NAME)_timing$$round FUNCTIONAL_INPUT=$(ECO_RESULTS)/5_2_rounds.odb \
	  FUNCTIONAL_SPEF=$(ECO_RESULTS)/5_5_timing_$$round.spef FUNCTIONAL_PATCH=$(ECO_CONES)/no_patch.tcl \
	  FUNCTIONAL_OUTPUT=$(ECO_RESULTS)/5_2_timing.odb FUNCTIONAL_DRC=$(ECO_REPORTS)/5_5_timing_$${round}_drc.rpt \
	  FUNCTIONAL_CELLS=$(ECO_REPORTS)/5_5_timing_$${round}_cells.txt FUNCTIONAL_SDC=constraints/fsed_top.sdc \
	  FUNCTIONAL_SETUP_MARGIN=$(ECO_ROUND_MARGIN) FUNCTIONAL_HOLD_MARGIN=$(ECO_HOLD_MARGIN) FUNCTIONAL_CLOCK_RULES=$(ECO_CLOCK_RULES) \
	  FUNCTIONAL_RELEASE_INSTANCES=$(ECO_CONES)/routed_instances.txt \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" FUNCTIONAL_SLOW_LIBS="$(filter %_slow.lib,$(TOP_LANE_LIBS))" \
	  FUNCTIONAL_FAST_LIBS="$(filter %_fast.lib,$(TOP_LANE_LIBS))" \
	    $(ECO_OPENROAD) flow/eco/functional_eco.tcl > $(ECO_LOGS)/5_5_timing_$$round.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/5_5_timing_$$round.log; exit 1; }; \
	  grep -E 'FLW-09(6[5-9]|7[0-9]|85)|^worst slack' $(ECO_LOGS)/5_5_timing_$$round.log; \
	  mv $(ECO_RESULTS)/5_2_timing.odb $(ECO_RESULTS)/5_2_rounds.odb || exit 1; \
	done
	touch $@

# The router then passes once over the whole top with every wire in place
# and mends what it finds, since the held-wire sessions leave markers that
# only this view shows. It reads the rounds' database and writes the one
# that fill and the final stages read.
$(ECO_STAMPS)/mend.in: FORCE $(ECO_STAMPS)/timing.done
	@$(STAMP) $@ $(ECO_STAMPS)/timing.in flow/eco/route_mend.tcl -- $(TOP_THREADS) $(ECO_CLOCK_RULES)

$(ECO_STAMPS)/mend.done: $(ECO_STAMPS)/mend.in $(ECO_STAMPS)/timing.done
	MEND_INPUT=$(ECO_RESULTS)/5_2_rounds.odb MEND_OUTPUT=$(ECO_RESULTS)/5_2_route.odb KIT_DIR=$(KIT_DIR) \
	MEND_DRC=$(ECO_REPORTS)/5_5_mend_drc.rpt MEND_NETS=$(ECO_REPORTS)/5_5_mend_nets.txt MEND_CLOCK_RULES=$(ECO_CLOCK_RULES) \
	  $(ECO_OPENROAD) flow/eco/route_mend.tcl > $(ECO_LOGS)/5_5_mend.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/5_5_mend.log; exit 1; }
	@grep -E 'FLW-098[0-2]' $(ECO_LOGS)/5_5_mend.log
	touch $@

eco-ecc-count-route: $(ECO_STAMPS)/patched.done
	$(ECO_TOP_MAKE) $(ECO_STAMPS)/eco.done
	$(MAKE) --no-print-directory $(ECO_STAMPS)/timing.done
	$(MAKE) --no-print-directory $(ECO_STAMPS)/mend.done
	$(ECO_TOP_MAKE) $(ECO_STAMPS)/final.done

eco-ecc-count: eco-ecc-count-route

# the project's own checks of the top, on the ECO'd top with the lanes of
# the release; each runs, and the target fails if any failed
ECO_OWN := $(OWN_DIR)/eco_$(ECO_NAME)

eco-ecc-count-checks:
	@status=0; \
	$(MAKE) --no-print-directory top-targets TOP_TARGETS_DB=$(ECO_RESULTS)/6_final.odb \
	  TARGETS_DIR=$(ECO_OWN)/top_targets || status=1; \
	$(SCAN_SHIFT) top --netlist $(ECO_RESULTS)/6_final.v --out $(ECO_OWN)/scan_top || status=1; \
	$(FOUR_STATE) top --source rtl --rtl-root $(ECO_SRC) --out $(ECO_OWN)/four_state_top || status=1; \
	$(FOUR_STATE) top --source netlist --netlist $(ECO_RESULTS)/1_synth.v --netlist $(LANE_RESULTS)/1_synth.v \
	  --out $(ECO_OWN)/four_state_top_netlist || status=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO_OWN)/flat \
	  FLAT_ARGS="--top-netlist $(ECO_RESULTS)/6_final.v --top-spef $(ECO_RESULTS)/6_final.spef" || status=1; \
	$(MAKE) --no-print-directory clock-slew SLEW_TOP=$(ECO_RESULTS) SLEW_DIR=$(ECO_OWN)/clock_slew || status=1; \
	exit $$status

# hand-off views of release 1.1: the ECO'd top with the lanes of the release
eco-ecc-count-handoff:
	$(ECO_TOP_MAKE) handoff
