# The DDR5-8400 speed grade (release 1.2): release 1.1's function, that is
# rtl/ with the patches of eco/ecc_count and then those of grade/8400 applied
# to a copy, built as a new base layout at a period of 952 ps on release
# 1.0's outlines, pins, macro places and grid. The lane's and the top's own
# rules build it, given the grade's settings on make's command line, in
# folders of their own (chapter Speed grade DDR5-8400, section Build).
# grade-TARGET makes TARGET of flow/flow.mk, flow/fsed_top/top.mk and the
# check files for the grade, for example grade-lane-place or grade-top-final.

.PHONY: grade-src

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
  LANE_NAME=fsed_lane_$(GRADE) LANE_DIR=build/fsed_lane_$(GRADE) LANE_OUTLINE_FROZEN=1 \
  TOP_NAME=fsed_top_$(GRADE) TOP_DIR=build/fsed_top_$(GRADE)

grade-%: $(GRADE_STAMPS)/src.done
	$(MAKE) --no-print-directory $* $(GRADE_SETTINGS)
