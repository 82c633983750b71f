# Eulytite-DPP late change what-if

WHATIF_DB ?= $(FLOW_BUILD)/final.odb
WHATIF_SPEF ?=
WHATIF_DIR = build/whatif

.PHONY: whatif

# Time the late change's budgets and stream pins on a base database, which is only read
# The database is no prerequisite, so that make never builds it from here. With WHATIF_SPEF
# empty, the SPEF beside the database is read if it exists.
whatif:
	mkdir -p $(WHATIF_DIR)
	WHATIF_DB=$(WHATIF_DB) WHATIF_SPEF=$(WHATIF_SPEF) WHATIF_DIR=$(WHATIF_DIR) \
	  $(OPENROAD) -log $(WHATIF_DIR)/whatif.log scripts/whatif_eco.tcl
