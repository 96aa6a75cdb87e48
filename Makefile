# Dhule-FSED build and test entry points
SHELL := /bin/bash
export TMPDIR ?= /tmp
BENCH_JOBS ?= 3

.PHONY: ci test-model bench bench-top bench-lane early model docs clean

include flow/flow.mk
include flow/fsed_top/top.mk

# everything CI runs; make -j3 ci runs the two benches beside the flow
ci: test-model bench lane-checks early

test-model:
	python3 -m pytest -q model/tests

bench: bench-top bench-lane

bench-top:
	signoff run signoff/fsed_top.toml --only lock,design,bench,mutants --out build/signoff/fsed_top.bench -j $(BENCH_JOBS)

bench-lane:
	signoff run signoff/fsed_lane.toml --only lock,design,bench,mutants --out build/signoff/fsed_lane.bench -j $(BENCH_JOBS)

early: lane-early top-early

model:
	bash model/murphi/run.sh

docs:
	for f in $(filter-out doc/index.rst,$(wildcard doc/*.rst)); do python3 -m docutils --halt=warning "$$f" /dev/null || exit 1; done

clean:
	rm -rf build/*
