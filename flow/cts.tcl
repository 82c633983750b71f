# Eulytite-DPP clock trees
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
read_stage place
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Split clock inverters to their loads
repair_clock_inverters

# Take the SRAM clock pins off the clock net
# The tree builder would put them with the clock gates on a macro tree of their own and balance
# that against the registers by estimate. They go onto the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# Build the trees of clk and cfg_clk
# The trees get no non-default rule, since timing repair stops with ODB-0445 on one.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets

# Remove the tree builder's delay buffers
# Its latency balancing misjudges the gated branches by up to 1.5 ns at the slow corner, and cannot
# be turned off; the branches are balanced below on timed arrivals instead.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
}
puts "cts: removed $removed delay buffers"

# Drive the clock from a buffer beside its pin
# The port's driver would otherwise charge the whole wire to the root, which cost 1 ns at the slow corner.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMax] / double($dbu) + 40.0}]
insert_buffer -net clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clk_port_buffer \
  -net_name clk_port_net -location [list $pin_x $pin_y]
set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
puts "cts: clk drives [$port_buffer getName]"

# Find the leaf nets of the ungated tree, below the port buffer and no clock gate
proc ungated_leaves {net} {
  set leaves {}
  set drives_flop 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *clkbuf* $master]} {
      # Dummy loads of the tree builder drive nothing
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[ungated_leaves $output]
      }
    } elseif {[string match *dfxtp* $master]} {
      set drives_flop 1
    }
  }
  if {$drives_flop} {
    lappend leaves $net
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest ungated leaf
set leaves [ungated_leaves [[$port_buffer findITerm X] getNet]]
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance inf
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  $iterm connect $nearest
  puts [format "cts: %s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$nearest getName] [expr {$nearest_distance / $dbu}]]
}

# Time the tree
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# Measure the late arrival of each clk sink's active edge at the slow corner, by leaf net
# The SRAMs launch read data on the falling edge, so their clock pins count that edge.
proc leaf_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock clk -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      set edge rise
    }
    set times [::clock_arrival::edges $vertex $edge max]
    if {[dict exists $times [list clk slow $edge]]} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend arrivals [[$iterm getNet] getName] [list $iterm [dict get $times [list clk slow $edge]]]
    }
  }
  return $arrivals
}

# Put one delay buffer in front of a group of pins on one net
set delay_count 0
proc insert_delay {iterms} {
  set name clkdelay_$::delay_count
  incr ::delay_count
  set buffer [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__clkbuf_4] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
}

# Find the clock net that a tree cell drives
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *clkbuf* $master]} {
    return [[$inst findITerm X] getNet]
  }
  if {[string match *sdlclkp* $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

# Collect the arrivals of the sinks below a net
proc subtree_times {net} {
  if {[dict exists $::subtree $net]} {
    return [dict get $::subtree $net]
  }
  set times {}
  if {[dict exists $::arrivals [$net getName]]} {
    foreach pair [dict get $::arrivals [$net getName]] {
      lappend times [lindex $pair 1]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [tree_output [$iterm getInst]]
    if {$output ne "NULL"} {
      lappend times {*}[subtree_times $output]
    }
  }
  dict set ::subtree $net $times
  return $times
}

proc summary {times} {
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Delay the highest tree cells whose sinks all end early, descending where a subtree spans the window
# Sinks that hang on the net itself, beside tree cells or later ones, get a delay buffer as a group.
proc balance {net} {
  set inserted 0
  set early {}
  if {[dict exists $::arrivals [$net getName]]} {
    foreach pair [dict get $::arrivals [$net getName]] {
      lassign $pair iterm time
      if {$time < $::top - $::window && $time + $::buffer_delay < $::top + $::tolerance} {
        lappend early $iterm
      }
    }
  }
  if {[llength $early]} {
    insert_delay $early
    incr inserted
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [tree_output [$iterm getInst]]
    if {$output eq "NULL"} {
      continue
    }
    set times [subtree_times $output]
    if {![llength $times]} {
      continue
    }
    lassign [summary $times] earliest latest
    if {$earliest >= $::top - $::window} {
      continue
    }
    if {$latest + $::buffer_delay < $::top + $::tolerance} {
      insert_delay [list $iterm]
      incr inserted
    } else {
      incr inserted [balance $output]
    }
  }
  return $inserted
}

# Balance the tree into a window below the latest sink
# Each round adds at most one buffer in front of a tree cell, legalizes and retimes. The window is
# 0.45 ns wide, to leave room for routing under the 0.6 ns skew target, and its top stays where the
# latest sink was before balancing. A delay buffer adds about 0.25 ns at the slow corner.
set window 0.45e-9
set buffer_delay 0.25e-9
set tolerance 0.05e-9
set arrivals [leaf_arrivals]
proc all_times {} {
  set times {}
  foreach pairs [dict values $::arrivals] {
    foreach pair $pairs {
      lappend times [lindex $pair 1]
    }
  }
  return $times
}
lassign [summary [all_times]] earliest top
puts [format "cts: sinks from %.3f to %.3f ns before balancing" [sta::time_sta_ui $earliest] [sta::time_sta_ui $top]]
set trunk [[$port_buffer findITerm X] getNet]
for {set round 1} {$round <= 20} {incr round} {
  set subtree {}
  set inserted [balance $trunk]
  if {!$inserted} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set arrivals [leaf_arrivals]
  lassign [summary [all_times]] earliest latest
  puts [format "cts: round %d, %d delay buffers added, sinks from %.3f to %.3f ns" $round $inserted \
    [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest]]
}
puts "cts: $delay_count delay buffers in all"

# Legalize the clock buffers
global_connect
detailed_placement
check_placement -verbose

write_stage cts

# Report the tree with propagated clocks
estimate_parasitics -placement
set report_stage cts
source scripts/clock_report.tcl
source $::env(FLOW_SCRIPTS)/timing_report.tcl
report_corners $report_stage
