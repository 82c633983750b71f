# Eulytite-DPP repair on the routed database
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/clock_rule.tcl
# The input and output stages: the antenna stage's database by default, or the timing ECO's, whose
# detailed route leaves upper clock nets open in the same way (runs/closure.rst)
set repair_in [expr {[info exists ::env(ROUTE_REPAIR_INPUT)] ? $::env(ROUTE_REPAIR_INPUT) : "route"}]
set repair_out [expr {[info exists ::env(ROUTE_REPAIR_OUTPUT)] ? $::env(ROUTE_REPAIR_OUTPUT) : "route_repair"}]
read_stage $repair_in
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_route_adjustments
set block [ord::get_db_block]
set report_dir $flow_dir/reports

# Read the routed parasitics that the routing stage extracted after writing its database
# Extraction here, in the session that writes the repaired database, left wires with non-orthogonal
# segments in it, on which the detailed router stopped (DRT-1010).
foreach scene {slow fast} {
  read_spef -corner $scene $flow_dir/${repair_in}_$scene.spef
}
set report_stage ${repair_out}_before
source $::env(FLOW_SCRIPTS)/timing_report.tcl
report_corners $report_stage

# Note each cell's master and place before the repair,
# and its connections, since a pin swap changes only these.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Repair slew, capacitance, setup and hold on the extracted parasitics
# The changed nets are timed on their global routes until they are routed again.
# ROUTE_REPAIR_TIMING = 0 (the default) leaves the repair out. In the release run the repair changed
# 1,715 cells and sent 3,367 nets to be routed again, and the detailed route that followed stood at
# 5,084 violations after eight rounds (runs/closure.rst). The stage then only routes the upper clock
# nets again whole and repairs antennas.
clock_rule_off $block
global_route -start_incremental
if {[info exists ::env(ROUTE_REPAIR_TIMING)] && $::env(ROUTE_REPAIR_TIMING)} {
  repair_design -slew_margin 0 -cap_margin 0
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.02 -verbose

  # Repair hold on the scan paths too, with the enable left free
  # Functional mode holds scan_en low, which hides the shift paths from each flop's neighbour.
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.02 -verbose
  set_case_analysis 0 [get_ports scan_en]
} else {
  puts "route_repair: timing repair left out (ROUTE_REPAIR_TIMING = 0)"
}

# Legalize the new and resized cells around the others, which stay where they are
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Remove the wires of every net whose pins changed or moved
set changed_cells 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
# Route the clock's upper nets again too, whole, and every net that the extraction found open
# In the routed database they carry wires of both widths, since the antenna stage routes with the
# double-width rule off. Partly ripped up by the detailed router below, ten of them lost their
# connectivity in its third round (DRT-0206), with the rule off and with it on; routed whole from their
# guides, as in the detailed routing stage, they converged. The antenna stage's detailed routes also
# leave some upper clock nets open without counting a violation (11 in the release run); the make
# step lists the nets whose extracted resistor network is in pieces (scripts/spef_opens.py).
# ROUTE_REPAIR_CLOCKS = all routes all upper clock nets again; open routes only the open nets, since
# rerouted whole among the routed signals the upper clock nets took more met1 and met2 (runs/closure.rst).
set handle [open $report_dir/${repair_in}_opens.txt]
set open_nets [split [string trim [read $handle]] "\n"]
close $handle
set reroute {}
foreach name $open_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_repair: no net $name from ${repair_in}_opens.txt"
  }
  lappend reroute $net
}
if {$::env(ROUTE_REPAIR_CLOCKS) eq "all"} {
  lappend reroute {*}[clock_rule_nets $block]
} elseif {$::env(ROUTE_REPAIR_CLOCKS) ne "open"} {
  error "route_repair: ROUTE_REPAIR_CLOCKS is $::env(ROUTE_REPAIR_CLOCKS), not all or open"
}
set clock_rerouted 0
foreach net $reroute {
  if {![dict exists $changed_nets [$net getName]]} {
    dict set changed_nets [$net getName] $net
    incr clock_rerouted
  }
}
puts "route_repair: [llength $open_nets] open nets, [llength $reroute] nets to route again whole (ROUTE_REPAIR_CLOCKS = $::env(ROUTE_REPAIR_CLOCKS)), $clock_rerouted of them unchanged"
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set removed_cells 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
puts "route_repair: $changed_cells cells added, resized or moved, $removed_cells removed, [dict size $changed_nets] nets to route again"

# Route the changed nets
# The incremental route can mark guides congested, and the detailed router then refuses to start
# (DRT-0352). The marks are taken off, and the detailed router's own check judges the wires.
global_route -end_incremental -congestion_report_file $report_dir/${repair_out}_congestion.rpt
set unmarked 0
foreach net [$block getNets] {
  set guides {}
  set congested 0
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] [$guide isConnectedToTerm]]
    if {[$guide isCongested]} {
      set congested 1
    }
  }
  if {!$congested} {
    continue
  }
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer box jumper to_term
    set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $to_term
  }
  incr unmarked
}
puts "route_repair: congestion marks taken off the guides of $unmarked nets"
# Route the upper clock nets from the guides that the detailed route followed (flow/clock_rule.tcl)
if {[keep_clock_guides]} {
  if {[keep_clock_guides]} {
    clock_guides_restore $block $flow_dir/clock_guides.tcl
  }
}
clock_rule_on $block
detailed_route -output_drc $report_dir/${repair_out}_drc.rpt -droute_end_iter 20 -verbose 1
set violations [detailed_route_num_drvs]
puts "route_repair: detailed route ended with $violations violations"

# Repair the antennas of the rerouted nets
# The router asks for one iteration a call on detailed routes, so each round is one call and one route.
for {set round 1} {$round <= 3} {incr round} {
  clock_rule_off $block
  if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30]} {
    clock_rule_on $block
    break
  }
  clock_guides_restore $block $flow_dir/clock_guides.tcl
  clock_rule_on $block
  detailed_route -output_drc $report_dir/${repair_out}_drc.rpt -droute_end_iter 20 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route_repair: detailed route after antenna round $round ended with $violations violations"
}
check_antennas -report_file $report_dir/${repair_out}_antennas.rpt
global_connect
write_stage $repair_out

# Report the repaired timing on fresh extraction
# The session's extraction corner is already defined, so the rules are read here directly.
foreach {scene rc} {slow max fast min} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $flow_dir/${repair_out}_$scene.spef
}
foreach scene {slow fast} {
  read_spef -corner $scene $flow_dir/${repair_out}_$scene.spef
}
set report_stage $repair_out
source scripts/clock_report.tcl
source $::env(FLOW_SCRIPTS)/timing_report.tcl
report_corners $report_stage
