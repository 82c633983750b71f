# Eulytite-DPP physical flow

# Settings by stage
LANES ?= 1
CORE_UTILIZATION ?= 46
MACRO_KEEPOUT ?= 25
CHANNEL_MOUTH ?= 60
PLACE_DENSITY ?= 0.40
PLACE_PAD ?= 1
PLACE_ROUTABILITY_DRIVEN ?= 0
# Settings tried after release 1.0 (runs/closure.rst). Release 1.0 ran with CTS_MOVE_OFF_MACROS = 0,
# REPAIR_DESIGN = 0, ROUTE_CRITICAL_NETS = 0, ROUTE_RESISTANCE_AWARE = 0, ROUTE_ANTENNA_ROUTES = five
# and ROUTE_KEEP_CLOCK_GUIDES = 0; the defaults below are the second full run's (runs/release.rst).
# CTS_MOVE_OFF_MACROS = 1 moves tree cells that stand on an SRAM, and leaf buffers more than 150 um
# from their registers, to the centre of their loads.
# CTS_MOVE_OFF_MACROS = 2 tells the tree builder's dummy loads by their open outputs rather than by
# name, and puts a leaf buffer whose registers' mean is on an SRAM at their medoid. 3 also puts every
# dummy load beside its net's driver (flow/cts.tcl).
# CTS_LEAF_SPAN (um, 0 = off) splits each leaf net whose registers spread wider than that between
# clones of its buffer; CTS_PORT_WINDOW (ns, empty = the full 0.45 ns window) balances the registers
# on port paths into a narrower window; CTS_HUB_PARTS (2 or 4) is the number of hub inverters that
# share the channels' and engines' clock gates.
# The third full run used 1, 0, empty and 2. The clock trial flow_c3 (runs/closure.rst) used 2, 250,
# 0.25 and 4 and closed the port registers (0.432 ns against 0.5) and took the clock slew from 623 to
# 151.6 ps on 61 pins; the defaults are its settings, with leaves split from 200 um. The trial flow_c4
# with 3 took the clock slew at tt after the routing repair from 239.4 ps on 4 registers to 146.4 ps.
CTS_MOVE_OFF_MACROS ?= 3
CTS_LEAF_SPAN ?= 200
CTS_PORT_WINDOW ?= 0.25
CTS_HUB_PARTS ?= 4
# CTS_NET_SLEW (ns, 0 = off) splits each clock net whose slew at the slow corner misses it on the tree's
# global routes, before balancing: a tree cell's net between the cell and a clone of it, the trunk
# between repeaters for groups of its loads within CTS_TRUNK_SPAN um (flow/cts.tcl). At 0.35 the tree
# stage of the trial flow_f1 split 46 nets and left none over; its global routes had zero overflow and
# clock insertion and skew of 4.229 and 0.468 ns against 4.678 and 0.557 ns without it (runs/closure.rst).
CTS_NET_SLEW ?= 0.35
CTS_TRUNK_SPAN ?= 900
# REPAIR_DESIGN = 1 repairs slew and capacitance after the clock trees, with these margins in percent.
# Routed with a slew margin of 20, 3,079 pins stayed over the 0.5 ns limit at ss in the clock trial,
# about three fifths of them by less than 0.2 ns, where the routes' detours and the antenna diodes add
# load to nets repaired on placement estimates. repair_design stopped with a segmentation fault at its
# first pass with margins of 50 and 40 on the tree stage's database of commit 7407a81, and ran at 30;
# the margin is 30 since.
REPAIR_DESIGN ?= 1
REPAIR_SLEW_MARGIN ?= 30
REPAIR_CAP_MARGIN ?= 20
# ROUTE_CRITICAL_NETS = 10 and ROUTE_RESISTANCE_AWARE = 1 give the signals' fifty-round global route
# a preference for the tenth of the nets with the worst slack and a resistance-aware layer assignment.
# On global routes they took the setup that the rounds' detours cost from -1.596 to +0.055 ns; through
# detailed routing and the antenna stage, from -2.523 ns on 107 endpoints to -1.034 ns on 18.
ROUTE_CRITICAL_NETS ?= 10
ROUTE_RESISTANCE_AWARE ?= 1
# ROUTE_ANTENNA_ROUTES = fifty puts the diodes of the global routing stage on fifty-round routes.
ROUTE_ANTENNA_ROUTES ?= fifty
# ROUTE_KEEP_CLOCK_GUIDES = 1 keeps the upper clock nets' guides through every antenna repair.
ROUTE_KEEP_CLOCK_GUIDES ?= 1
# ROUTE_REPAIR_TIMING = 1 repairs timing on the routed database (flow/route_repair.tcl)
ROUTE_REPAIR_TIMING ?= 0
# ROUTE_REPAIR_CLOCKS = all routes every upper clock net again in that stage, open only the open nets
ROUTE_REPAIR_CLOCKS ?= all
# ROUTE_ECO = 1 runs the timing ECO on the routed database (flow/route_eco.tcl): it repairs the
# failing setup endpoints' percentage ROUTE_ECO_SETUP_TNS, with these margins in ns. On by default
# since its trial on the second full run's routed database took sign-off setup from -2.737 to
# -2.164 ns and hold at ss from -0.203 to +0.053 ns (runs/closure.rst); 0 ends the flow at the
# repair stage, as the second full run did.
ROUTE_ECO ?= 1
ROUTE_ECO_SETUP_TNS ?= 100
ROUTE_ECO_SETUP_MARGIN ?= 0.0
# The last round's setup margin: the clock reroute after each round moves the arrivals, and took the
# worst setup path from -0.054 to -0.140 ns after the second round of the trial flow_f1 and from +0.102
# to -0.037 ns after the third round of the trial flow_g1 (runs/closure.rst). At 0.15 ns the third round
# of the trial flow_g2 left +0.178 ns after its clock reroute and +0.166 ns in sign-off.
ROUTE_ECO_LAST_SETUP_MARGIN ?= 0.15
# The hold margin is 0.1 ns since the clock reroute after the ECO (route_eco_clocks) moved fast-corner
# hold by up to 0.08 ns against the ECO's repair: in the clock trial the repair stage's -0.081 ns, repaired
# to a 0.03 ns margin, came back as -0.052 ns after the reroute and -0.069 ns at sign-off.
ROUTE_ECO_HOLD_MARGIN ?= 0.1
# ROUTE_ECO_ROUNDS = 2 runs the ECO a second time, on the first round's database after its clock reroute,
# with a reroute of its own (flow/backend.mk). The first round sizes its buffers on nets without extracted
# parasitics and its clock reroute moves the arrivals; the second reads both from its own extraction. The
# trial build/flow_e5 (runs/closure.rst) on the fourth full run's databases passed setup and hold at every
# corner in sign-off, against -0.632 ns of setup and -0.037 ns of hold after one round. ROUTE_ECO_ROUNDS = 3
# adds a third round on the second's database after its clock reroute: on the trial flow_f1's databases
# it took the slew pins at ss in sign-off from 88 to 35 (trial flow_g1), and with the last round's
# setup margin it passed slack and clocks, leaving only electrical open (trial flow_g2).
ROUTE_ECO_ROUNDS ?= 3
# ROUTE_ECO_DETOUR_PITCH > 0 has each ECO round buffer the nets that miss a slew or capacitance limit
# along their shortest path through the rows, a buf_8 at most this many um apart (flow/detour_buffers.tcl);
# 0 leaves them to repair_design, which buffers along the Steiner tree across the SRAMs. On at 400 um
# since the fifth full run's sign-off traced 1,850 of its 2,608 slew pins at ss to repair buffers' nets
# routed 1.5 to 2 times their half-perimeter (runs/closure.rst). In the trial build/flow_d1 (the trial
# flow_c4's routed database), the first round buffered 365 of 405 failing nets with 680 buf_8, and the
# flow's count of slew, capacitance and fanout misses at ss after the second round was 281, against
# 2,121 in the fifth full run, with setup and hold met in the final stage; its sign-off counted 562 slew
# pins at ss, 478 of them on the clock's upper nets, against 2,436.
ROUTE_ECO_DETOUR_PITCH ?= 400
# ROUTE_ECO_ROUTED_DETOURS = 1 buffers a net routed more than twice its path through the rows along its
# routed wire instead (flow/detour_buffers.tcl). Off: in the third round of the trial flow_g3 it took the
# slew pins at ss from 35 to 22, but put three buf_8 on the worst setup path, which then missed by
# 0.176 ns in sign-off (runs/closure.rst).
ROUTE_ECO_ROUTED_DETOURS ?= 0
# ROUTE_ECO_DETOUR_HALO keeps the detour step's buffers this many um off every macro, and
# ROUTE_ECO_UPSIZE = 1 sizes up the buffer or inverter that drives a net still missing a slew or
# capacitance limit after repair_design, which judges its fix on the Steiner tree of the pins
# (flow/detour_buffers.tcl). Both off: with 25 um and 1 in the trial flow_h1 the detours stayed, 48
# misses at ss were left after the third round against 36, and setup missed by 0.126 ns in the flow's
# final timing on a path through a buf_1 that the third round's setup repair put in (runs/closure.rst).
ROUTE_ECO_DETOUR_HALO ?= 2
ROUTE_ECO_UPSIZE ?= 0
# Timing-driven global placement took 32 minutes at 88,000 cells, against 3 for the plain run, whose
# placed timing met the target after repair_design in the one-lane trial. The plain placement of the
# netlist with a sample count copy in each channel placed channel 3's front-end logic from x = 231 to
# 2,557 um, at -3.929 ns of placed setup (the third full run's plain placement: -1.380 ns), so the
# placement is timing-driven since; CI's short flow stays plain.
PLACE_TIMING_DRIVEN ?= 1

# The RTL that the layout is built from
# The routed database carries the mend of the HOST_OWN write as a functional ECO on the layout of
# commit b15ff4b's RTL (flow/mend_place.tcl), so the layout's synthesis reads that commit's rtl/ from
# git. Sign-off compares the layout with the synthesized netlist of rtl/ itself. Empty lays out rtl/
# and leaves the mend out.
LAYOUT_RTL_COMMIT ?= b15ff4b

# Tools and views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD = openroad -no_init -no_splash -exit
SIGNOFF_CONFIG ?= signoff/eulytite_dpp.toml

export ROUTE_ECO_ROUNDS ROUTE_ECO_DETOUR_PITCH ROUTE_ECO_ROUTED_DETOURS ROUTE_ECO_DETOUR_HALO ROUTE_ECO_UPSIZE CTS_NET_SLEW CTS_TRUNK_SPAN CTS_LEAF_SPAN CTS_PORT_WINDOW CTS_HUB_PARTS ROUTE_ECO ROUTE_ECO_SETUP_TNS ROUTE_ECO_SETUP_MARGIN ROUTE_ECO_LAST_SETUP_MARGIN ROUTE_ECO_HOLD_MARGIN CTS_MOVE_OFF_MACROS REPAIR_DESIGN REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN ROUTE_ANTENNA_ROUTES ROUTE_KEEP_CLOCK_GUIDES ROUTE_CRITICAL_NETS ROUTE_RESISTANCE_AWARE ROUTE_REPAIR_TIMING ROUTE_REPAIR_CLOCKS LANES MACRO_KEEPOUT CHANNEL_MOUTH PLACE_DENSITY PLACE_PAD PLACE_ROUTABILITY_DRIVEN PLACE_TIMING_DRIVEN PDK_ROOT FLOW_HOME FLOW_BUILD RTL_FILES
export FLOW_SCRIPTS = flow
export SDC_DIR = constraints
export VIEWS_DIR = $(FLOW_BUILD)/views
export SYNTH_DIR = $(FLOW_BUILD)/synth
export SYNTH_NETLIST = $(SYNTH_DIR)/eulytite_dpp.synth.v
export TMPDIR = /tmp

FLOW_VIEWS = $(addprefix $(VIEWS_DIR)/sky130_sram_,2kbyte_1rw1r_32x512_8.lib 2kbyte_1rw1r_32x512_8.lef 1kbyte_1rw1r_32x256_8.lib 1kbyte_1rw1r_32x256_8.lef)
FLOW_SETUP = flow/flow.mk flow/setup.tcl $(FLOW_VIEWS) constraints/eulytite_dpp.func.sdc

.PHONY: flow flow-synth flow-floorplan flow-pdn flow-global-place flow-scan flow-place ci-flow flow-clean

flow: $(FLOW_BUILD)/place.odb

# Run-time views of the SRAMs
$(FLOW_VIEWS) &: scripts/flow_views.py
	python3 scripts/flow_views.py $(VIEWS_DIR)

# Synthesis
# The stamp names the lane count, so that a new LANES synthesizes again.
SYNTH_STAMP = $(SYNTH_DIR)/lanes_$(LANES).stamp
$(SYNTH_STAMP):
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/lanes_*.stamp
	touch $@

flow-synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): flow/synth.tcl $(RTL_FILES) $(FLOW_VIEWS) $(SYNTH_STAMP)
	yosys -q -c flow/synth.tcl -l $(SYNTH_DIR)/synth.log

# The layout's own synthesis, of the RTL at LAYOUT_RTL_COMMIT
# git archive gives the files the commit's time, so that a checkout laid anew keeps the stages.
ifneq ($(LAYOUT_RTL_COMMIT),)
LAYOUT_RTL_DIR = $(FLOW_BUILD)/layout_rtl
LAYOUT_RTL_FILES = $(addprefix $(LAYOUT_RTL_DIR)/,$(notdir $(RTL_FILES)))
LAYOUT_SYNTH_DIR = $(FLOW_BUILD)/layout_synth
LAYOUT_SYNTH_STAMP = $(LAYOUT_SYNTH_DIR)/lanes_$(LANES).stamp
LAYOUT_NETLIST = $(LAYOUT_SYNTH_DIR)/eulytite_dpp.synth.v

$(LAYOUT_RTL_FILES) &:
	rm -rf $(LAYOUT_RTL_DIR)
	mkdir -p $(LAYOUT_RTL_DIR)
	git archive $(LAYOUT_RTL_COMMIT) rtl | tar -x -C $(LAYOUT_RTL_DIR) --strip-components=1
	for file in $(LAYOUT_RTL_FILES); do test -s $$file; done

$(LAYOUT_SYNTH_STAMP):
	mkdir -p $(LAYOUT_SYNTH_DIR)
	rm -f $(LAYOUT_SYNTH_DIR)/lanes_*.stamp
	touch $@

$(LAYOUT_NETLIST): flow/synth.tcl $(LAYOUT_RTL_FILES) $(FLOW_VIEWS) $(LAYOUT_SYNTH_STAMP)
	SYNTH_DIR=$(LAYOUT_SYNTH_DIR) RTL_FILES="$(LAYOUT_RTL_FILES)" yosys -q -c flow/synth.tcl -l $(LAYOUT_SYNTH_DIR)/synth.log
else
LAYOUT_NETLIST = $(SYNTH_NETLIST)
endif

# Physical stages, each from the previous stage's database
flow-floorplan: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/floorplan.odb: flow/floorplan.tcl $(LAYOUT_NETLIST) $(FLOW_SETUP)
	mkdir -p $(FLOW_BUILD)
	SYNTH_NETLIST=$(LAYOUT_NETLIST) $(OPENROAD) -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl

flow-pdn: $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/pdn.odb: flow/pdn.tcl $(FLOW_BUILD)/floorplan.odb
	$(OPENROAD) -log $(FLOW_BUILD)/pdn.log flow/pdn.tcl

flow-global-place: $(FLOW_BUILD)/global_place.odb
$(FLOW_BUILD)/global_place.odb: flow/global_place.tcl $(FLOW_BUILD)/pdn.odb
	$(OPENROAD) -log $(FLOW_BUILD)/global_place.log flow/global_place.tcl

flow-scan: $(FLOW_BUILD)/scan.odb
$(FLOW_BUILD)/scan.odb: flow/scan.tcl $(FLOW_BUILD)/global_place.odb
	$(OPENROAD) -log $(FLOW_BUILD)/scan.log flow/scan.tcl

flow-place: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/place.odb: flow/place.tcl flow/timing_report.tcl $(FLOW_BUILD)/scan.odb
	$(OPENROAD) -log $(FLOW_BUILD)/place.log flow/place.tcl

# CI: the flow through global placement and scan, held to its constraints, floorplan and scan targets
# Global placement runs without timing-driven iterations here to keep CI short. make test runs it with
# LAYOUT_RTL_COMMIT empty, so that it lays out rtl/ itself.
ci-flow: PLACE_TIMING_DRIVEN = 0
ci-flow: $(FLOW_BUILD)/scan.odb
	CHECK_DB=$(FLOW_BUILD)/scan.odb CHECK_SDC=constraints/eulytite_dpp.func.sdc \
	  $(OPENROAD) -log $(FLOW_BUILD)/checks_func.log scripts/flow_checks.tcl
	CHECK_DB=$(FLOW_BUILD)/scan.odb CHECK_SDC=constraints/eulytite_dpp.scan_shift.sdc \
	  $(OPENROAD) -log $(FLOW_BUILD)/checks_scan_shift.log scripts/flow_checks.tcl
	CHECK_DB=$(FLOW_BUILD)/scan.odb CHECK_UTILIZATION=$(CORE_UTILIZATION) \
	  $(OPENROAD) -log $(FLOW_BUILD)/check_floorplan.log scripts/check_floorplan.tcl
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/scan.odb

flow-clean:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD)/layout_rtl $(FLOW_BUILD)/layout_synth $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.log $(FLOW_BUILD)/reports
