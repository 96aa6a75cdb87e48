# The project's own checks that signoff does not make. Each writes only under
# build/own and reads the netlists that the flow has built, without building
# them: a missing netlist fails the check.

.PHONY: scan-shift scan-shift-lane scan-shift-top four-state four-state-lane

PYTHON_EXE ?= python3
OWN_DIR := build/own
OWN_JOBS ?= 4
SCAN_SHIFT = $(PYTHON_EXE) scripts/scan_shift.py --jobs $(OWN_JOBS)
FOUR_STATE = $(PYTHON_EXE) scripts/four_state_reset.py

# the levels run one after the other, to keep to OWN_JOBS threads
scan-shift:
	status=0; \
	$(SCAN_SHIFT) lane --out $(OWN_DIR)/scan_lane || status=1; \
	$(SCAN_SHIFT) top --out $(OWN_DIR)/scan_top || status=1; \
	exit $$status

scan-shift-lane:
	$(SCAN_SHIFT) lane --out $(OWN_DIR)/scan_lane

scan-shift-top:
	$(SCAN_SHIFT) top --out $(OWN_DIR)/scan_top

four-state:
	status=0; \
	$(FOUR_STATE) top --source rtl --out $(OWN_DIR)/four_state_top || status=1; \
	$(FOUR_STATE) top --source netlist --out $(OWN_DIR)/four_state_top_netlist || status=1; \
	$(FOUR_STATE) lane --out $(OWN_DIR)/four_state_lane || status=1; \
	$(FOUR_STATE) lane --source netlist --out $(OWN_DIR)/four_state_lane_netlist || status=1; \
	exit $$status

four-state-lane:
	status=0; \
	$(FOUR_STATE) lane --out $(OWN_DIR)/four_state_lane || status=1; \
	$(FOUR_STATE) lane --source netlist --out $(OWN_DIR)/four_state_lane_netlist || status=1; \
	exit $$status
