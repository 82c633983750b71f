# Eulytite-DPP back end

BACKEND_SETUP = flow/setup.tcl flow/corners.tcl flow/timing_report.tcl scripts/clock_report.tcl
KLAYOUT_TEMPLATE = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
FLOW_GDS = $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
PYTHON_EXE ?= python3
# Pass SIGNOFF_RECORD=--record to write runs/signoff.csv from the run
SIGNOFF_RECORD ?=

.PHONY: flow-backend flow-cts flow-repair flow-route-global flow-route-detailed flow-route flow-route-repair flow-route-eco flow-route-eco-clocks flow-final flow-gds flow-pictures flow-signoff

flow-backend: $(FLOW_BUILD)/final.gds flow-pictures

# Clock trees
flow-cts: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/cts.odb: flow/cts.tcl $(BACKEND_SETUP) $(FLOW_BUILD)/place.odb
	$(OPENROAD) -log $(FLOW_BUILD)/cts.log flow/cts.tcl

# Timing repair with the trees built
flow-repair: $(FLOW_BUILD)/repair.odb
$(FLOW_BUILD)/repair.odb: flow/repair.tcl $(BACKEND_SETUP) $(FLOW_BUILD)/cts.odb
	$(OPENROAD) -log $(FLOW_BUILD)/repair.log flow/repair.tcl

# Global routing, repair and antennas
flow-route-global: $(FLOW_BUILD)/route_global.odb
$(FLOW_BUILD)/route_global.odb: flow/route.tcl flow/clock_rule.tcl $(BACKEND_SETUP) $(FLOW_BUILD)/repair.odb
	ROUTE_STAGE=global $(OPENROAD) -log $(FLOW_BUILD)/route_global.log flow/route.tcl

# Detailed routing
flow-route-detailed: $(FLOW_BUILD)/route_drt.odb
$(FLOW_BUILD)/route_drt.odb: flow/route.tcl flow/clock_rule.tcl $(BACKEND_SETUP) $(FLOW_BUILD)/route_global.odb
	ROUTE_STAGE=detailed $(OPENROAD) -log $(FLOW_BUILD)/route_drt.log flow/route.tcl

# Antenna repair on the detailed routes
flow-route: $(FLOW_BUILD)/route.odb
$(FLOW_BUILD)/route.odb: flow/route.tcl flow/clock_rule.tcl $(BACKEND_SETUP) $(FLOW_BUILD)/route_drt.odb
	ROUTE_STAGE=antenna $(OPENROAD) -log $(FLOW_BUILD)/route.log flow/route.tcl

# Repair on the routed database, with extracted parasitics
flow-route-repair: $(FLOW_BUILD)/route_repair.odb
# The nets that the routing stage's extraction found open are routed again, and none may stay open
$(FLOW_BUILD)/route_repair.odb: flow/route_repair.tcl flow/clock_rule.tcl scripts/spef_opens.py $(BACKEND_SETUP) $(FLOW_BUILD)/route.odb
	python3 scripts/spef_opens.py $(FLOW_BUILD)/route_slow.spef --out $(FLOW_BUILD)/reports/route_opens.txt | tail -1
	$(OPENROAD) -log $(FLOW_BUILD)/route_repair.log flow/route_repair.tcl
	python3 scripts/spef_opens.py $(FLOW_BUILD)/route_repair_slow.spef --fail || { rm -f $@; exit 1; }

# Timing ECO on the routed database (ROUTE_ECO = 1), from parasitics extracted in sessions of their own
# The repair stage writes the slow and fast files; the typical one is extracted here.
# The last round repairs setup to ROUTE_ECO_LAST_SETUP_MARGIN, the others to ROUTE_ECO_SETUP_MARGIN
ECO_SETUP_MARGIN_1 = $(if $(filter 1,$(ROUTE_ECO_ROUNDS)),$(ROUTE_ECO_LAST_SETUP_MARGIN),$(ROUTE_ECO_SETUP_MARGIN))
ECO_SETUP_MARGIN_2 = $(if $(filter 2,$(ROUTE_ECO_ROUNDS)),$(ROUTE_ECO_LAST_SETUP_MARGIN),$(ROUTE_ECO_SETUP_MARGIN))
flow-route-eco: $(FLOW_BUILD)/route_eco.odb
$(FLOW_BUILD)/route_repair_typ.spef: flow/extract.tcl flow/setup.tcl $(FLOW_BUILD)/route_repair.odb
	EXTRACT_STAGE=route_repair EXTRACT_SCENES=typ $(OPENROAD) -log $(FLOW_BUILD)/route_repair_extract.log flow/extract.tcl
$(FLOW_BUILD)/route_eco.odb: flow/route_eco.tcl flow/detour_buffers.tcl flow/clock_rule.tcl $(BACKEND_SETUP) $(FLOW_BUILD)/route_repair.odb $(FLOW_BUILD)/route_repair_typ.spef
	ROUTE_ECO_INPUT=route_repair ROUTE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_1) $(OPENROAD) -log $(FLOW_BUILD)/route_eco.log flow/route_eco.tcl
# The ECO's detailed route leaves upper clock nets open without a router violation (98 in its trial),
# as the antenna stage's does; the repair script routes them and the other upper clock nets again
# whole, and none may stay open
flow-route-eco-clocks: $(FLOW_BUILD)/route_eco_clocks.odb
$(FLOW_BUILD)/route_eco_clocks.odb: flow/route_repair.tcl flow/clock_rule.tcl scripts/spef_opens.py $(BACKEND_SETUP) $(FLOW_BUILD)/route_eco.odb
	python3 scripts/spef_opens.py $(FLOW_BUILD)/route_eco_slow.spef --out $(FLOW_BUILD)/reports/route_eco_opens.txt | tail -1
	ROUTE_REPAIR_INPUT=route_eco ROUTE_REPAIR_OUTPUT=route_eco_clocks $(OPENROAD) -log $(FLOW_BUILD)/route_eco_clocks.log flow/route_repair.tcl
	python3 scripts/spef_opens.py $(FLOW_BUILD)/route_eco_clocks_slow.spef --fail || { rm -f $@; exit 1; }

# A second round of the timing ECO (ROUTE_ECO_ROUNDS = 2) on the first round's database after its clock
# reroute, with its own clock reroute: the repairs of the first round are made on the parasitics from
# before it, and the buffers that it inserts are sized on nets without extracted parasitics.
flow-route-eco2: $(FLOW_BUILD)/route_eco2_clocks.odb
$(FLOW_BUILD)/route_eco_clocks_typ.spef: flow/extract.tcl flow/setup.tcl $(FLOW_BUILD)/route_eco_clocks.odb
	EXTRACT_STAGE=route_eco_clocks EXTRACT_SCENES=typ $(OPENROAD) -log $(FLOW_BUILD)/route_eco_clocks_extract.log flow/extract.tcl
$(FLOW_BUILD)/route_eco2.odb: flow/route_eco.tcl flow/detour_buffers.tcl flow/clock_rule.tcl $(BACKEND_SETUP) $(FLOW_BUILD)/route_eco_clocks.odb $(FLOW_BUILD)/route_eco_clocks_typ.spef
	ROUTE_ECO_INPUT=route_eco_clocks ROUTE_ECO_OUTPUT=route_eco2 ROUTE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_2) $(OPENROAD) -log $(FLOW_BUILD)/route_eco2.log flow/route_eco.tcl
$(FLOW_BUILD)/route_eco2_clocks.odb: flow/route_repair.tcl flow/clock_rule.tcl scripts/spef_opens.py $(BACKEND_SETUP) $(FLOW_BUILD)/route_eco2.odb
	python3 scripts/spef_opens.py $(FLOW_BUILD)/route_eco2_slow.spef --out $(FLOW_BUILD)/reports/route_eco2_opens.txt | tail -1
	ROUTE_REPAIR_INPUT=route_eco2 ROUTE_REPAIR_OUTPUT=route_eco2_clocks $(OPENROAD) -log $(FLOW_BUILD)/route_eco2_clocks.log flow/route_repair.tcl
	python3 scripts/spef_opens.py $(FLOW_BUILD)/route_eco2_clocks_slow.spef --fail || { rm -f $@; exit 1; }

# A third round (ROUTE_ECO_ROUNDS = 3) on the second round's database after its clock reroute: each
# round's detailed route leaves some of the nets that it buffered routed around congestion again.
flow-route-eco3: $(FLOW_BUILD)/route_eco3_clocks.odb
$(FLOW_BUILD)/route_eco2_clocks_typ.spef: flow/extract.tcl flow/setup.tcl $(FLOW_BUILD)/route_eco2_clocks.odb
	EXTRACT_STAGE=route_eco2_clocks EXTRACT_SCENES=typ $(OPENROAD) -log $(FLOW_BUILD)/route_eco2_clocks_extract.log flow/extract.tcl
$(FLOW_BUILD)/route_eco3.odb: flow/route_eco.tcl flow/detour_buffers.tcl flow/clock_rule.tcl $(BACKEND_SETUP) $(FLOW_BUILD)/route_eco2_clocks.odb $(FLOW_BUILD)/route_eco2_clocks_typ.spef
	ROUTE_ECO_INPUT=route_eco2_clocks ROUTE_ECO_OUTPUT=route_eco3 ROUTE_ECO_SETUP_MARGIN=$(ROUTE_ECO_LAST_SETUP_MARGIN) $(OPENROAD) -log $(FLOW_BUILD)/route_eco3.log flow/route_eco.tcl
$(FLOW_BUILD)/route_eco3_clocks.odb: flow/route_repair.tcl flow/clock_rule.tcl scripts/spef_opens.py $(BACKEND_SETUP) $(FLOW_BUILD)/route_eco3.odb
	python3 scripts/spef_opens.py $(FLOW_BUILD)/route_eco3_slow.spef --out $(FLOW_BUILD)/reports/route_eco3_opens.txt | tail -1
	ROUTE_REPAIR_INPUT=route_eco3 ROUTE_REPAIR_OUTPUT=route_eco3_clocks $(OPENROAD) -log $(FLOW_BUILD)/route_eco3_clocks.log flow/route_repair.tcl
	python3 scripts/spef_opens.py $(FLOW_BUILD)/route_eco3_clocks_slow.spef --fail || { rm -f $@; exit 1; }

# Fill, final database, DEF and netlist
ECO_LAST = $(if $(filter 3,$(ROUTE_ECO_ROUNDS)),route_eco3_clocks,$(if $(filter 2,$(ROUTE_ECO_ROUNDS)),route_eco2_clocks,route_eco_clocks))
ROUTED = $(if $(filter 1,$(ROUTE_ECO)),$(ECO_LAST),route_repair)
FINISH_INPUT = $(if $(LAYOUT_RTL_COMMIT),mend,$(ROUTED))

# HOST_OWN write mend on the routed database of LAYOUT_RTL_COMMIT's RTL
# The registers that synthesis leaves unnamed take the names of rtl/'s netlist, the new cells are
# placed and buffered, and the changed nets are routed as in the late change (eco/eco_route.tcl).
$(FLOW_BUILD)/mend_names.txt: scripts/register_names.py $(LAYOUT_NETLIST) $(SYNTH_NETLIST)
	python3 scripts/register_names.py $(LAYOUT_NETLIST) $(SYNTH_NETLIST) --out $@

$(FLOW_BUILD)/mend_place.odb: flow/mend_place.tcl flow/clock_rule.tcl $(BACKEND_SETUP) $(FLOW_BUILD)/$(ROUTED).odb $(FLOW_BUILD)/mend_names.txt
	MEND_INPUT=$(ROUTED) MEND_NAMES=$(FLOW_BUILD)/mend_names.txt $(OPENROAD) -log $(FLOW_BUILD)/mend_place.log flow/mend_place.tcl

$(FLOW_BUILD)/mend.odb: eco/eco_route.tcl flow/clock_rule.tcl $(BACKEND_SETUP) $(FLOW_BUILD)/mend_place.odb
	ECO_ROUTE_INPUT=mend_place ECO_ROUTE_OUTPUT=mend ECO_ROUTE_NETS=mend_nets.txt ECO_SDC= \
	  $(OPENROAD) -log $(FLOW_BUILD)/mend_route.log eco/eco_route.tcl
flow-final: $(FLOW_BUILD)/final.odb
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def &: flow/finish.tcl $(BACKEND_SETUP) $(FLOW_BUILD)/$(FINISH_INPUT).odb
	FINISH_INPUT=$(FINISH_INPUT) $(OPENROAD) -log $(FLOW_BUILD)/final.log flow/finish.tcl

# KLayout technology, with LEF paths from the DEF's folder and fill on each metal's own layer
$(FLOW_BUILD)/klayout.lyt: $(KLAYOUT_TEMPLATE) $(FLOW_VIEWS) flow/backend.mk
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $@ \
	  --reference-dir $(FLOW_BUILD) \
	  --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(FLOW_VIEWS))
	sed -i "s|')</layer-map>|';'met1.FILL : 68/28';'met2.FILL : 69/28';'met3.FILL : 70/28';'met4.FILL : 71/28';'met5.FILL : 72/28')</layer-map>|" $@
	grep -q "met5.FILL : 72/28" $@

# GDS, streamed from the DEF with the cells' and SRAMs' layouts
flow-gds: $(FLOW_BUILD)/final.gds
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/klayout.lyt
	klayout -zz -rd design_name=eulytite_dpp -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(FLOW_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/gds.log
	test -s $@

# Layout pictures
flow-pictures: $(FLOW_BUILD)/pictures/place.png $(FLOW_BUILD)/pictures/final.png
$(FLOW_BUILD)/pictures/place.png: $(FLOW_BUILD)/place.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@
$(FLOW_BUILD)/pictures/final.png: $(FLOW_BUILD)/final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@

# Full sign-off of the routed database and GDS
flow-signoff: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -j 8 --out build/signoff/full $(SIGNOFF_RECORD)
