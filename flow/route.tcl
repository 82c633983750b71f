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
# The adjustments reserve more of the lower layers, which the cells' pins and the SRAMs' edges
# crowd; with the stock 0.2 everywhere, detailed routing of such blocks took twice as long.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Count global-route overflow from the congestion report
proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [llength [regexp -all -inline {<item>} [read $handle]]]
  close $handle
  return $count
}

if {$stage eq "global"} {
  # Route globally
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_global_congestion.rpt \
    -allow_congestion -verbose
  set overflow [overflow_count $report_dir/route_global_congestion.rpt]
  puts "route: global route congestion report has $overflow overflow items"

  # Repair slew and timing with global-route parasitics
  estimate_parasitics -global_routing
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/route_global_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/route_global_timing.rpt

  # Protect gate inputs from long wires
  # The margin covers the SRAM inputs, whose run-time LEFs carry a gate area that the kit's lack.
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $report_dir/route_global_antennas.rpt

  # Report congestion after the repairs
  set overflow [overflow_count $report_dir/route_global_timing.rpt]
  puts "route: $overflow overflow items after repair"
  global_connect
  write_guides $flow_dir/route.guide
  write_stage route_global
  estimate_parasitics -global_routing
} else {
  # Route in detail
  detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $flow_dir/route_maze.log \
    -drc_report_iter_step 5 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route: detailed route ended with $violations violations"

  # Repair antennas the router left, and route the diodes
  if {[repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30]} {
    detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $flow_dir/route_maze.log -verbose 1
  }
  check_antennas -report_file $report_dir/route_antennas.rpt
  global_connect
  write_stage route
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# Report timing at this stage
set report_stage route_$stage
source scripts/clock_report.tcl
source $::env(FLOW_SCRIPTS)/timing_report.tcl
report_corners $report_stage
