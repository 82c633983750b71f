# Eulytite-DPP late change what-if
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

# Run on four threads, since this report may run beside a flow stage
set_thread_count 4
set start [clock seconds]

# Remove the last report, so that a failed run leaves none behind
set out_dir $::env(WHATIF_DIR)
set report $out_dir/whatif.rpt
file mkdir $out_dir
file delete $report

# Check the inputs
set database $::env(WHATIF_DB)
if {![file isfile $database]} {
  error "whatif: no database $database"
}
# The parasitics come as one file a scene, NAME_slow.spef and NAME_fast.spef
if {[info exists ::env(WHATIF_SPEF)] && $::env(WHATIF_SPEF) ne ""} {
  set spef [file rootname $::env(WHATIF_SPEF)]
  if {![file isfile ${spef}_slow.spef] || ![file isfile ${spef}_fast.spef]} {
    error "whatif: no parasitics files ${spef}_slow.spef and ${spef}_fast.spef"
  }
} else {
  set spef [file rootname $database]
}

# Read the base database
# It is only read. The pin moves below stay in this session and no database is written.
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "whatif: read $database"

# Read the functional constraints with the tree built
# Silence the warning that clk and cfg_clk share no period, since set_max_delay bounds every crossing.
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
if {![info exists clk_outside]} {
  error "whatif: $func_sdc sets no clk_outside reference for the clk port budgets"
}

# Load the base parasitics, extracted beside the database or estimated from placement
if {[file isfile ${spef}_slow.spef] && [file isfile ${spef}_fast.spef]} {
  foreach scene {slow fast} {
    read_spef -corner $scene ${spef}_$scene.spef
  }
  set base_parasitics "read from ${spef}_slow.spef and ${spef}_fast.spef"
} else {
  estimate_parasitics -placement
  set base_parasitics "estimated from placement, no ${spef}_slow.spef"
}
puts "whatif: base parasitics $base_parasitics"

# Find the port groups, failing on any pattern that matches nothing
proc port_group {patterns} {
  set ports {}
  foreach pattern $patterns {
    if {[catch {get_ports -quiet $pattern} found] || ![llength $found]} {
      error "whatif: no port matches $pattern"
    }
    lappend ports {*}$found
  }
  return $ports
}
set groups [dict create \
  adc [port_group {adc_data[*] adc_or[*]}] \
  evt_ready [port_group evt_ready] \
  evt_out [port_group {evt_valid evt_data[*]}]]
set stream_ports [concat [dict get $groups evt_ready] [dict get $groups evt_out]]
set stream_names [lmap port $stream_ports {get_full_name $port}]

# Measure a pin's centre and a port's first cell in microns
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc iterm_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find each stream pin's first cell: the driver of an output, the nearest load of the input
set first_cell {}
set old_place {}
foreach name $stream_names {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set pin [pin_centre $bterm]
  set chosen ""
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      if {[$iterm isOutputSignal]} {
        set chosen $iterm
      }
    } elseif {$chosen eq "" || [manhattan $pin [iterm_centre $iterm]] < [manhattan $pin [iterm_centre $chosen]]} {
      set chosen $iterm
    }
  }
  if {$chosen eq ""} {
    error "whatif: $name reaches no cell"
  }
  dict set first_cell $name $chosen
  dict set old_place $name $pin
}

# Free the stream pins and record where every other pin is
set other_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $stream_names} {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus NONE
    }
  } else {
    dict set other_pins [$bterm getName] [pin_centre $bterm]
  }
}

# Find the corridor along the notch's west edge, the one soft blockage that reaches the core's north edge
set core [$block getCoreArea]
set corridor ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [[$blockage getBBox] yMax] >= [$core yMax]} {
    lappend corridor [$blockage getBBox]
  }
}
if {[llength $corridor] != 1} {
  error "whatif: [llength $corridor] soft blockages reach the north edge, expected the corridor alone"
}
set corridor_west [expr {[$corridor xMin] / double($dbu)}]
set corridor_east [expr {[$corridor xMax] / double($dbu)}]

# Place the stream pins on the north edge above the corridor
# The pin placer puts them on met2 tracks at its own spacing, nearest their cells, with the
# floorplan's 2 um pin length. Every other pin is FIRM and stays where it is.
set_pin_length -ver_length 2.0
set_io_pin_constraint -pin_names $stream_names -region [format "top:%.2f-%.2f" $corridor_west $corridor_east]
place_pins -hor_layers met3 -ver_layers met2

# Check that only the stream pins moved, and all onto the north edge above the corridor
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
dict for {name place} $other_pins {
  if {[pin_centre [$block findBTerm $name]] ne $place} {
    error "whatif: the pin placer moved $name"
  }
}
foreach name $stream_names {
  lassign [pin_centre [$block findBTerm $name]] x y
  if {$x < $corridor_west || $x > $corridor_east || $die_top - $y > 2.0} {
    error [format "whatif: %s placed at %.2f %.2f, off the north edge above the corridor" $name $x $y]
  }
}
puts [format "whatif: %d stream pins on the north edge between %.2f and %.2f um" [llength $stream_names] $corridor_west $corridor_east]

# Annotate each moved pin's net as one wire of the new distance
# A second read_spef would replace the first instead of adding to it, and estimate_parasitics
# works on every net, so each moved net gets its own pi model and Elmore delay from the signal RC
# per micron that estimate_parasitics uses. Other cells on the net hang at the first cell's end.
set wire_table {}
set command_scene [sta::cmd_scene]
foreach port $stream_ports {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set first [dict get $first_cell $name]
  set length [manhattan [pin_centre $bterm] [iterm_centre $first]]
  set net [get_nets [[$bterm getNet] getName]]
  set cell_pins [get_pins -of_objects $net]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver ""
    foreach pin $cell_pins {
      if {[sta::sta_to_db_pin $pin] eq $first} {
        set driver [get_full_name $pin]
      }
    }
    if {$driver eq ""} {
      error "whatif: the timer finds no driver of $name"
    }
    set loads [list $name]
  } else {
    set driver $name
    set loads [lmap pin $cell_pins {get_full_name $pin}]
  }
  foreach scene_name {slow fast} {
    set scene [sta::find_scene $scene_name]
    sta::set_cmd_scene $scene
    set resistance [expr {[est::wire_signal_resistance $scene] * $length * 1e-6}]
    set capacitance [expr {[est::wire_signal_capacitance $scene] * $length * 1e-6}]
    set half [sta::capacitance_sta_ui [expr {$capacitance / 2}]]
    sta::set_pi_model $driver $half [sta::resistance_sta_ui $resistance] $half
    set elmore [expr {$resistance * ($capacitance / 2 + [$net pin_capacitance $scene max])}]
    foreach load $loads {
      sta::set_elmore $driver $load [sta::time_sta_ui $elmore]
    }
  }
  dict set wire_table $name [list $driver $loads $length $resistance $capacitance $elmore]
}
sta::set_cmd_scene $command_scene
puts "whatif: annotated [dict size $wire_table] moved nets"

# Tighten the budgets to the late change's, from the SDC's own clock and mean-arrival reference
# Only -max changes. The -min budgets stay as the SDC sets them.
set budgets {adc {input 5.3 6.7} evt_ready {input 4.7 6.7} evt_out {output 4.7 6.7}}
dict for {group budget} $budgets {
  lassign $budget direction base late
  set_${direction}_delay {*}$clk_outside -max $late [dict get $groups $group]
}
puts "whatif: budgets of 6.7 ns on the ADC bus and the event stream"

# Find the worst slack and the failing endpoints of each group, from its inputs or to its outputs
set path_ends {adc -from evt_ready -from evt_out -to}
set checks {setup max slow hold min fast}
set summary {}
foreach group [dict keys $groups] {
  foreach {check side scene} $checks {
    set paths [find_timing_paths [dict get $path_ends $group] [dict get $groups $group] -path_delay $side \
      -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "whatif: no $check path for $group at $scene"
    }
    set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
    set failing 0
    foreach path $paths {
      if {[$path slack] < 0.0} {
        incr failing
      }
    }
    dict set summary $group $check [list $worst $failing [llength $paths]]
    puts [format "whatif: %-9s %-5s at %-4s worst slack %7.3f ns, %d of %d endpoints fail" \
      $group $check $scene $worst $failing [llength $paths]]
  }
}

# Write the report
set handle [open $report w]
puts $handle "Eulytite-DPP late change what-if, generated by scripts/whatif_eco.tcl"
puts $handle ""
puts $handle "Database: $database (read only, not written)"
puts $handle "Parasitics of unmoved nets: $base_parasitics"
puts $handle "Setup at ss_100C_1v60 (scene slow), hold at ff_n40C_1v95 (scene fast), SRAMs at their typical view"
puts $handle ""
puts $handle "The event stream pins are placed by the pin placer on the north edge above the corridor, and"
puts $handle "no cell is added or moved. Their wires are estimated, not routed: each is one wire of the"
puts $handle "Manhattan distance from the new pin to its first cell, with the flow's signal RC per micron,"
puts $handle "annotated as a pi model and an Elmore delay. The late change itself may use buffers only,"
puts $handle "adding, resizing or moving at most 1,200 cells, with the clock tree frozen."
puts $handle ""
puts $handle [format "%-10s %-22s %-9s %-8s %-8s" group ports direction base late]
foreach {group ports} {adc "adc_data, adc_or" evt_ready evt_ready evt_out "evt_valid, evt_data"} {
  lassign [dict get $budgets $group] direction base late
  puts $handle [format "%-10s %-22s %-9s %-8s %-8s" $group $ports $direction "$base ns" "$late ns"]
}
puts $handle ""
puts $handle "Worst slack per group, and the endpoints that fail of all that the group reaches"
puts $handle [format "%-10s %10s %13s %10s %13s" group setup_ns failing hold_ns failing]
dict for {group found} $summary {
  lassign [dict get $found setup] setup_slack setup_failing setup_count
  lassign [dict get $found hold] hold_slack hold_failing hold_count
  puts $handle [format "%-10s %10.3f %13s %10.3f %13s" $group $setup_slack "$setup_failing of $setup_count" \
    $hold_slack "$hold_failing of $hold_count"]
}
puts $handle ""
set signal_r [expr {[est::wire_signal_resistance [sta::find_scene slow]] * 1e-6}]
set signal_c [expr {[est::wire_signal_capacitance [sta::find_scene slow]] * 1e9}]
puts $handle [format "Moved pins, their first cells and the estimated wires between them (%.3f ohm and %.3f fF per um)" \
  $signal_r $signal_c]
puts $handle "Distances are from the pin's centre to the cell's pin, before and after the move. The slew is the"
puts $handle "worst at the wire's far end over both scenes."
puts $handle [format "%-12s %8s %8s  %-10s %-24s %8s %8s %8s %8s %6s %6s %7s" pin x_um y_um cell master cell_x cell_y \
  old_um new_um R_ohm C_fF slew_ns]
foreach name $stream_names {
  lassign [dict get $wire_table $name] driver loads length resistance capacitance elmore
  set bterm [$block findBTerm $name]
  set first [dict get $first_cell $name]
  set inst [$first getInst]
  lassign [pin_centre $bterm] x y
  lassign [iterm_centre $first] cell_x cell_y
  set old_length [manhattan [dict get $old_place $name] [list $cell_x $cell_y]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set far [get_ports $name]
  } else {
    set far [get_pins [lindex $loads 0]]
  }
  set slew [expr {max([get_property $far slew_max_rise], [get_property $far slew_max_fall])}]
  puts $handle [format "%-12s %8.2f %8.2f  %-10s %-24s %8.2f %8.2f %8.1f %8.1f %6.0f %6.1f %7.3f" $name $x $y \
    [$inst getName] [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] $cell_x $cell_y \
    $old_length $length $resistance [expr {$capacitance * 1e15}] $slew]
}
close $handle

# Append the three worst paths of each group in full
proc heading {report text} {
  set handle [open $report a]
  puts $handle "\n$text"
  close $handle
}

foreach group [dict keys $groups] {
  foreach {check side scene} $checks {
    heading $report "Three worst $check paths of $group at $scene"
    report_checks [dict get $path_ends $group] [dict get $groups $group] \
      -path_delay $side -scenes $scene -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 3 >> $report
  }
}

puts "whatif: wrote $report"
puts "whatif: done in [expr {[clock seconds] - $start}] s"
