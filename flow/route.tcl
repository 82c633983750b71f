# Eulytite-DPP routing
# ROUTE_STAGE global reads repair.odb and writes route_global.odb; detailed reads that and writes
# route_drt.odb; antenna reads that and writes route.odb.
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/clock_rule.tcl
set stage $::env(ROUTE_STAGE)
set report_dir $flow_dir/reports
file mkdir $report_dir

if {$stage eq "global"} {
  read_stage repair
} elseif {$stage eq "detailed"} {
  read_stage route_global
} elseif {$stage eq "antenna"} {
  read_stage route_drt
} else {
  error "route: unknown stage $stage"
}
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Route signals on met1 to met4, clocks on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4
set_route_adjustments
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {$stage eq "global"} {
  # Widen and space the clock's upper nets (flow/clock_rule.tcl)
  # The tree was built without the rule, since timing repair stops with ODB-0445 on a rule.
  set wide [clock_rule_on $block]
  puts "route: $wide clock nets on the double-width rule"

  # Route globally with five congestion rounds, as the tree was balanced
  # Every call names its congestion report: the router keeps the last name by reference, and a call
  # without one once wrote its report over a script that the stage had sourced since.
  # Fifty rounds clear the overflow but detour the clock nets out of the crowded mouths: on this
  # placement they took the clk tree from 4.89 ns of insertion and 0.55 ns of skew to 5.65 and 1.17 ns
  # with the double-width rule, and to 7.19 and 3.01 ns without it. Timing is repaired on the short
  # clock routes, and the signals get their guides from fifty rounds below.
  file delete -force $report_dir/route_global_congestion.rpt $report_dir/route_global_timing.rpt
  global_route -congestion_iterations 5 -congestion_report_file $report_dir/route_global_congestion.rpt \
    -allow_congestion -verbose

  # Repair timing with global-route parasitics
  # repair_design is left out here: with global-route parasitics it ran 40 minutes at this size
  # without finishing a pass, and the placement stage has already repaired slew and capacitance.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.03 -verbose

  # Repair hold on the scan paths too, with the enable left free
  # Functional mode holds scan_en low, which hides the shift paths from each flop's neighbour.
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.03 -verbose
  set_case_analysis 0 [get_ports scan_en]

  # Legalize the repair buffers and route again
  detailed_placement
  global_route -congestion_iterations 5 -congestion_report_file $report_dir/route_global_timing.rpt \
    -allow_congestion -verbose

  # Report timing on the global routes
  # The antenna repair below leaves no global route behind for the estimate, so the report comes first.
  estimate_parasitics -global_routing
  set report_stage route_global
  source scripts/clock_report.tcl
  source $::env(FLOW_SCRIPTS)/timing_report.tcl
  report_corners $report_stage

  # Signal options of the fifty-round routes
  # ROUTE_CRITICAL_NETS gives that percentage of the nets with the worst slack preference in the
  # congestion rounds, and ROUTE_RESISTANCE_AWARE = 1 lets the layer assignment weigh resistance.
  set signal_options {}
  if {[info exists ::env(ROUTE_CRITICAL_NETS)] && $::env(ROUTE_CRITICAL_NETS) > 0} {
    lappend signal_options -critical_nets_percentage $::env(ROUTE_CRITICAL_NETS)
  }
  if {[info exists ::env(ROUTE_RESISTANCE_AWARE)] && $::env(ROUTE_RESISTANCE_AWARE)} {
    lappend signal_options -resistance_aware
  }
  puts "route: fifty-round route options: $signal_options"

  # Put diodes on the global routes, ahead of detailed routing
  # ROUTE_ANTENNA_ROUTES = fifty puts them on a fifty-round route of the signals; five, as in the
  # release run, on the five-round routes above. The detailed router follows the signals' fifty-round routes, which detour further than five-round
  # ones. With the diodes put on five-round routes, the antenna stage after detailed routing of the
  # release run inserted 3,775 more, and its incremental routes moved the upper clock nets that it
  # rerouted onto met1 and met2 (clk_hub_east_net: 3.8 mm on met1 and 2.7 mm on met2, 1.3 mm on met3
  # and met4), which took the clk skew at ss from 0.52 ns on global routes to 1.17 ns routed.
  # The margin covers the SRAM inputs, whose run-time LEFs carry a gate area that the kit's lack.
  # On five-round routes the repair's incremental route stopped with GRT-0232 without
  # -allow_congestion. Two rounds insert most of the diodes; the routed repair takes the rest.
  if {$::env(ROUTE_ANTENNA_ROUTES) eq "fifty"} {
    global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_global_antenna.rpt \
      -allow_congestion -verbose {*}$signal_options
  } elseif {$::env(ROUTE_ANTENNA_ROUTES) ne "five"} {
    error "route: ROUTE_ANTENNA_ROUTES is $::env(ROUTE_ANTENNA_ROUTES), not five or fifty"
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30 -allow_congestion
  check_placement -verbose

  # Keep the clock nets' guides of a five-round route
  # The antenna repair's incremental routes left 6,426 nets with every guide marked congested, and
  # the detailed router refuses such guides (DRT-0352), so every route below starts afresh.
  global_route -congestion_iterations 5 -congestion_report_file $report_dir/route_global_clocks.rpt \
    -allow_congestion -verbose
  set clock_guides {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set clock_guides [$net getName] $guides
  }

  # Route the signals with up to fifty rounds against overflow, and put the clock guides back
  # The route can end with one or two overflowing edges in the gcells that straddle an SRAM's pin
  # edge, where the pins' own vias have no capacity to count. The log's totals say how many; the
  # congestion report is written before the last rounds and overstates them.
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_global_signals.rpt \
    -allow_congestion -verbose {*}$signal_options

  # Time the fifty-round routes, whose signal detours the detailed router follows
  # The clock nets are timed on their fifty-round routes here, which are longer than the guides that
  # they keep, so the figure is a bound and not the routed design's.
  estimate_parasitics -global_routing
  set scene [sta::find_scene slow]
  puts "route: fifty-round global routes, slow setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] ns, TNS [format %.2f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] ns"
  dict for {name guides} $clock_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box jumper to_term
      set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $to_term
    }
  }
  puts "route: [dict size $clock_guides] clock nets keep their five-round guides"
  check_antennas -report_file $report_dir/route_global_antennas.rpt
  global_connect
  write_guides $flow_dir/route.guide
  write_stage route_global
} elseif {$stage eq "detailed"} {
  # Route in detail
  # The bound stops a route that does not converge before it takes the session.
  detailed_route -output_drc $report_dir/route_drc.rpt \
    -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route: detailed route ended with $violations violations"
  set handle [open $report_dir/route_drt_violations.txt w]
  puts $handle $violations
  close $handle
  check_antennas -report_file $report_dir/route_drt_antennas.rpt
  write_stage route_drt
} else {
  # Repair the antennas left on the routed wires, keeping the route
  # The clock's double-width rule is taken off for the whole stage (flow/clock_rule.tcl). The routed
  # clock wires keep their width, and a net that a round reroutes gets the default rule; the repair
  # stage after this one routes the upper clock nets again whole, with the rule on. The incremental
  # routes of the repair move the upper clock nets that they reroute onto met1 and met2; with
  # ROUTE_KEEP_CLOCK_GUIDES = 1 their guides are put back after each round (flow/clock_rule.tcl). In the release run's antenna
  # stage, which did not, clk_hub_east_net went from 0.2 mm of met1 and met2 to 5.1 mm. The router asks for
  # one iteration a call on detailed routes, so each round is one call and one detailed route. Each
  # round's result is checked against its input, since an unconverged route once started over and
  # ended with 33,777 violations.
  clock_rule_off $block
  if {[keep_clock_guides]} {
    clock_guides_save $block $flow_dir/clock_guides.tcl
  }
  set handle [open $report_dir/route_drt_violations.txt]
  set violations [string trim [read $handle]]
  close $handle
  if {![string is integer -strict $violations]} {
    error "route: no violation count from the detailed route in $report_dir/route_drt_violations.txt"
  }
  for {set round 1} {$round <= 3} {incr round} {
    set diodes [repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30]
    if {!$diodes} {
      break
    }
    if {[keep_clock_guides]} {
      clock_guides_restore $block $flow_dir/clock_guides.tcl
    }
    detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 40 -verbose 1
    set after [detailed_route_num_drvs]
    puts "route: antenna round $round, $diodes diodes, detailed route ended with $after violations"
    if {$after > $violations && $after > 0} {
      error "route: antenna round $round left $after router violations, more than the $violations before it"
    }
    set violations $after
  }
  check_antennas -report_file $report_dir/route_antennas.rpt
  global_connect
  write_stage route

  # Report timing on the extracted parasitics
  extract_scenes route
  set report_stage route_detailed
  source scripts/clock_report.tcl
  source $::env(FLOW_SCRIPTS)/timing_report.tcl
  report_corners $report_stage
}
