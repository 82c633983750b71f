# Eulytite-DPP build and checks

SHELL := /bin/bash
export TMPDIR := /tmp
CONFIG := signoff/eulytite_dpp.toml
SIGNOFF_JOBS ?= 8

.PHONY: test model-test script-test cases bench-check signoff project-checks clean

# Run the checks that every landing must pass
test: model-test script-test bench-check fourstate
	$(MAKE) --no-print-directory ci-flow LAYOUT_RTL_COMMIT=

# Self-test of the reference model
model-test:
	python3 model/test_model.py

# Self-tests of the flow's own checks
script-test:
	python3 tests/spef_opens/test_spef_opens.py
	python3 tests/register_names/test_register_names.py

# Regenerate the testbench cases from the reference model
cases:
	python3 tests/gen_cases.py

# Lock, design, bench, coverage and mutants through the sign-off command
bench-check:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

include flow/flow.mk
include flow/backend.mk
include eco/eco.mk
include flow/whatif.mk
include flow/handoff.mk
include tests/fourstate/fourstate.mk
include tests/scanflush/scanflush.mk

# Sign off both levels: the base with the signoff command and the project's own checks, then the
# late change on a copy of the base, and the hand-off views of both
# Every step runs even after a failure, and the target fails if any step did. The times go to
# build/signoff/times.txt. Once the base's flow has passed, its checks and the late change run side by
# side, since both only read the base's database; after a failed flow they run one after the other, so
# that two makes never rebuild the same stage.
SIGNOFF_STEP = start=$$(date +%s); \
  $(MAKE) --no-print-directory $$step || echo $$step >> build/signoff/failed.txt; \
  echo "$$step $$(( $$(date +%s) - start )) s" >> build/signoff/times.txt
SIGNOFF_BASE_STEPS = flow-signoff fourstate scan-flush project-checks whatif
SIGNOFF_ECO_STEPS = eco eco-signoff

signoff:
	mkdir -p build/signoff
	rm -f build/signoff/times.txt build/signoff/failed.txt
	step=flow-backend; $(SIGNOFF_STEP)
	if [ -s build/signoff/failed.txt ]; then \
	  for step in $(SIGNOFF_BASE_STEPS) $(SIGNOFF_ECO_STEPS); do $(SIGNOFF_STEP); done; \
	else \
	  ( for step in $(SIGNOFF_BASE_STEPS); do $(SIGNOFF_STEP); done ) & \
	  ( for step in $(SIGNOFF_ECO_STEPS); do $(SIGNOFF_STEP); done ); \
	  wait; \
	fi
	step=handoff; $(SIGNOFF_STEP)
	cat build/signoff/times.txt
	if [ -s build/signoff/failed.txt ]; then echo "signoff: failed steps: $$(cat build/signoff/failed.txt)"; exit 1; fi

# Utilization over the L, and clock insertion delay and skew on the extracted final database
project-checks: $(FLOW_BUILD)/final.odb
	UTILIZATION_DB=$(FLOW_BUILD)/final.odb $(OPENROAD) -log $(FLOW_BUILD)/utilization_final.log scripts/utilization.tcl
	CLOCK_REPORT_DB=$(FLOW_BUILD)/final.odb CLOCK_REPORT_SPEF=$(FLOW_BUILD)/final.spef \
	  $(OPENROAD) -log $(FLOW_BUILD)/clock_report_final.log scripts/clock_report.tcl
	! grep -q "^clock_report: FAIL" $(FLOW_BUILD)/clock_report_final.log

clean:
	rm -rf build/*
