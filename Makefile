# Eulytite-DPP build and checks

SHELL := /bin/bash
export TMPDIR := /tmp
CONFIG := signoff/eulytite_dpp.toml
SIGNOFF_JOBS ?= 8

.PHONY: test model-test cases bench-check clean

# Run the checks that every landing must pass
test: model-test bench-check fourstate ci-flow

# Self-test of the reference model
model-test:
	python3 model/test_model.py

# Regenerate the testbench cases from the reference model
cases:
	python3 tests/gen_cases.py

# Lock, design, bench, coverage and mutants through the sign-off command
bench-check:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

include flow/flow.mk
include flow/backend.mk
include tests/fourstate/fourstate.mk

clean:
	rm -rf build/*
