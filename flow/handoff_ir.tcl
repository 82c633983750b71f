# Eulytite-DPP hand-off static IR drop
source $::env(FLOW_SCRIPTS)/handoff_setup.tcl

# Power at the typical corner, with parasitics extracted at nominal RC
set corner tt_025C_1v80
set supply 1.80
suppress_message STA 1010
read_level $corner
set ::clock_tree_built 1
foreach sdc [mode_sdc func] {
  read_sdc $sdc
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_dir/[dict get $corner_rules $corner]

# Toggle every data input in a tenth of its clock's cycles, and let the timer carry that inward
set input_activity 0.1
set_power_activity -input -activity $input_activity -duty 0.5
set scene [sta::cmd_scene]
set logic_power [lindex [sta::design_power $scene] 3]

# Count each SRAM at its typical view's power plus the specification's 6 mW
set macro_extra 0.006
set macro_power 0.0
set macro_count 0
foreach macro [get_cells -filter "ref_name =~ sky130_sram_*" *] {
  set power [expr {[lindex [sta::instance_power $macro $scene] 3] + $macro_extra}]
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $macro] getName] -power $power
  set macro_power [expr {$macro_power + $power}]
  incr macro_count
}
if {$macro_count != 10} {
  error "handoff: found $macro_count SRAMs, expected 10"
}
set total_power [expr {$logic_power + $macro_count * $macro_extra}]
puts [format "handoff: %.1f mW at %s, the SRAMs %.1f mW of it" [expr {$total_power * 1e3}] $corner \
  [expr {$macro_power * 1e3}]]

# Feed each rail at its pins on their top layer alone
# PSM feeds a net at every pin shape it has, the ring's met4 sides too. The sign-off's IR check feeds
# it over its pins on their highest layer, so the other pins are removed in this session, which
# writes no database.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach net {VPWR VGND} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "handoff: $net has no block pin"
  }
  set top 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  set kept 0
  foreach bpin [$bterm getBPins] {
    set level_found [[[lindex [$bpin getBoxes] 0] getTechLayer] getRoutingLevel]
    if {$level_found != $top} {
      odb::dbBPin_destroy $bpin
    } else {
      incr kept
    }
  }
  set top_layer($net) [[$tech findRoutingLayer $top] getName]
  set feed_count($net) $kept
  puts "handoff: $net fed at $kept pins on $top_layer($net)"
}

# Solve each rail and find its worst node
foreach net {VPWR VGND} {
  set voltages $out_dir/reports/ir_$net.voltage.csv
  tee -file $out_dir/reports/ir_$net.solve.log "analyze_power_grid -net $net -voltage_file $voltages"
  set handle [open $voltages]
  gets $handle
  set worst_drop -1.0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VPWR" ? $supply - $voltage : $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list [string map {\\ ""} $instance] $terminal $layer $x $y]
    }
  }
  close $handle
  file delete $voltages
  if {$worst_drop < 0.0} {
    error "handoff: $voltages holds no node"
  }
  set handle [open $out_dir/reports/ir_$net.solve.log]
  set solver_lines [split [string trim [read $handle]] \n]
  close $handle
  file delete $out_dir/reports/ir_$net.solve.log

  # Write the report
  set sources [list \
    "Power: $corner cells and SRAM views, parasitics extracted at nominal RC" \
    "Constraints: [join [mode_sdc func] {, }]" \
    [format "Activity: vectorless, every data input toggling in %.0f%% of its clock's cycles" [expr {$input_activity * 100}]] \
    [format "SRAMs: their typical view's power plus %.0f mW each, %.1f mW for the ten" [expr {$macro_extra * 1e3}] \
      [expr {$macro_power * 1e3}]] \
    "Feed: the net's $feed_count($net) pin shapes on $top_layer($net), its top layer" \
    "Estimate: the SRAM power rests on their typical-only Liberty view and the specification's 6 mW."]
  set handle [open_report $out_dir/reports/ir_$net.rpt "static IR drop of $net at $corner" $sources]
  puts $handle [format "Total power            %.1f mW" [expr {$total_power * 1e3}]]
  puts $handle [format "Worst drop             %.2f mV, %.3f%% of %.2f V" [expr {$worst_drop * 1e3}] \
    [expr {100.0 * $worst_drop / $supply}] $supply]
  puts $handle [format "Worst node             %s/%s on %s at %s %s um" {*}$worst]
  puts $handle ""
  puts $handle "Solver report"
  puts $handle [join $solver_lines \n]
  close $handle
  puts [format "handoff: %s worst drop %.2f mV (%.3f%%) at %s/%s" $net [expr {$worst_drop * 1e3}] \
    [expr {100.0 * $worst_drop / $supply}] [lindex $worst 0] [lindex $worst 1]]
}
