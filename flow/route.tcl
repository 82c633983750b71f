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
# The adjustments reserve more of the lower layers, which the cells' pins crowd. Those of 0.45 and
# 0.35 on met1 and met2 left 6,500 overflow at the mouths of the channels between the SRAMs, which
# carry all traffic between the north band and the long leg, so met1 and met2 keep 0.3 and 0.2.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Open the channels between side-by-side SRAMs to vertical wires
# Few cells sit in them, so they need little room for pin access, and the SRAMs block met1 to met4
# on either side. The region reaches 20 um past both ends of the channel, into its mouths.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach left $macro_boxes {
  foreach right $macro_boxes {
    set width [expr {[$right xMin] - [$left xMax]}]
    if {$width <= 0 || $width > 200 * $dbu || [$right yMin] >= [$left yMax] || [$left yMin] >= [$right yMax]} {
      continue
    }
    set channel [list [expr {[$left xMax] / double($dbu)}] \
      [expr {max([$left yMin], [$right yMin]) / double($dbu) - 20.0}] \
      [expr {[$right xMin] / double($dbu)}] \
      [expr {min([$left yMax], [$right yMax]) / double($dbu) + 20.0}]]
    foreach layer {met2 met4} {
      set_global_routing_region_adjustment $channel -layer $layer -adjustment 0.05
    }
    puts [format "route: channel %.1f %.1f %.1f %.1f opened on met2 and met4" {*}$channel]
  }
}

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
  # Route globally
  file delete -force $report_dir/route_global_congestion.rpt $report_dir/route_global_design.rpt \
    $report_dir/route_global_timing.rpt
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_global_congestion.rpt \
    -allow_congestion -verbose
  set overflow [overflow_count $report_dir/route_global_congestion.rpt]
  puts "route: global route overflow $overflow"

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
  puts "route: global route overflow $overflow after repair"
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
