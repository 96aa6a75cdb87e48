# Own checks of both levels together: flat timing of the top with its lanes,
# and the top's floorplan, scan and routing targets. Neither builds anything,
# so a database or netlist that is missing fails the check.

.PHONY: flat-timing top-targets clock-slew

CHECK_THREADS ?= 4
FLAT_DIR := build/own/flat
TARGETS_DIR := build/own/top_targets

# every corner and mode, two sessions side by side; FLAT_ARGS names other
# netlists and parasitics
FLAT_ARGS ?=
FLAT_LEVELS = --top-netlist $(TOP_RESULTS)/6_final.v --top-spef $(TOP_RESULTS)/6_final.spef \
  --lane-netlist $(LANE_RESULTS)/6_final.v --lane-spef $(LANE_RESULTS)/6_final.spef --lane-views $(LANE_VIEWS)

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(PERIOD_SETTING) $(or $(PYTHON_EXE),python3) scripts/flat_timing.py --out $(FLAT_DIR) $(FLAT_LEVELS) $(FLAT_ARGS) \
	  --threads $(CHECK_THREADS) --sessions $(if $(filter 1,$(CHECK_THREADS)),1,2) \
	  > $(FLAT_DIR)/flat_timing.log 2>&1 || status=1; \
	cat $(FLAT_DIR)/flat_timing.log; \
	grep -q "^flat_timing: \(PASS\|FAIL\)" $(FLAT_DIR)/flat_timing.log || { echo "flat_timing: FAIL no verdict"; status=1; }; \
	exit $$status

# the newest placed or routed top
TOP_TARGETS_DB = $(lastword $(wildcard $(addprefix $(TOP_RESULTS)/,3_place.odb 5_1_grt.odb 6_final.odb)))

top-targets:
	@mkdir -p $(TARGETS_DIR)
	@test -n "$(TOP_TARGETS_DB)" || { echo "check_top_targets: FAIL the top has no placed database"; exit 1; }
	@status=0; \
	CHECK_DB=$(TOP_TARGETS_DB) CHECK_LANE_DB=$(LANE_RESULTS)/6_final.odb \
	CHECK_LANE_NETLIST=$(LANE_RESULTS)/6_final.v CHECK_CONFIG=flow/fsed_top/config.mk \
	CHECK_LIMITS=signoff/$(TOP_NAME).limits.toml \
	  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_top_targets.tcl \
	  > $(TARGETS_DIR)/targets.log 2>&1 || status=1; \
	echo "check_top_targets: $(TOP_TARGETS_DB)"; \
	grep "^check_top_targets:" $(TARGETS_DIR)/targets.log || { echo "check_top_targets: FAIL no verdict"; status=1; }; \
	exit $$status

# Clock-path slew of the routed top and its lanes, timed flat on their
# extracted parasitics: every pin of the clock trees at SS, TT and FF in
# func and shift, one sta session each, SLEW_SESSIONS side by side, against
# the SDC's set_max_transition -clock_path. SLEW_TOP names another top
# (the ECO'd top) by its results folder.
SLEW_DIR ?= build/own/clock_slew
SLEW_TOP ?= $(TOP_RESULTS)
SLEW_SESSIONS ?= 3
SLEW_THREADS ?= 2
SLEW_ENV = SLEW_KIT=$(KIT_DIR) SLEW_MACRO_LIB=$(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib \
  SLEW_TOP_NETLIST=$(SLEW_TOP)/6_final.v SLEW_LANE_NETLIST=$(LANE_RESULTS)/6_final.v \
  SLEW_FLAT_SPEF=$(SLEW_DIR)/flat.spef SLEW_PORT_SPEF=$(SLEW_DIR)/flat_ports.spef \
  SLEW_SDC=constraints/fsed_top.sdc $(PERIOD_SETTING)

clock-slew:
	@rm -rf $(SLEW_DIR); mkdir -p $(SLEW_DIR)
	@echo "clock_slew: top $(SLEW_TOP), lanes $(LANE_RESULTS)$(if $(SLEW_LIMIT_PS), limit $(SLEW_LIMIT_PS) ps)"
	@cd scripts && $(or $(PYTHON_EXE),python3) -c 'import sys, flat_timing; \
	  print("clock_slew: stitched %d lane port nets, %d left apart" % flat_timing.stitch(*sys.argv[1:]))' \
	  $(abspath $(SLEW_TOP)/6_final.spef) $(abspath $(LANE_RESULTS)/6_final.spef) \
	  $(abspath $(SLEW_DIR)/flat.spef) $(abspath $(SLEW_DIR)/flat_ports.spef) \
	  || { echo "clock_slew: FAIL the SPEF files could not be stitched"; exit 1; }
	@for corner in slow typical fast; do for mode in func shift; do echo "$$corner $$mode"; done; done | \
	  xargs -P $(SLEW_SESSIONS) -L 1 sh -c '$(SLEW_ENV) SLEW_CORNER=$$0 SLEW_MODE=$$1 SLEW_REPORT=$(SLEW_DIR)/$$0_$$1.rpt \
	    $(if $(SLEW_LIMIT_PS),SLEW_LIMIT_PS=$(SLEW_LIMIT_PS)) sta -no_init -exit -threads $(SLEW_THREADS) \
	    scripts/clock_slew.tcl > $(SLEW_DIR)/$$0_$$1.log 2>&1' || true
	@status=0; \
	for corner in slow typical fast; do for mode in func shift; do \
	  log=$(SLEW_DIR)/$${corner}_$${mode}.log; \
	  grep "^clock_slew: \(worst\|over\)" $$log 2>/dev/null; \
	  verdict=$$(grep "^clock_slew: \(PASS\|FAIL\)" $$log 2>/dev/null | tail -n 1); \
	  if [ -z "$$verdict" ]; then echo "clock_slew: FAIL $$corner $$mode no verdict ($$log)"; tail -n 5 $$log; status=1; \
	  else echo "$$verdict"; case "$$verdict" in "clock_slew: PASS"*) ;; *) status=1;; esac; fi; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "clock_slew: PASS every corner and mode"; else echo "clock_slew: FAIL"; fi; \
	exit $$status
