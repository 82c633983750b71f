# Eulytite-DPP routing
# ROUTE_STAGE global reads repair.odb and writes route_global.odb; detailed reads that and writes route.odb.
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
set stage $::env(ROUTE_STAGE)
set report_dir $flow_dir/reports
file mkdir $report_dir

if {$stage eq "global"} {
  read_stage repair
} else {
  read_stage route_global
}
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl

# Route signals on met1 to met4, clocks on met3 and met4
# The adjustments are lower than usual on sky130: with 0.45 and 0.35 on met1 and met2, global routing
# left 6,500 overflow at the mouths of the channel between the middle SRAM columns, and still 230
# after 30 rounds with 0.3 and 0.2.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Count global-route overflow from the congestion report
proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count 0
  foreach {match overflow} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr count $overflow
  }
  close $handle
  return $count
}

if {$stage eq "global"} {
  # Route globally with five congestion rounds, as the clock tree was balanced
  # On the first floorplan, thirty rounds pushed the clock trunks out of the crowded middle channel
  # and spread the clock by 2.6 ns at the slow corner. With the channels widened and free of cells,
  # five rounds leave under 200 overflow, which is left to the detailed router.
  file delete -force $report_dir/route_global_congestion.rpt $report_dir/route_global_timing.rpt
  global_route -congestion_iterations 5 -congestion_report_file $report_dir/route_global_congestion.rpt \
    -allow_congestion -verbose
  puts "route: global route overflow [overflow_count $report_dir/route_global_congestion.rpt] in the report"

  # Repair timing with global-route parasitics
  # repair_design is left out here: with global-route parasitics it ran 40 minutes at this size
  # without finishing a pass, and the placement stage has already repaired slew and capacitance.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.03 -verbose

  # Legalize the repair buffers and route again
  # Incremental routing took over six minutes; a fresh route of five rounds takes two.
  detailed_placement
  global_route -congestion_iterations 5 -congestion_report_file $report_dir/route_global_timing.rpt \
    -allow_congestion -verbose
  puts "route: global route overflow [overflow_count $report_dir/route_global_timing.rpt] in the report after repair"

  # Count antenna violations on the global routes
  # They are repaired after detailed routing instead: here, 3,253 diodes at the SRAM edges left the
  # incremental route too congested to finish (GRT-0232), on both floorplans.
  check_placement -verbose
  check_antennas -report_file $report_dir/route_global_antennas.rpt
  global_connect
  write_guides $flow_dir/route.guide
  write_stage route_global
  estimate_parasitics -global_routing
} else {
  # Route in detail, ten rounds at most
  # From the eleventh round on, the router worked on the north mouth of the middle channel on one
  # thread for over 15 minutes a round, with 2,677 violations left after the tenth; what remains is
  # listed in the sign-off pending list.
  detailed_route -output_drc $report_dir/route_drc.rpt \
    -drc_report_iter_step 5 -droute_end_iter 10 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route: detailed route ended with $violations violations"

  # Repair antennas on the routed wires, and route the diodes
  # The margin covers the SRAM inputs, whose run-time LEFs carry a gate area that the kit's lack.
  if {[repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30]} {
    detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 5 -verbose 1
  }
  check_antennas -report_file $report_dir/route_antennas.rpt
  global_connect
  write_stage route

  # Extract the routed parasitics for the report
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/route.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $flow_dir/route.spef
  }
}

# Report timing at this stage
set report_stage route_$stage
source scripts/clock_report.tcl
source $::env(FLOW_SCRIPTS)/timing_report.tcl
report_corners $report_stage
