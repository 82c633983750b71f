# Eulytite-DPP late change: stream pins to the north edge and the late budgets

ECO_DIR ?= build/eco
ECO_SDC = eco/eulytite_dpp_eco.func.sdc
ECO_CONFIG = signoff/eulytite_dpp_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_SETUP = flow/setup.tcl flow/corners.tcl flow/clock_rule.tcl flow/timing_report.tcl scripts/clock_report.tcl eco/eco_timing.tcl $(ECO_SDC)

# The stages read the base's views and write into the late change's own folder
# ECO_READY_ROOT_LOADS (0 = off): the most buffers that the root of a rebuilt ready tree drives;
# more are shared with clones of the root beside it (eco/eco_place.tcl)
ECO_READY_ROOT_LOADS ?= 0
# ECO_READY_MID_PARTS (0 = off): a level of buf_16 between a rebuilt ready tree's root and its group
# buffers, one for each of this many parts of them (eco/eco_place.tcl)
ECO_READY_MID_PARTS ?= 0
# ECO_READY_DIRECT (1 = on): logic sinks of a rebuilt ready tree that drive a deep tree of their own
# stay on the root's net; ECO_READY_ROOT_BUFFER (1 = on): a buf_16 beside a rebuilt tree's root that
# is no inverter drives the new buffers (eco/eco_place.tcl)
ECO_READY_DIRECT ?= 1
ECO_READY_ROOT_BUFFER ?= 1
# ECO_READY_CRITICAL: how many logic sinks of earliest required time in each rebuilt ready tree stay
# on the root
ECO_READY_CRITICAL ?= 2
# ECO_READY_REPAIR_MARGIN (ns, 0 = off): setup repair of the ready logic alone, to this margin at ss
ECO_READY_REPAIR_MARGIN ?= 0.8
ECO_ENV = FLOW_BUILD=$(ECO_DIR) VIEWS_DIR=$(FLOW_BUILD)/views FLOW_THREADS=8 ECO_SDC=$(ECO_SDC) \
  ECO_READY_ROOT_LOADS=$(ECO_READY_ROOT_LOADS) ECO_READY_MID_PARTS=$(ECO_READY_MID_PARTS) \
  ECO_READY_DIRECT=$(ECO_READY_DIRECT) ECO_READY_ROOT_BUFFER=$(ECO_READY_ROOT_BUFFER) \
  ECO_READY_CRITICAL=$(ECO_READY_CRITICAL) ECO_READY_REPAIR_MARGIN=$(ECO_READY_REPAIR_MARGIN)

.PHONY: eco eco-signoff

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/cell_count.rpt \
  $(ECO_DIR)/reports/base_timing.rpt $(ECO_DIR)/reports/base_late_budgets_timing.rpt

# Copy the routed base, and copy it again only when the base is another file or has changed
# The base is no prerequisite, so that make never rebuilds or writes it from here. eco-force is
# no phony target but a file that never exists: the recipe runs every time, and the stages after it
# run again only when it has renewed the copy. base.source keeps the path, size and time of the files
# copied, since a base from another folder can be older than the copy.
eco-force:

$(ECO_DIR)/base.odb $(ECO_DIR)/base_slow.spef $(ECO_DIR)/base_fast.spef &: eco-force
	mkdir -p $(ECO_DIR)/reports
	test -s $(FLOW_BUILD)/final.odb && test -s $(FLOW_BUILD)/final_slow.spef && test -s $(FLOW_BUILD)/final_fast.spef
	stamp="$$(stat -c '%n %s %Y' $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_slow.spef $(FLOW_BUILD)/final_fast.spef)"; \
	if [ ! -f $(ECO_DIR)/base.odb ] || [ "$$stamp" != "$$(cat $(ECO_DIR)/base.source 2>/dev/null)" ]; then \
	  cp $(FLOW_BUILD)/final.odb $(ECO_DIR)/base.odb && cp $(FLOW_BUILD)/final_slow.spef $(ECO_DIR)/base_slow.spef && \
	  cp $(FLOW_BUILD)/final_fast.spef $(ECO_DIR)/base_fast.spef && \
	  echo "$$stamp" > $(ECO_DIR)/base.source && echo "eco: copied the base from $(FLOW_BUILD)"; \
	fi

# Pin move, buffering, legalization and global routes
$(ECO_DIR)/eco_place.odb: eco/eco_place.tcl $(ECO_SETUP) $(ECO_DIR)/base.odb
	$(ECO_ENV) $(OPENROAD) -log $(ECO_DIR)/eco_place.log eco/eco_place.tcl

# Detailed routing and antennas
$(ECO_DIR)/eco_route.odb: eco/eco_route.tcl $(ECO_SETUP) $(ECO_DIR)/eco_place.odb
	$(ECO_ENV) $(OPENROAD) -log $(ECO_DIR)/eco_route.log eco/eco_route.tcl

# Fill, final database, DEF, netlist and parasitics
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final_slow.spef $(ECO_DIR)/final_fast.spef &: eco/eco_finish.tcl $(ECO_SETUP) $(ECO_DIR)/eco_route.odb
	$(ECO_ENV) $(OPENROAD) -log $(ECO_DIR)/final.log eco/eco_finish.tcl

# KLayout technology with LEF paths from the late change's folder
# The base's views are read in the recipe only, so that make never rebuilds them here.
$(ECO_DIR)/klayout.lyt: $(KLAYOUT_TEMPLATE) eco/eco.mk
	test -n "$(wildcard $(FLOW_BUILD)/views/*.lef)"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $@ \
	  --reference-dir $(ECO_DIR) \
	  --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(FLOW_BUILD)/views/*.lef)
	sed -i "s|')</layer-map>|';'met1.FILL : 68/28';'met2.FILL : 69/28';'met3.FILL : 70/28';'met4.FILL : 71/28';'met5.FILL : 72/28')</layer-map>|" $@
	grep -q "met5.FILL : 72/28" $@

# GDS, streamed from the DEF with the cells' and SRAMs' layouts
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(ECO_DIR)/klayout.lyt
	klayout -zz -rd design_name=eulytite_dpp -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files="$(FLOW_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/gds.log
	test -s $@

# Count the cells added, removed, resized or moved against the specification's 1,200
$(ECO_DIR)/reports/cell_count.rpt: scripts/eco_cell_count.tcl $(ECO_DIR)/base.odb $(ECO_DIR)/final.odb
	ECO_COUNT_BASE=$(ECO_DIR)/base.odb ECO_COUNT_ECO=$(ECO_DIR)/final.odb ECO_COUNT_REPORT=$@.new \
	  $(OPENROAD) -log $(ECO_DIR)/cell_count.log scripts/eco_cell_count.tcl
	mv $@.new $@

# Time the base's interfaces at the base's budgets and at the late change's, pins unmoved
$(ECO_DIR)/reports/base_timing.rpt: eco/eco_timing.tcl $(ECO_DIR)/base.odb $(ECO_DIR)/base_slow.spef $(ECO_DIR)/base_fast.spef
	$(ECO_ENV) ECO_TIMING_DB=$(ECO_DIR)/base.odb ECO_TIMING_SPEF=$(ECO_DIR)/base.spef \
	  ECO_TIMING_SDC="$(SDC_DIR)/eulytite_dpp.func.sdc" ECO_TIMING_REPORT=$@ \
	  $(OPENROAD) -log $(ECO_DIR)/base_timing.log eco/eco_timing.tcl

$(ECO_DIR)/reports/base_late_budgets_timing.rpt: eco/eco_timing.tcl $(ECO_SDC) $(ECO_DIR)/base.odb $(ECO_DIR)/base_slow.spef $(ECO_DIR)/base_fast.spef
	$(ECO_ENV) ECO_TIMING_DB=$(ECO_DIR)/base.odb ECO_TIMING_SPEF=$(ECO_DIR)/base.spef \
	  ECO_TIMING_SDC="$(SDC_DIR)/eulytite_dpp.func.sdc $(ECO_SDC)" ECO_TIMING_REPORT=$@ \
	  $(OPENROAD) -log $(ECO_DIR)/base_late_budgets_timing.log eco/eco_timing.tcl

# Sign off the late change at its own budgets, against the base
eco-signoff: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds
	signoff run $(ECO_CONFIG) -D flow=$(FLOW_BUILD) -D eco=$(ECO_DIR) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_RECORD)
