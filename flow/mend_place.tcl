# Eulytite-DPP HOST_OWN write mend, placement
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/clock_rule.tcl
set start [clock seconds]
file mkdir $flow_dir/reports

read_stage $::env(MEND_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_route_adjustments

# Open the global routes for change
# The clock's double-width rule is off for the incremental global route (flow/clock_rule.tcl).
clock_rule_off $block
global_route -start_incremental

# Find instances and nets by their RTL names
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "mend: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "mend: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {($x + [$master getWidth] / 2.0) / $::dbu}] [expr {($y + [$master getHeight] / 2.0) / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_diode {inst} {
  return [string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

# Take a register's output from the copy driven nearest to where it is used
# Repair and the timing ECO rounds have buffered the long nets, and every buffer's output carries
# the same value. A buf_4 beside the driver of the copy whose driver lies nearest takes the value and
# drives a net of its own, which the repair below may buffer, so the copy's net gains one pin beside its
# driver and keeps its length when it is routed again. An sdfxtp_1 output routed again to a new cell
# 40 um away, or a repair buffer's net with a new pin at its far end, misses the slew limit at ss.
set tap_count 0
set taps_of [dict create]
proc register_output {name near} {
  if {[dict exists $::taps_of $name]} {
    return [dict get $::taps_of $name]
  }
  set net [[[find_inst $name] findITerm Q] getNet]
  set best_net $net
  set best_distance 1e9
  set best_place {}
  set frontier [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $frontier]} {
    set next {}
    foreach copy $frontier {
      foreach iterm [$copy getITerms] {
        set inst [$iterm getInst]
        if {[is_diode $inst]} {
          continue
        }
        set place [location $inst]
        if {[$iterm isOutputSignal] && [distance $place $near] < $best_distance} {
          set best_distance [distance $place $near]
          set best_net $copy
          set best_place $place
        }
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          set out [[$inst findITerm X] getNet]
          if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
            dict set seen [$out getName] 1
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  incr ::tap_count
  set tap [add_cell buf_4 "mend_tap_$::tap_count" [list A $best_net] $best_place]
  dict set ::taps [$tap getName] 1
  dict set ::taps_of $name [[$tap findITerm X] getNet]
  return [[$tap findITerm X] getNet]
}

# Add a cell, its inputs on existing nets and its output on a new net of its own name
set new_cells {}
set new_net_names [dict create]
set taps [dict create]
proc add_cell {type name inputs place} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$type]
  if {$master eq "NULL"} {
    error "mend: no cell $type"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set out_pin [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
  set net [odb::dbNet_create $::block "${name}_out"]
  dict set ::new_net_names "${name}_out" 1
  [$inst findITerm $out_pin] connect $net
  $inst setLocation [expr {round([lindex $place 0] * $::dbu)}] [expr {round([lindex $place 1] * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc output_net {inst} {
  set iterm [$inst findITerm X]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Y]
  }
  return [$iterm getNet]
}

# Give the registers that synthesis left unnamed the names of the mended netlist
# Synthesis numbers them in order, so the mended RTL's netlist names most of them differently.
# scripts/register_names.py pairs them by clock, fan-in and fan-out; they are renamed in two passes,
# since the old and new names overlap, and logic cells that carry a new name are renamed first.
set handle [open $::env(MEND_NAMES)]
set renames [split [string trim [read $handle]] "\n"]
close $handle
foreach line $renames {
  lassign $line old_name new_name
  if {![[find_inst $old_name] rename "mend_renaming$old_name"]} {
    error "mend: cannot rename $old_name"
  }
}
foreach line $renames {
  lassign $line old_name new_name
  set other [$block findInst $new_name]
  if {$other ne "NULL" && ![$other rename "mend_cell$new_name"]} {
    error "mend: cannot rename $new_name out of the way"
  }
}
foreach line $renames {
  lassign $line old_name new_name
  if {![[find_inst "mend_renaming$old_name"] rename $new_name]} {
    error "mend: cannot rename $old_name to $new_name"
  }
}
puts "mend: [llength $renames] unnamed registers renamed"

# Find the registers whose next state changes
# Only request_taken and port_ack change: each takes an AND with the inverted wait on top of its old
# next state, which the RTL writes that way, so the patch equals the mended RTL in every state.
# register_cycle holds the register file's one-hot state bit of the register cycle (synthesis log).
set taken_reg [find_inst u_regfile.request_taken_reg]
set ack_reg [find_inst port_ack_reg]
set register_reg [find_inst u_regfile.register_cycle_reg]
set fsm_place [location $register_reg]
foreach reg [list $taken_reg $ack_reg] {
  set old_d($reg) [pin_net $reg D]
}
puts [format "mend: register cycle, request and acknowledge registers near %.1f, %.1f um" {*}$fsm_place]

# Swaps of each channel under way: one waiting for a running job, or one from the solver this cycle
# swap_busy[c] = |swap_pending | (swap_request[c] & ~host_took & ~host_own[c]), then masked by the
# written HOST_OWN bit c (mem_wdata[8 + c] holds access_wdata[8 + c]).
set solver_place [location [find_inst {u_solver.swap_request[0]_reg}]]
set channel_busy {}
for {set c 0} {$c < 4} {incr c} {
  set pending {}
  set sum_x 0.0
  set sum_y 0.0
  for {set q 0} {$q < 8} {incr q} {
    set name "g_channel\[$c\].u_energy.swap_pending\[$q\]_reg"
    set reg [find_inst $name]
    lappend pending [register_output $name [location $reg]]
    lassign [location $reg] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set pending_place [list [expr {$sum_x / 8}] [expr {$sum_y / 8}]]
  set low [add_cell nor4_1 "mend_pending_low_$c" [list A [lindex $pending 0] B [lindex $pending 1] \
    C [lindex $pending 2] D [lindex $pending 3]] $pending_place]
  set high [add_cell nor4_1 "mend_pending_high_$c" [list A [lindex $pending 4] B [lindex $pending 5] \
    C [lindex $pending 6] D [lindex $pending 7]] $pending_place]
  set any [add_cell nand2_1 "mend_pending_$c" [list A [output_net $low] B [output_net $high]] $pending_place]
  set solver [add_cell nor3b_1 "mend_solver_swap_$c" [list \
    A [register_output u_solver.host_took_reg $solver_place] \
    B [register_output "host_own\[$c\]_reg" $solver_place] \
    C_N [register_output "u_solver.swap_request\[$c\]_reg" $solver_place]] $solver_place]
  lappend channel_busy [add_cell o21a_1 "mend_swap_busy_$c" [list A1 [output_net $any] A2 [output_net $solver] \
    B1 [register_output "mem_wdata\[[expr {8 + $c}]\]_reg" $fsm_place]] $fsm_place]
}
set busy [add_cell or4_1 mend_swap_busy [list A [output_net [lindex $channel_busy 0]] \
  B [output_net [lindex $channel_busy 1]] C [output_net [lindex $channel_busy 2]] \
  D [output_net [lindex $channel_busy 3]]] $fsm_place]

# Decode a write of CTRL (address 0x01) in the register cycle
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [register_output "u_regfile.access_addr\[$bit\]_reg" $fsm_place]
}
set high_zero [add_cell nor4_1 mend_address_high [list A [lindex $address 4] B [lindex $address 5] \
  C [lindex $address 6] D [lindex $address 7]] $fsm_place]
set low_zero [add_cell nor3_1 mend_address_low [list A [lindex $address 1] B [lindex $address 2] \
  C [lindex $address 3]] $fsm_place]
set ctrl_write [add_cell and4_1 mend_ctrl_write [list A [output_net $high_zero] B [output_net $low_zero] \
  C [lindex $address 0] D [register_output mem_we_reg $fsm_place]] $fsm_place]
set wait_n [add_cell nand3_1 mend_own_wait_n [list A [output_net $ctrl_write] \
  B [register_output u_regfile.register_cycle_reg $fsm_place] C [output_net $busy]] $fsm_place]

# Take the access again and hold the acknowledge while the write waits
# request_taken: D & ~wait; port_ack: D & (port_ack | ~wait)
set taken_d [add_cell and2_1 mend_taken_next [list A $old_d($taken_reg) B [output_net $wait_n]] \
  [location $taken_reg]]
set ack_d [add_cell o21a_1 mend_ack_next [list A1 [register_output port_ack_reg [location $ack_reg]] A2 [output_net $wait_n] \
  B1 $old_d($ack_reg)] [location $ack_reg]]
foreach {reg cell} [list $taken_reg $taken_d $ack_reg $ack_d] {
  set d [$reg findITerm D]
  $d disconnect
  $d connect [output_net $cell]
}
puts "mend: [llength $new_cells] cells added, $tap_count of them taps of register outputs"

# Place each new cell at the centre of the cells that it connects to
# On a net that the cell only joins as a load, only the net's driver counts. A tap stays beside
# the copy that it takes.
proc connected_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set whole [dict exists $::new_net_names [$net getName]]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![is_diode $cell] && ($whole || [$other isOutputSignal])} {
        lappend places [location $cell]
      }
    }
  }
  return $places
}

for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $taps [$inst getName]]} {
      continue
    }
    set places [connected_places $inst]
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set master [$inst getMaster]
    set x [expr {$sum_x / [llength $places] - [$master getWidth] / 2.0 / $dbu}]
    set y [expr {$sum_y / [llength $places] - [$master getHeight] / 2.0 / $dbu}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}

# Legalize the new cells, every other cell locked
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize
foreach inst $new_cells {
  puts [format "mend: %-22s %-26s %8.1f %8.1f" [$inst getName] [[$inst getMaster] getName] {*}[location $inst]]
}

# Repair slew, capacitance and wire length on the new nets alone
# Every other cell and net is kept as routed; the buffers that repair adds join the new cells. The
# new nets run through the crowded band north of the histogram SRAMs, where routes detour to twice
# the distance between their pins, so no new net is left longer than 200 um.
set kept {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[lsearch -exact $new_cells $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set new_nets [dict create]
foreach inst $new_cells {
  dict set new_nets [[output_net $inst] getName] 1
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 200
foreach object $kept {
  $object setDoNotTouch 0
}
set repair_added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
    incr repair_added
  }
}
puts "mend: repair added $repair_added buffers"
if {$repair_added} {
  legalize
}

# Rip up every net that a new cell reaches
set changed_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $flow_dir/mend_nets.txt w]
puts $handle [join [lsort [dict keys $changed_nets]] "\n"]
close $handle
set handle [open $flow_dir/reports/mend_cells.txt w]
foreach inst $new_cells {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
puts "mend: [llength $new_cells] new cells in reports/mend_cells.txt, [dict size $changed_nets] nets to route again"

# Route the changed nets globally
global_route -end_incremental
dict for {name net} $changed_nets {
  if {![llength [$net getGuides]]} {
    error "mend: no route guide on $name"
  }
}

global_connect
write_stage mend_place

# Time the changed paths on global routes
estimate_parasitics -global_routing
report_checks -path_delay max -through [get_pins mend_own_wait_n/Y] -format full_clock_expanded -digits 3
report_checks -path_delay min -through [get_pins mend_own_wait_n/Y] -format full_clock_expanded -digits 3
report_worst_slack -max
report_worst_slack -min
puts "mend: done in [expr {[clock seconds] - $start}] s"
