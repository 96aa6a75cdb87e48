# Own checks of both levels together: flat timing of the top with its lanes,
# and the top's floorplan, scan and routing targets. Neither builds anything,
# so a database or netlist that is missing fails the check.

.PHONY: flat-timing top-targets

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
