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

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(or $(PYTHON_EXE),python3) scripts/flat_timing.py --out $(FLAT_DIR) $(FLAT_ARGS) \
	  --threads $(CHECK_THREADS) --sessions $(if $(filter 1,$(CHECK_THREADS)),1,2) \
	  > $(FLAT_DIR)/flat_timing.log 2>&1 || status=1; \
	cat $(FLAT_DIR)/flat_timing.log; \
	grep -q "^flat_timing: \(PASS\|FAIL\)" $(FLAT_DIR)/flat_timing.log || { echo "flat_timing: FAIL no verdict"; status=1; }; \
	exit $$status

# the newest placed or routed top
TOP_TARGETS_DB = $(lastword $(wildcard $(addprefix build/fsed_top/results/,3_place.odb 5_1_grt.odb 6_final.odb)))

top-targets:
	@mkdir -p $(TARGETS_DIR)
	@test -n "$(TOP_TARGETS_DB)" || { echo "check_top_targets: FAIL the top has no placed database"; exit 1; }
	@status=0; \
	CHECK_DB=$(TOP_TARGETS_DB) CHECK_LANE_DB=build/fsed_lane/results/6_final.odb \
	CHECK_LANE_NETLIST=build/fsed_lane/results/6_final.v CHECK_CONFIG=flow/fsed_top/config.mk \
	CHECK_LIMITS=signoff/fsed_top.limits.toml \
	  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_top_targets.tcl \
	  > $(TARGETS_DIR)/targets.log 2>&1 || status=1; \
	echo "check_top_targets: $(TOP_TARGETS_DB)"; \
	grep "^check_top_targets:" $(TARGETS_DIR)/targets.log || { echo "check_top_targets: FAIL no verdict"; status=1; }; \
	exit $$status
