# Dhule-FSED build and test entry points
SHELL := /bin/bash
export TMPDIR ?= /tmp
BENCH_JOBS ?= 3

.PHONY: ci test-model bench bench-top bench-lane bench-eco bench-grade early withdrawn signoff signoff-1.1 signoff-1.0-top own-checks model docs clean

include flow/flow.mk
include flow/fsed_top/top.mk
include scripts/own_checks.mk
include scripts/flat.mk
include flow/handoff.mk
include flow/eco/ecc_count.mk
include flow/grade.mk

# everything CI runs; the benches run beside the flow, whose own make steps
# must stay in order. The placement run is the speed grade's lane.
ci: test-model
	mkdir -p build
	$(MAKE) bench-top bench-eco > build/ci_bench_top.log 2>&1 & top=$$!; \
	$(MAKE) bench-lane bench-grade > build/ci_bench_lane.log 2>&1 & lane=$$!; \
	status=0; \
	$(MAKE) grade-lane-checks grade-lane-early grade-top-early top-early withdrawn || status=1; \
	wait $$top || status=1; \
	wait $$lane || status=1; \
	cat build/ci_bench_top.log build/ci_bench_lane.log; \
	exit $$status

test-model:
	python3 -m pytest -q model/tests

bench: bench-top bench-lane

bench-top:
	signoff run signoff/fsed_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/fsed_top.bench -j $(BENCH_JOBS)

bench-lane:
	signoff run signoff/fsed_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff/fsed_lane.bench -j $(BENCH_JOBS)

# the bench of release 1.1 on the patched RTL; its mutants and coverage run
# in the ECO's sign-off
bench-eco: eco-ecc-count-src
	signoff run signoff/fsed_top_ecc_count.toml --only lock,design,bench --out build/signoff/fsed_top_ecc_count.bench -j $(BENCH_JOBS)

early: lane-early top-early

# the withdrawn macro in any netlist or layout built so far
withdrawn: lane-synth top-synth
	$(PYTHON_EXE) scripts/check_withdrawn.py $(wildcard $(addprefix build/*/results/,1_synth.v 6_final.v 6_final.gds))

# Release 1.2 from a clean checkout: the DDR5-8400 speed grade's lane and
# top from RTL to GDS, their sign-off, own checks and hand-off views. The top
# is made in a make of its own, which finds the lane's views. Beside the top's
# flow run the lane's sign-off and then its own checks (8 + 6 threads), and
# beside the top's sign-off its own checks and then the hand-off (8 + 4)
# (chapter Speed grade DDR5-8400, section Schedule). Each writes its
# own log, printed once it ends. Every step runs, and the target fails if any
# failed. SIGNOFF_FLAGS goes to every sign-off run (--release for a release:
# an open item then fails). signoff refuses --record with --release, so
# figures are recorded in a run of their own.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
LANE_SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_JOBS ?= 6

signoff:
	@mkdir -p build/logs; status=0; \
	$(MAKE) grade-lane-final grade-lane-views || exit 1; \
	{ signoff run signoff/fsed_lane_8400.toml $(SIGNOFF_FLAGS) -j $(LANE_SIGNOFF_JOBS) > build/logs/signoff_lane_8400.log 2>&1; \
	  lane=$$?; $(MAKE) grade-own-lane > build/logs/own_checks_lane_8400.log 2>&1 && exit $$lane; exit 1; } & lane=$$!; \
	$(MAKE) grade-top-final > build/logs/top_8400.log 2>&1 || { cat build/logs/top_8400.log; wait $$lane; \
	  cat build/logs/signoff_lane_8400.log build/logs/own_checks_lane_8400.log; exit 1; }; \
	signoff run signoff/fsed_top_8400.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > build/logs/signoff_top_8400.log 2>&1 & top=$$!; \
	$(MAKE) grade-own-top > build/logs/own_checks_top_8400.log 2>&1 || status=1; \
	$(MAKE) grade-handoff HANDOFF_THREADS=4 > build/logs/handoff_8400.log 2>&1 || status=1; \
	wait $$lane || status=1; \
	wait $$top || status=1; \
	cat build/logs/top_8400.log build/logs/signoff_lane_8400.log build/logs/own_checks_lane_8400.log \
	  build/logs/signoff_top_8400.log build/logs/own_checks_top_8400.log build/logs/handoff_8400.log; \
	exit $$status

# Release 1.1 from a clean checkout (make signoff-1.1): both levels from RTL
# to GDS, the ECO on the top's routed database, sign-off of the lane, the 1.0 top and the ECO'd
# top, the project's own checks of the lane and of the ECO'd top, and the
# hand-off views of 1.1. The top is made in a make of its own, which finds the
# lane's views. Beside the top's flow run the lane's sign-off and then its own
# checks (8 + 6 threads), beside the ECO the top's fill and GDS, then the
# 1.0 top's sign-off (8 + 6) and its clock-path slew, and beside the ECO'd top's sign-off its own
# checks and then the hand-off (8 + 4) (chapter Release 1.1 ECO, section
# Schedule). Each writes its own log, printed once it ends. Every step runs,
# and the target fails if any failed. SIGNOFF_FLAGS goes to every sign-off
# run (--release for a release: an open item then fails). signoff refuses
# --record with --release, so figures are recorded in a run of their own.
LANE_OWN_CHECKS = lane-checks scan-shift-lane four-state-lane
ECO_OWN_CHECKS = withdrawn top-bumps eco-ecc-count-checks

signoff-1.1:
	@mkdir -p build/logs; status=0; \
	$(MAKE) lane-final lane-views || exit 1; \
	{ signoff run signoff/fsed_lane.toml $(SIGNOFF_FLAGS) -j $(LANE_SIGNOFF_JOBS) > build/logs/signoff_lane.log 2>&1; \
	  lane=$$?; $(MAKE) own-checks OWN_CHECKS="$(LANE_OWN_CHECKS)" > build/logs/own_checks_lane.log 2>&1 \
	  && exit $$lane; exit 1; } & lane=$$!; \
	$(MAKE) top-eco || { wait $$lane; cat build/logs/signoff_lane.log build/logs/own_checks_lane.log; exit 1; }; \
	{ $(MAKE) top-final > build/logs/top_final.log 2>&1 || exit 1; \
	  signoff run signoff/fsed_top.toml $(SIGNOFF_FLAGS) -j $(TOP_SIGNOFF_JOBS) > build/logs/signoff_top.log 2>&1; top=$$?; \
	  $(MAKE) --no-print-directory clock-slew >> build/logs/signoff_top.log 2>&1 && exit $$top; exit 1; } & top=$$!; \
	$(MAKE) eco-ecc-count > build/logs/eco_ecc_count.log 2>&1; eco=$$?; \
	cat build/logs/eco_ecc_count.log; \
	wait $$lane || status=1; \
	cat build/logs/signoff_lane.log build/logs/own_checks_lane.log; \
	[ $$eco -eq 0 ] || { wait $$top; cat build/logs/top_final.log build/logs/signoff_top.log; exit 1; }; \
	signoff run signoff/fsed_top_ecc_count.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > build/logs/signoff_eco.log 2>&1 & eco=$$!; \
	$(MAKE) own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" > build/logs/own_checks_eco.log 2>&1 || status=1; \
	$(MAKE) eco-ecc-count-handoff HANDOFF_THREADS=4 > build/logs/handoff.log 2>&1 || status=1; \
	wait $$top || status=1; \
	wait $$eco || status=1; \
	cat build/logs/top_final.log build/logs/signoff_top.log build/logs/signoff_eco.log \
	  build/logs/own_checks_eco.log build/logs/handoff.log; \
	exit $$status

# sign-off of the 1.0 top alone, on the same build, and its clock-path slew
signoff-1.0-top: top-final
	@status=0; \
	signoff run signoff/fsed_top.toml $(SIGNOFF_FLAGS) -j $(TOP_SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory clock-slew || status=1; \
	exit $$status

# each runs, and the target fails if any failed
OWN_CHECKS = lane-checks withdrawn top-bumps top-targets scan-shift four-state flat-timing

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

model:
	bash model/murphi/run.sh

docs:
	for f in $(filter-out doc/index.rst,$(wildcard doc/*.rst)); do python3 -m docutils --halt=warning "$$f" /dev/null || exit 1; done

clean:
	rm -rf build/*
