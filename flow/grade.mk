# The DDR5-8400 speed grade (release 1.2): release 1.1's function, that is
# rtl/ with the patches of eco/ecc_count and then those of grade/8400 applied
# to a copy, built as a new base layout at a period of 952 ps on release
# 1.0's outlines, pins, macro places and grid. The lane's and the top's own
# rules build it, given the grade's settings on make's command line, in
# folders of their own (chapter Speed grade DDR5-8400, section Build).
# grade-TARGET makes TARGET of flow/flow.mk, flow/fsed_top/top.mk and the
# check files for the grade, for example grade-lane-place or grade-top-final.

.PHONY: grade-src grade-own-lane grade-own-top grade-handoff bench-grade

GRADE := 8400
GRADE_PERIOD := 952
GRADE_DIR := build/grade_$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_STAMPS := $(GRADE_DIR)/stamps
GRADE_PATCHES := $(sort $(wildcard eco/ecc_count/*.patch)) $(sort $(wildcard grade/$(GRADE)/*.patch))

# the grade's sources, patched in that order
$(GRADE_STAMPS)/src.in: FORCE
	@$(STAMP) $@ rtl tb tests $(GRADE_PATCHES)

$(GRADE_STAMPS)/src.done: $(GRADE_STAMPS)/src.in
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb tests $(GRADE_SRC)
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

grade-src: $(GRADE_STAMPS)/src.done

GRADE_SETTINGS = FSED_PERIOD=$(GRADE_PERIOD) RTL_DIR=$(GRADE_SRC)/rtl \
  LANE_NAME=fsed_lane_$(GRADE) LANE_DIR=build/fsed_lane_$(GRADE) LANE_OUTLINE_FROZEN=1 SYNTH_CHECKOUT_PATHS=1 FSED_CLOCK_STRAPS=1 \
  TOP_NAME=fsed_top_$(GRADE) TOP_DIR=build/fsed_top_$(GRADE) TOP_SLVT=1 FSED_CLOCK_LANDING=1

grade-%: $(GRADE_STAMPS)/src.done
	$(MAKE) --no-print-directory $* $(GRADE_SETTINGS)

GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_SETTINGS)
GRADE_LANE_RESULTS := build/fsed_lane_$(GRADE)/results
GRADE_TOP_RESULTS := build/fsed_top_$(GRADE)/results
GRADE_OWN := $(OWN_DIR)/grade_$(GRADE)
GRADE_HANDOFF := build/handoff_$(GRADE)

# own checks of the lane: placement and targets, scan shift, four-state reset
grade-own-lane: $(GRADE_STAMPS)/src.done
	@status=0; \
	$(GRADE_MAKE) lane-checks || status=1; \
	$(SCAN_SHIFT) lane --netlist $(GRADE_LANE_RESULTS)/6_final.v --out $(GRADE_OWN)/scan_lane || status=1; \
	$(FOUR_STATE) lane --source rtl --rtl-root $(GRADE_SRC) --out $(GRADE_OWN)/four_state_lane || status=1; \
	$(FOUR_STATE) lane --source netlist --netlist $(GRADE_LANE_RESULTS)/1_synth.v \
	  --out $(GRADE_OWN)/four_state_lane_netlist || status=1; \
	exit $$status

# own checks of the top with its lanes; each runs, and the target fails if
# any failed
grade-own-top: $(GRADE_STAMPS)/src.done build/kit/asap7.done
	@status=0; \
	$(PYTHON_EXE) scripts/check_withdrawn.py $(wildcard $(addprefix $(GRADE_LANE_RESULTS)/,1_synth.v 6_final.v 6_final.gds) \
	  $(addprefix $(GRADE_TOP_RESULTS)/,1_synth.v 6_final.v 6_final.gds)) || status=1; \
	$(GRADE_MAKE) top-bumps || status=1; \
	$(GRADE_MAKE) top-targets TARGETS_DIR=$(GRADE_OWN)/top_targets || status=1; \
	$(SCAN_SHIFT) top --netlist $(GRADE_TOP_RESULTS)/6_final.v --lane-netlist $(GRADE_LANE_RESULTS)/6_final.v \
	  --out $(GRADE_OWN)/scan_top || status=1; \
	$(FOUR_STATE) top --source rtl --rtl-root $(GRADE_SRC) --out $(GRADE_OWN)/four_state_top || status=1; \
	$(FOUR_STATE) top --source netlist --netlist $(GRADE_TOP_RESULTS)/1_synth.v --netlist $(GRADE_LANE_RESULTS)/1_synth.v \
	  --out $(GRADE_OWN)/four_state_top_netlist || status=1; \
	$(GRADE_MAKE) flat-timing FLAT_DIR=$(GRADE_OWN)/flat || status=1; \
	$(GRADE_MAKE) clock-slew SLEW_DIR=$(GRADE_OWN)/clock_slew || status=1; \
	exit $$status

# hand-off views of the grade, whose top must have release 1.1's pins
# (flow/handoff/fsed_top_pins_1_1.txt, written by flow/handoff/pins.py from
# release 1.1's hand-off abstract)
grade-handoff: $(GRADE_STAMPS)/src.done
	$(GRADE_MAKE) handoff HANDOFF_DIR=$(GRADE_HANDOFF)
	cd flow/handoff && $(PYTHON_EXE) pins.py compare --lef $(FSED_ROOT)/$(GRADE_HANDOFF)/fsed_top/fsed_top.lef \
	  --cell fsed_top --list fsed_top_pins_1_1.txt

# the grade's benches on its RTL, without the mutants and coverage that its
# sign-off runs
bench-grade: $(GRADE_STAMPS)/src.done
	signoff run signoff/fsed_lane_$(GRADE).toml --only lock,design,bench --out build/signoff/fsed_lane_$(GRADE).bench -j $(BENCH_JOBS)
	signoff run signoff/fsed_top_$(GRADE).toml --only lock,design,bench --out build/signoff/fsed_top_$(GRADE).bench -j $(BENCH_JOBS)
