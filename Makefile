# Dhule-FSED build and test entry points
SHELL := /bin/bash
export TMPDIR ?= /tmp
BENCH_JOBS ?= 3

.PHONY: ci test-model bench bench-top bench-lane early withdrawn signoff own-checks model docs clean

include flow/flow.mk
include flow/fsed_top/top.mk
include scripts/own_checks.mk
include scripts/flat.mk
include flow/handoff.mk

# everything CI runs; the two benches run beside the flow, whose own make
# steps must stay in order
ci: test-model
	mkdir -p build
	$(MAKE) bench-top > build/ci_bench_top.log 2>&1 & top=$$!; \
	$(MAKE) bench-lane > build/ci_bench_lane.log 2>&1 & lane=$$!; \
	status=0; \
	$(MAKE) lane-checks early withdrawn || status=1; \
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

early: lane-early top-early

# the withdrawn macro in any netlist or layout built so far
withdrawn: lane-synth top-synth
	$(PYTHON_EXE) scripts/check_withdrawn.py $(wildcard build/fsed_*/results/1_synth.v build/fsed_*/results/6_final.v build/fsed_*/results/6_final.gds)

# Every level from RTL to GDS, lane first, each signed off, then the project's
# own checks and the hand-off views. The top is made in a make of its own,
# which finds the lane's views. The lane's sign-off runs beside the top's
# flow, and the own checks and then the hand-off beside the top's sign-off
# (8 + 6 and 8 + 4 threads); each writes its own log, printed once it ends.
# Every step runs, and the target fails if any failed. SIGNOFF_FLAGS goes to
# both sign-off runs (--release for a release: an open item then fails).
# signoff refuses --record with --release, so figures are recorded in a run
# of their own.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
LANE_SIGNOFF_JOBS ?= 6

signoff:
	@mkdir -p build/logs; status=0; \
	$(MAKE) lane-final lane-views || exit 1; \
	signoff run signoff/fsed_lane.toml $(SIGNOFF_FLAGS) -j $(LANE_SIGNOFF_JOBS) > build/logs/signoff_lane.log 2>&1 & lane=$$!; \
	$(MAKE) top-final; top=$$?; \
	wait $$lane || status=1; \
	cat build/logs/signoff_lane.log; \
	[ $$top -eq 0 ] || exit 1; \
	signoff run signoff/fsed_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > build/logs/signoff_top.log 2>&1 & top=$$!; \
	$(MAKE) own-checks > build/logs/own_checks.log 2>&1 || status=1; \
	$(MAKE) handoff HANDOFF_THREADS=4 > build/logs/handoff.log 2>&1 || status=1; \
	wait $$top || status=1; \
	cat build/logs/signoff_top.log build/logs/own_checks.log build/logs/handoff.log; \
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
