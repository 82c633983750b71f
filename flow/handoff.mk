# Eulytite-DPP hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS = eulytite_dpp eulytite_dpp_eco
HANDOFF_CORNERS = ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES = func scan_shift

# Each level's database folder and SDC files, one or more per mode, named NAME.MODE.sdc and read in
# this order. The late change reads its own budgets over the base's functional constraints, as its
# sign-off configuration does.
HANDOFF_BASE_DB ?= $(FLOW_BUILD)
HANDOFF_BASE_SDC ?= constraints/eulytite_dpp.func.sdc constraints/eulytite_dpp.scan_shift.sdc
HANDOFF_ECO_DB ?= $(or $(ECO_DIR),build/eco)
HANDOFF_ECO_SDC ?= constraints/eulytite_dpp.func.sdc eco/eulytite_dpp_eco.func.sdc \
  constraints/eulytite_dpp.scan_shift.sdc

handoff-eulytite_dpp: HANDOFF_DB = $(HANDOFF_BASE_DB)
handoff-eulytite_dpp: HANDOFF_SDC = $(HANDOFF_BASE_SDC)
handoff-eulytite_dpp_eco: HANDOFF_DB = $(HANDOFF_ECO_DB)
handoff-eulytite_dpp_eco: HANDOFF_SDC = $(HANDOFF_ECO_SDC)

HANDOFF_VIEWS = $(HANDOFF_DIR)/views
HANDOFF_SRAM_VIEWS = $(addprefix $(HANDOFF_VIEWS)/sky130_sram_,2kbyte_1rw1r_32x512_8.lib 1kbyte_1rw1r_32x256_8.lib)
HANDOFF_LOGS = $(HANDOFF_DIR)/$*/logs
HANDOFF_RUN = HANDOFF_LEVEL=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC="$(HANDOFF_SDC)" \
  HANDOFF_OUT=$(HANDOFF_DIR)/$* HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_THREADS=$(HANDOFF_THREADS) $(OPENROAD)

.PHONY: handoff handoff-check

# Build both levels one after the other, then check every view
handoff:
	status=0; \
	for level in $(HANDOFF_LEVELS); do $(MAKE) --no-print-directory handoff-$$level || status=1; done; \
	python3 scripts/check_handoff.py $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS)) || status=1; \
	exit $$status

# Check the views already built
handoff-check:
	python3 scripts/check_handoff.py $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))

# Run-time SRAM views, as the flow reads them
$(HANDOFF_SRAM_VIEWS) &: scripts/flow_views.py
	python3 scripts/flow_views.py $(HANDOFF_VIEWS)

# One level's views from its database folder
# The database is only read and is no prerequisite, so that make never builds it from here. The
# level's folder is emptied first, so that no view of an earlier run survives a failure.
handoff-%: $(HANDOFF_SRAM_VIEWS)
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_LOGS)
	test -s $(HANDOFF_DB)/final.odb || { echo "handoff: no database $(HANDOFF_DB)/final.odb"; exit 1; }
	cp $(HANDOFF_DB)/final.gds $(HANDOFF_DIR)/$*/$*.gds
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_RUN) -log $(HANDOFF_LOGS)/extract_$$corner.log flow/handoff_extract.tcl || exit 1; \
	done
	$(HANDOFF_RUN) -log $(HANDOFF_LOGS)/physical.log flow/handoff_physical.tcl
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_RUN) -log $(HANDOFF_LOGS)/timing_$${mode}_$$corner.log \
	    flow/handoff_timing.tcl || exit 1; \
	done; done
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_RUN) -log $(HANDOFF_LOGS)/model_$$corner.log flow/handoff_model.tcl || exit 1; \
	done
	$(HANDOFF_RUN) -log $(HANDOFF_LOGS)/ir.log flow/handoff_ir.tcl
	python3 scripts/check_handoff.py $(HANDOFF_DIR)/$*
