# Eulytite-DPP timing ECO on the routed database
# Reads the repair stage's routed database and its extracted parasitics, repairs slew and capacitance,
# setup at the slow corner and hold at the slow, typical and fast corners in both modes, legalizes
# only the new and changed cells, and routes again only the nets whose pins changed or moved. The
# upper clock nets keep their wires; the clock tree is not changed.
# The repair stage's timing repair (ROUTE_REPAIR_TIMING) did this on a database whose upper clock nets
# were being routed again too, with 1,715 changed cells, and its detailed route did not converge
# (runs/closure.rst). This stage comes after those nets are routed, and its repairs are bounded:
# ROUTE_ECO_SETUP_TNS is the percentage of failing setup endpoints that it repairs, and
# ROUTE_ECO_HOLD_MARGIN and ROUTE_ECO_SETUP_MARGIN its margins in ns.
source $::env(FLOW_SCRIPTS)/setup.tcl
# A typical scene beside the flow's slow and fast ones, since sign-off judges hold at tt too
# (the release run's worst hold was at tt: -0.313 ns, against -0.264 at ss and -0.243 at ff).
# Its library is read before the scenes are made.
set typ_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $typ_lib
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/clock_rule.tcl
set eco_in $::env(ROUTE_ECO_INPUT)
# The output stage: route_eco, or route_eco2 (route_eco3) for the second (third) round,
# ROUTE_ECO_ROUNDS = 2 (3), which reads the previous round's database after its clock reroute
set eco_out [expr {[info exists ::env(ROUTE_ECO_OUTPUT)] ? $::env(ROUTE_ECO_OUTPUT) : "route_eco"}]
read_stage $eco_in
define_scene typ -mode [sta::cmd_mode] -liberty [list sky130_fd_sc_hd__tt_025C_1v80 {*}$macro_lib_names]
set scenes {slow typ fast}
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_route_adjustments
set block [ord::get_db_block]
set report_dir $flow_dir/reports

# Read the parasitics extracted from the input database in sessions of their own
# Extraction in the session that writes a database rewrites its wires (DRT-1010, runs/closure.rst).
foreach scene $scenes {
  set spef $flow_dir/${eco_in}_$scene.spef
  if {![file isfile $spef]} {
    error "route_eco: no parasitics $spef"
  }
  read_spef -corner $scene $spef
}

proc eco_summary {label} {
  foreach scene $::scenes {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      set ends [find_timing_paths -path_delay $side -scenes $scene -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
      puts [format "route_eco: %s %s %-5s WNS %.3f ns, %d failing endpoints" $label $scene $check $wns [llength $ends]]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $::report_dir/${::eco_out}_${label}_electrical.rpt
  set count 0
  set handle [open $::report_dir/${::eco_out}_${label}_electrical.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  close $handle
  puts "route_eco: $label $count slew, capacitance and fanout violations at slow"
}
eco_summary before

# Note each cell's master, place and connections before the repair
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

# Repair on the extracted parasitics
# The changed nets are timed on their global routes until they are routed again.
# The clock tree stays as it is: every clock net and the buffers and inverters that drive them are
# kept from the repair, and released again before routing. The clock gates are not: their enable
# nets may be buffered, and a buffer can't go before a kept load (RSZ-3006). Their masters are kept
# from resizing instead, and the setup repair clones no gate, since a clock gate's enable check is
# one of its endpoints.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![string match *dlclkp* [[$inst getMaster] getName]]} {
      dict set clock_cells [$inst getName] $inst
    }
  }
}
set_dont_use {sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*}
set clock_cells [dict values $clock_cells]
foreach object [concat $clock_nets $clock_cells] {
  $object setDoNotTouch 1
}
puts "route_eco: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells kept from the repair"
clock_rule_off $block
global_route -start_incremental
# Buffers along the detours of the nets that miss a slew or capacitance limit in the extracted
# parasitics (ROUTE_ECO_DETOUR_PITCH, in um; 0 leaves them to repair_design alone), ahead of
# repair_design, which buffers along the pins' Steiner tree across the SRAMs (flow/detour_buffers.tcl)
set detour_pitch [expr {[info exists ::env(ROUTE_ECO_DETOUR_PITCH)] ? $::env(ROUTE_ECO_DETOUR_PITCH) : 0}]
set detour_added {}
if {$detour_pitch > 0} {
  source $::env(FLOW_SCRIPTS)/detour_buffers.tcl
  set detour_added [detour_buffers $block slow $detour_pitch sky130_fd_sc_hd__buf_8 ${eco_out}_detour_ \
    $report_dir/${eco_out}_detour_violators.rpt]
}
repair_design -slew_margin 0 -cap_margin 0
# The scan enable's nets with its case analysis lifted, since repair_design passes over a constant net
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 0 -cap_margin 0
set_case_analysis 0 [get_ports scan_en]
# Drivers of the misses that repair_design leaves, sized up on the extracted parasitics
# (ROUTE_ECO_UPSIZE = 1, flow/detour_buffers.tcl)
if {[info exists ::env(ROUTE_ECO_UPSIZE)] && $::env(ROUTE_ECO_UPSIZE)} {
  if {[info procs upsize_slew_drivers] eq ""} {
    source $::env(FLOW_SCRIPTS)/detour_buffers.tcl
  }
  upsize_slew_drivers $block slow $report_dir/${eco_out}_upsize_violators.rpt
}
# With detour buffers in, the setup repair removes no buffer, since removing one of them brings the
# slew miss back
set removal [expr {[llength $detour_added] > 0 ? "-skip_buffer_removal" : ""}]
repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -repair_tns $::env(ROUTE_ECO_SETUP_TNS) -skip_gate_cloning {*}$removal -verbose
repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -verbose
# Hold on the shift paths too, with the enable left free: functional mode holds scan_en low, which
# hides each flop's path from its neighbour in the chain
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

foreach object [concat $clock_nets $clock_cells] {
  $object setDoNotTouch 0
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
# No padding here: the tie cells are locked where the placement stage put them, and the repair adds none.
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set changed_cells 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed_cells
  # A new, resized or moved cell has all its nets routed again; a cell whose only change is a pin's
  # connection (a buffer put before it, or a pin swap) has the nets of that pin, old and new.
  set now [cell_state $inst]
  set whole [expr {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $now 0 2]}]
  set old_pins [expr {$whole ? {} : [lindex [dict get $before $name] 3]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set old_name [expr {$whole ? "" : [dict get $old_pins $pin]}]
    set new_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {!$whole && $old_name eq $new_name} {
      continue
    }
    foreach name [list $old_name $new_name] {
      if {$name eq ""} {
        continue
      }
      set changed [$block findNet $name]
      if {$changed ne "NULL" && ![$changed isSpecial]} {
        dict set changed_nets $name $changed
      }
    }
  }
}
set removed_cells 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
# The tree is frozen here: no repair may touch an upper clock net
foreach net [clock_rule_nets $block] {
  if {[dict exists $changed_nets [$net getName]]} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [cell_state [$iterm getInst]]} {
        puts "route_eco: changed on [$net getName]: $name [expr {[dict exists $before $name] ? [dict get $before $name] : {new}}] -> [cell_state [$iterm getInst]]"
      }
    }
    error "route_eco: the repair changed a pin of the upper clock net [$net getName]"
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_eco: $changed_cells cells added, resized or moved, $removed_cells removed, [dict size $changed_nets] nets to route again"
set handle [open $report_dir/${eco_out}_changes.txt w]
puts $handle "changed_cells $changed_cells"
puts $handle "removed_cells $removed_cells"
puts $handle "rerouted_nets [dict size $changed_nets]"
close $handle

# Route the changed nets
# Congestion marks on the new guides stop the detailed router (DRT-0352); they are taken off, as in
# the repair stage, and the detailed router's own check judges the wires.
global_route -end_incremental -congestion_report_file $report_dir/${eco_out}_congestion.rpt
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
puts "route_eco: congestion marks taken off the guides of $unmarked nets"
if {[keep_clock_guides]} {
  clock_guides_restore $block $flow_dir/clock_guides.tcl
}
clock_rule_on $block
# Each round's markers are written, so that a route that does not converge shows where it stands
# ROUTE_ECO_DRT_ITERATIONS (20 when unset) bounds its rounds; a test run with one round shows the
# check below failing on a route that has not converged.
set drt_iterations [expr {[info exists ::env(ROUTE_ECO_DRT_ITERATIONS)] ? $::env(ROUTE_ECO_DRT_ITERATIONS) : 20}]
detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -drc_report_iter_step 1 -droute_end_iter $drt_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "route_eco: detailed route ended with $violations violations"
if {$violations > 0} {
  error "route_eco: $violations router violations left"
}

# Repair the antennas of the rerouted nets, one round a detailed route
for {set round 1} {$round <= 3} {incr round} {
  clock_rule_off $block
  if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30]} {
    clock_rule_on $block
    break
  }
  if {[keep_clock_guides]} {
    clock_guides_restore $block $flow_dir/clock_guides.tcl
  }
  clock_rule_on $block
  detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -droute_end_iter 20 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route_eco: detailed route after antenna round $round ended with $violations violations"
  if {$violations > 0} {
    error "route_eco: $violations router violations left after antenna round $round"
  }
}
check_antennas -report_file $report_dir/${eco_out}_antennas.rpt
global_connect
write_stage $eco_out

# Report the repaired timing on fresh extraction, after the database is written
foreach {scene rc} {slow max typ nom fast min} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $flow_dir/${eco_out}_$scene.spef
}
foreach scene $scenes {
  read_spef -corner $scene $flow_dir/${eco_out}_$scene.spef
}
eco_summary after
set report_stage $eco_out
source scripts/clock_report.tcl
source $::env(FLOW_SCRIPTS)/timing_report.tcl
report_corners $report_stage
puts "route_eco: done"
