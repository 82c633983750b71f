# Eulytite-DPP timing repair after the clock trees
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
read_stage cts

# Read the constraints again with the tree built
# Port delays now count from the registers' mean arrival, through reference pins.
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# Repair slew and capacitance on placement estimates, with a margin for the routes' detours
# The tree stage clones clock gates by region, so one driver's enable net then runs to clones up to
# 2.2 mm apart; routed, such nets had slews up to 6.5 ns and loads up to 1,058 fF at the slow corner.
# The routed release database also had 4,711 pins over the 0.5 ns slew limit, most by less than
# 0.25 ns, where the fifty-round routes and the antenna diodes had added load to nets that the
# placement stage had repaired with a 10% margin.
# REPAIR_DESIGN = 1 runs it; 0, as in the release run, leaves it out.
if {$::env(REPAIR_DESIGN)} {
  estimate_parasitics -placement
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  # The scan enable's nets too, with its case analysis lifted, as in the placement stage: both modes
  # hold scan_en constant, and repair_design passes over a constant net. The tree stage's clock gate
  # clones join their gates' test-enable nets, and in the second full run one buffer drove 59 gates'
  # SCE pins over 2.3 by 1.3 mm at 4.3 ns of slew (runs/closure.rst).
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}

# Time on global routes, as the tree was balanced
# Five congestion rounds, as in the tree and routing stages.
set_route_adjustments
global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing

# Repair setup at the slow corner, then hold at both
# The hold margin covers the step from estimated to extracted parasitics.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -verbose

# Legalize the repair buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_connect
detailed_placement
check_placement -verbose
report_design_area

write_stage repair

# Report the repaired timing on fresh global routes
global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing
set report_stage repair
source scripts/clock_report.tcl
source $::env(FLOW_SCRIPTS)/timing_report.tcl
report_corners $report_stage
