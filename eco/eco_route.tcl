# Eulytite-DPP late change, detailed routing
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/clock_rule.tcl
set report_dir $flow_dir/reports
file mkdir $report_dir
set start [clock seconds]

# The late change's stages by default; the base's HOST_OWN write mend names its own (flow/backend.mk)
set input_stage [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "eco_place"}]
set output_stage [expr {[info exists ::env(ECO_ROUTE_OUTPUT)] ? $::env(ECO_ROUTE_OUTPUT) : "eco_route"}]
set nets_file [expr {[info exists ::env(ECO_ROUTE_NETS)] ? $::env(ECO_ROUTE_NETS) : "eco_nets.txt"}]
read_stage $input_stage
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $func_sdc
if {$::env(ECO_SDC) ne ""} {
  read_sdc $::env(ECO_SDC)
}
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# Read the nets that the change ripped up
set handle [open $flow_dir/$nets_file]
set changed_nets [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $changed_nets]} {
  error "eco_route: $nets_file lists no nets"
}
puts "eco_route: [llength $changed_nets] changed nets to route"

# Route the clock's upper nets again whole, from their guides
# In the base they carry wires of both widths, since the base's antenna stage routed with the
# double-width rule off. Partly ripped up by the detailed router, ten of them lost their connectivity in
# its third round (DRT-0206) in the base's repair after routing and in this stage; routed whole, they
# passed that round in the repair. The clock tree's cells stay as they are.
set block [ord::get_db_block]
set clock_nets [clock_rule_nets $block]
foreach net $clock_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_route: [llength $clock_nets] upper clock nets to route again whole"
# Keep their guides through the antenna repair's incremental routes (flow/clock_rule.tcl)
if {[keep_clock_guides]} {
  clock_guides_save $block $flow_dir/clock_guides.tcl
}

# Route in detail, twenty rounds at most, as the base's repair after routing
# The router works over the whole block, so the count that it ends with covers the base's wires too.
# The clock's double-width rule is on for the detailed routes and off for the antenna repair's
# incremental global routes (flow/clock_rule.tcl).
clock_rule_on $block
detailed_route -output_drc $report_dir/${output_stage}_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
puts "eco_route: detailed route ended with [detailed_route_num_drvs] violations"

# Count antenna violations, and those on the changed nets
proc antenna_nets {report} {
  check_antennas -report_file $report
  if {![file isfile $report]} {
    error "eco_route: check_antennas wrote no $report"
  }
  set handle [open $report]
  set nets [regexp -all -inline -line {^Net: (\S+)} [read $handle]]
  close $handle
  set names {}
  foreach {line name} $nets {
    lappend names $name
  }
  return $names
}

proc changed_violations {names} {
  set found {}
  foreach name $names {
    if {$name in $::changed_nets} {
      lappend found $name
    }
  }
  return $found
}

set violating [antenna_nets $report_dir/${output_stage}_antennas.rpt]
set changed_violating [changed_violations $violating]
puts "eco_route: [llength $violating] nets over the antenna ratio, [llength $changed_violating] of them changed"

# Repair the antennas and route again, one repair iteration and one route a round
# The router asks for one iteration a call on detailed routes. The base leaves its routing stage with
# its own antenna count, so the repair here reaches the base's leftovers as well as the change's nets.
for {set round 1} {$round <= 3 && [llength $violating]} {incr round} {
  if {[llength $changed_violating]} {
    puts "eco_route: changed nets over the ratio: [join $changed_violating {, }]"
  }
  clock_rule_off $block
  set diodes [repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30]
  clock_rule_on $block
  if {!$diodes} {
    break
  }
  if {[keep_clock_guides]} {
    clock_guides_restore $block $flow_dir/clock_guides.tcl
  }
  detailed_route -output_drc $report_dir/${output_stage}_drc.rpt -droute_end_iter 20 -verbose 1
  puts "eco_route: detailed route after antenna round $round ended with [detailed_route_num_drvs] violations"
  set violating [antenna_nets $report_dir/${output_stage}_antennas.rpt]
  set changed_violating [changed_violations $violating]
  puts "eco_route: after round $round [llength $violating] nets over the antenna ratio, [llength $changed_violating] of them changed"
}

global_connect
write_stage $output_stage
puts "eco_route: done in [expr {[clock seconds] - $start}] s"
