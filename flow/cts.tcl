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

# Add a clock driver between a net and some of its loads
# A buffer's input is A and output X; an inverter's output is Y.
proc add_driver {name master from_net loads x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $from_net
  set output [expr {[string match *clkinv* $master] ? "Y" : "X"}]
  [$inst findITerm $output] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Split a group of registers in halves across its longer side until each fits a square
proc split_region {iterms size} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $size * $::dbu || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted {}
  foreach iterm $iterms {
    lappend sorted [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $sorted $half end] {lindex $pair 1}]
  return [concat [split_region $low $size] [split_region $high $size]]
}

# Clone each clock gate whose registers spread over more than 600 um, one clone for each region
# The front ends' gated domains spread over up to 2.2 mm, and the trees below their gates needed five
# or six levels. Each clone shares the gate's clock, enable and test enable, and sits at the centre
# of its region's registers, so that its own tree stays shallow.
set cloned 0
foreach gate [$block getInsts] {
  if {![string match *sdlclkp* [[$gate getMaster] getName]]} {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set regions [split_region $sinks 600.0]
  for {set k 1} {$k < [llength $regions]} {incr k} {
    set name "[$gate getName]_region$k"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    set region [lindex $regions $k]
    foreach iterm $region {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $region]}] [expr {$sum_y / [llength $region]}]
    $clone setPlacementStatus PLACED
    incr cloned
  }
  if {[llength $regions] > 1} {
    set sum_x 0
    set sum_y 0
    foreach iterm [lindex $regions 0] {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength [lindex $regions 0]]}] [expr {$sum_y / [llength [lindex $regions 0]]}]
  }
}
puts "cts: $cloned clock gate clones for regions of 600 um"
global_connect

# Sort the clk loads into the channels' and engines' clock gates, the event rows' gates and registers
set clk_net [$block findNet clk]
set gate_pins {}
set row_gate_pins {}
set register_pins {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend register_pins $iterm
  } elseif {[string match u_event_out.* [$inst getName]]} {
    lappend row_gate_pins $iterm
  } else {
    lappend gate_pins $iterm
  }
}

# Centre of a group of pins in microns, each weighted by the sinks that it clocks
proc pin_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  set sum_weight 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set weight 1
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      set weight [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    incr sum_weight $weight
  }
  return [list [expr {$sum_x / $sum_weight / $::dbu}] [expr {$sum_y / $sum_weight / $::dbu}]]
}

# Run the clock from its pin to the die's centre through an inverter that drives the long wire
# An inverter is twice as fast as a clock buffer of its size at the slow corner. The trunk feeds a
# hub inverter among the clock gates and the root inverter of the register tree, each at the centre
# of its loads.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMax] / double($dbu) + 40.0}]
set trunk_pin_x $pin_x
set trunk_net [add_driver clk_trunk sky130_fd_sc_hd__clkinv_16 $clk_net {} $pin_x $pin_y]

# Hang the channels' and engines' clock gates on a hub inverter, so that their own trees start early
# The event rows' gates clock 64 registers each, so they stay beside their rows and wait behind a
# buffer.
lassign [pin_centre $gate_pins] hub_x hub_y
set hub_net [add_driver clk_hub sky130_fd_sc_hd__clkinv_16 $trunk_net $gate_pins $hub_x $hub_y]
lassign [pin_centre $row_gate_pins] rows_x rows_y
add_driver clk_rows sky130_fd_sc_hd__clkbuf_16 $hub_net $row_gate_pins $rows_x $rows_y
puts [format "cts: clk trunk from %.0f %.0f, hub at %.0f %.0f with %d gates, %d row gates at %.0f %.0f" \
  $pin_x $pin_y $hub_x $hub_y [llength $gate_pins] [llength $row_gate_pins] $rows_x $rows_y]

# Drive the ungated registers from two root inverters on the trunk, one for the long leg and one
# for the north band
# A single register tree over the whole die had six levels, some of them on 0.5 pF branches.
set leg_top 0.0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock] && [string match *hist_ram* [$macro getName]]} {
    set leg_top [expr {[[$macro getBBox] yMax] / double($dbu)}]
  }
}
set leg_pins {}
set north_pins {}
foreach iterm $register_pins {
  lassign [[$iterm getInst] getLocation] x y
  if {$y / double($dbu) < $leg_top} {
    lappend leg_pins $iterm
  } else {
    lappend north_pins $iterm
  }
}
set register_nets {}
foreach {name pins} [list clk_registers_leg $leg_pins clk_registers_north $north_pins] {
  lassign [pin_centre $pins] x y
  lappend register_nets [add_driver $name sky130_fd_sc_hd__clkinv_16 $trunk_net $pins $x $y]
  puts [format "cts: %d ungated registers below %s at %.0f %.0f" [llength $pins] $name $x $y]
}

# Build a tree below each gate, below the register root, and for cfg_clk
# Only the listed nets get trees, so the trunk stays as built. Clusters of up to 30 sinks within
# 100 um, and buffers up to 600 um apart, cut the register tree from nine levels to six. The trees
# get no non-default rule, since timing repair stops with ODB-0445 on one.
set tree_names [list cfg_clk]
foreach net $register_nets {
  lappend tree_names [$net getName]
}
foreach iterm [concat $gate_pins $row_gate_pins] {
  lappend tree_names [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
  -clk_nets [join $tree_names " "] \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers 600 \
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

# Upsize the tree's weaker buffers on long or heavy nets
# The tree builder sized some 600 um branches with clkbuf_4, which took 1.8 ns at the slow corner.
set upsized 0
set strong_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > 150.0 || [llength $xs] > 17} {
    $inst swapMaster $strong_buffer
    incr upsized
  }
}
puts "cts: $upsized tree buffers upsized to clkbuf_16"

# Split the hub between two inverters on the trunk, each among its half of the gates
# The tree builder moves each gate toward its registers, which spread the hub net over 1.6 mm, and
# one inverter took 0.8 ns on it. Halves by the gates' final places take less than half that.
set hub_loads {}
foreach iterm [$hub_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend hub_loads [list $x $iterm]
  }
}
set hub_loads [lsort -integer -index 0 $hub_loads]
set half [expr {[llength $hub_loads] / 2}]
set west_pins [lmap pair [lrange $hub_loads 0 [expr {$half - 1}]] {lindex $pair 1}]
set east_pins [lmap pair [lrange $hub_loads $half end] {lindex $pair 1}]
# CTS_HUB_PARTS = 4 splits each half again across its longer side, onto an inverter of its own on
# the trunk: in the second full run each half's inverter drove 1.5 pF at the slow corner once the
# balancing buffers and the routes were on it, with 1.46 ns of slew against the 0.5 ns limit
# (runs/closure.rst).
proc halves {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  return [list [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 1}] \
    [lmap pair [lrange $sorted $half end] {lindex $pair 1}]]
}
set hub_parts [expr {[info exists ::env(CTS_HUB_PARTS)] ? $::env(CTS_HUB_PARTS) : 2}]
if {$hub_parts == 4} {
  set hub_groups [list clk_hub {*}[halves $west_pins] clk_hub_east {*}[halves $east_pins]]
  set hub_groups [list clk_hub [lindex $hub_groups 1] clk_hub_west2 [lindex $hub_groups 2] \
    clk_hub_east [lindex $hub_groups 4] clk_hub_east2 [lindex $hub_groups 5]]
} elseif {$hub_parts == 2} {
  set hub_groups [list clk_hub $west_pins clk_hub_east $east_pins]
} else {
  error "cts: CTS_HUB_PARTS is 2 or 4, not $hub_parts"
}
foreach {name pins} $hub_groups {
  lassign [pin_centre $pins] part_x part_y
  if {$name eq "clk_hub"} {
    # The first part keeps the hub inverter and its net; the others move onto new inverters
    foreach iterm [$hub_net getITerms] {
      if {![$iterm isOutputSignal] && $iterm ni $pins} {
        $iterm disconnect
      }
    }
    [$block findInst clk_hub] setLocation [expr {round($part_x * $dbu)}] [expr {round($part_y * $dbu)}]
  } else {
    add_driver $name sky130_fd_sc_hd__clkinv_16 $trunk_net $pins $part_x $part_y
  }
  puts [format "cts: hub part %s with %d loads at %.0f %.0f" $name [llength $pins] $part_x $part_y]
}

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
set leaves {}
foreach net $register_nets {
  lappend leaves {*}[ungated_leaves $net]
}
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

# A tree builder's dummy load drives nothing: no output of it is connected
# The dummy loads are inverters and buffers of several kinds (bufinv_16, inv_6, clkinv_4 and others),
# so they are told by their open outputs, not by their names.
proc dummy_load {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

# A load that is a register or an SRAM, not a tree cell or a dummy load
# CTS_MOVE_OFF_MACROS = 1 tells the dummy loads by name, as the second full run did: a bufinv_16 or
# inv_6 dummy then counted as a register, and a leaf buffer of channel 2's energy-engine gate stayed
# 485 um from its registers, since the mean with its dummy fell on the history RAM. 2 tells them by
# their open outputs, and puts a buffer whose registers' mean is on an SRAM at their medoid.
set cts_move [expr {[info exists ::env(CTS_MOVE_OFF_MACROS)] ? $::env(CTS_MOVE_OFF_MACROS) : 0}]
set dummy_by_output [expr {$cts_move >= 2}]
set medoid_off_macros [expr {$cts_move >= 2}]
proc sink_load {iterm} {
  set inst [$iterm getInst]
  if {[string match *clk* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {!$::dummy_by_output || ![dummy_load $inst]}]
}

# The sink among a group that is nearest to all the others in sum: a register's own place, so never on
# an SRAM, where the group's mean can be when its registers lie on two sides of one
proc medoid {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  set best ""
  set best_sum inf
  foreach point $points {
    lassign $point px py
    set sum 0
    foreach other $points {
      lassign $other ox oy
      set sum [expr {$sum + abs($px - $ox) + abs($py - $oy)}]
    }
    if {$sum < $best_sum} {
      set best $point
      set best_sum $sum
    }
  }
  return $best
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc on_macro {x y} {
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# The mean of a group of pins in database units, or their medoid where the mean is on an SRAM
proc sink_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  if {[on_macro $x $y]} {
    return [medoid $iterms]
  }
  return [list $x $y]
}

# Split each leaf net whose registers spread over more than CTS_LEAF_SPAN um between clones of its
# buffer, one for each square of that side, each on the same input net
# The tree builder's clusters of up to 30 sinks within 100 um came out up to 550 um wide along the
# SRAM edges, and their registers saw up to 180 ps of clock slew at the typical corner on the routed
# tree, against 150 ps (runs/closure.rst). A clone keeps the leaf's depth, so the tree's balance
# stays as it was. Each buffer goes to the centre of its registers, or their medoid where that is on an
# SRAM, and the tree's legalization below puts it on a site.
set leaf_span [expr {[info exists ::env(CTS_LEAF_SPAN)] ? $::env(CTS_LEAF_SPAN) : 0}]
set leaf_clones 0
if {$leaf_span > 0} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match *clkbuf* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
      continue
    }
    set sinks {}
    # A leaf that drives tree cells too is left whole
    set tree_loads 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal] || [dummy_load [$iterm getInst]]} {
        continue
      }
      if {[string match *clk* [[[$iterm getInst] getMaster] getName]]} {
        incr tree_loads
      } else {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2 || $tree_loads > 0} {
      continue
    }
    set regions [split_region $sinks $leaf_span]
    for {set k 1} {$k < [llength $regions]} {incr k} {
      set name "[$inst getName]_split$k"
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$clone findITerm A] connect $input
      [$clone findITerm X] connect $net
      foreach iterm [lindex $regions $k] {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [sink_centre [lindex $regions $k]] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr leaf_clones
    }
    if {[llength $regions] > 1} {
      lassign [sink_centre [lindex $regions 0]] x y
      $inst setLocation $x $y
    }
  }
}
puts "cts: $leaf_clones leaf buffer clones for leaves wider than $leaf_span um"

# Move each tree cell that stands on an SRAM, and each leaf buffer far from its registers, to the
# centre of its loads
# The tree builder puts its buffers at its topology's points, and some fall on or beside an SRAM. A
# leaf buffer of channel 2's energy-engine gate stood at y = 1,235 um above a history RAM, with its six
# registers below it at y = 746 to 763 um; the detailed router then could not take that net around
# the RAM, and two runs ended with the net shorted to the RAM on met1 or met2 (runs/closure.rst). A
# tree cell on an SRAM goes to the centre of its loads, and a buffer that drives registers to the
# centre of those registers when it stands more than 150 um from it; a centre on an SRAM leaves the
# cell where it is. CTS_MOVE_OFF_MACROS = 0 leaves the cells where the tree builder put them, as in
# the release run.
if {$cts_move} {
  set moved_off 0
  set moved_near 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *clkbuf* $master]} {
      set output [[$inst findITerm X] getNet]
    } elseif {[string match *clkinv* $master]} {
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$output eq "NULL"} {
      continue
    }
    # Centre of all loads, and of the register and SRAM loads alone
    set all {0 0 0}
    set sinks {0 0 0}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lassign $all ax ay an
      set all [list [expr {$ax + $x}] [expr {$ay + $y}] [expr {$an + 1}]]
      if {[sink_load $iterm]} {
        lassign $sinks sx sy sn
        set sinks [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
      }
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign $sinks sx sy sn
    lassign $all ax ay an
    if {$sn > 0} {
      set x [expr {$sx / $sn}]
      set y [expr {$sy / $sn}]
      if {$medoid_off_macros && [on_macro $x $y]} {
        set sink_iterms {}
        foreach iterm [$output getITerms] {
          if {![$iterm isOutputSignal] && [sink_load $iterm]} {
            lappend sink_iterms $iterm
          }
        }
        lassign [medoid $sink_iterms] x y
      }
      if {abs($x - $cx) + abs($y - $cy) > 150 * $dbu && ![on_macro $x $y]} {
        $inst setLocation $x $y
        # The tree builder's dummy loads, which drive nothing, go with their buffer
        foreach iterm [$output getITerms] {
          set load [$iterm getInst]
          if {[$iterm isOutputSignal]} {
            continue
          }
          if {$dummy_by_output ? [dummy_load $load] :
              [string match *clk* [[$load getMaster] getName]] && [dummy_load $load]} {
            $load setLocation $x $y
          }
        }
        incr moved_near
        continue
      }
    }
    if {$an > 0 && [on_macro $cx $cy]} {
      set x [expr {$ax / $an}]
      set y [expr {$ay / $an}]
      if {![on_macro $x $y]} {
        $inst setLocation $x $y
        incr moved_off
      }
    }
  }
  puts "cts: $moved_off tree cells on SRAMs and $moved_near leaf buffers far from their registers moved to the centre of their loads"
}

# Put every dummy load beside the driver of its net
# The leaf clones move their original buffer to the centre of its first region, and that buffer's dummy
# loads stayed where the tree builder put them. In the fourth full run's tree 28 dummies stood more than
# 100 um from their driver, up to 538 um, and one leaf of channel 1's energy-engine gate carried 535 um
# of wire to a bufinv_16 dummy on the far side of a history RAM, with 241 ps of clock slew at tt on its
# four registers. CTS_MOVE_OFF_MACROS = 3 moves them.
if {$cts_move >= 3} {
  set dummies_moved 0
  foreach inst [$block getInsts] {
    if {![dummy_load $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        lassign [[$driver getInst] getLocation] x y
        lassign [$inst getLocation] load_x load_y
        if {abs($x - $load_x) + abs($y - $load_y) > 50 * $dbu} {
          $inst setLocation $x $y
          incr dummies_moved
        }
      }
    }
  }
  puts "cts: $dummies_moved dummy loads moved beside their drivers"
}

# Legalize the tree's buffers
detailed_placement

# Time the tree on global routes
# The SRAMs block met1 to met4, so the trunks detour around them; balanced on placement estimates,
# the tree showed 1 ns of skew at the slow corner once routed. The adjustments are the routing stage's.
set_route_adjustments
set ::clock_tree_built 1
read_sdc $func_sdc
global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing

# Split the clock nets whose slew misses CTS_NET_SLEW ns at the slow corner on the global routes
# In the sign-off of the trial flow_d1, 478 pins over the 0.5 ns slew limit lay on 19 upper clock nets:
# the trunk (a clkinv_16 on 0.91 pF over 3.4 mm), the four hub parts (clkinv_16 on 0.62 to 0.88 pF
# over 1.8 to 2.1 mm), and the register trees' and the widest gate regions' upper branches (clkbuf_16
# on 0.30 to 0.67 pF over 0.8 to 1.8 mm) (runs/closure.rst). Each such net is split here before the
# tree is balanced, so that balancing sees the new arrivals:
# - a net of a buffer or inverter of the tree gets a clone of its driver beside it, on the same input
#   net, for the half of its loads across its longer side, so the depth stays the same;
# - the trunk, whose inverter stands at the clock pin, gets one clkbuf_16 repeater for each group of
#   its loads within CTS_TRUNK_SPAN um, halfway between the trunk's line north from the pin and the
#   group's centre, so that the trunk and each repeater's net carry about half of the wire; if the
#   trunk still misses, its inverter gets a clone beside it at the pin, like any tree cell.
# Each round legalizes the new cells, routes afresh and retimes; a net driven by a clock gate is
# listed and left as it is. CTS_NET_SLEW unset or 0 leaves the nets as built.
set net_slew [expr {[info exists ::env(CTS_NET_SLEW)] && $::env(CTS_NET_SLEW) ne "" ? $::env(CTS_NET_SLEW) : 0}]
set trunk_span [expr {[info exists ::env(CTS_TRUNK_SPAN)] && $::env(CTS_TRUNK_SPAN) ne "" ? $::env(CTS_TRUNK_SPAN) : 900}]

proc find_iterm {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    # The database keeps the brackets of generated instance names escaped
    set inst [$::block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# The clock nets with a pin over the limit at the slow corner, each with its worst slew in ns
proc clock_nets_over {limit report} {
  set_max_transition -clock_path $limit [get_clocks clk]
  report_check_types -max_slew -violators -scenes slow > $report
  set_max_transition -clock_path 0.5 [get_clocks clk]
  set nets [dict create]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> pin limit slew]} {
      continue
    }
    set iterm [find_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set name [[$iterm getNet] getName]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
      dict set nets $name $slew
    }
  }
  close $handle
  return $nets
}

# Clone a tree cell for the half of its loads across their longer side
proc split_driver {inst} {
  set output [[$inst findITerm [expr {[string match *clkinv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
  set loads {}
  set dummies 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dummy_load [$iterm getInst]]} {
      # A dummy load stays with the driver
      incr dummies
      continue
    }
    lappend loads $iterm
  }
  if {[llength $loads] < 2} {
    return 0
  }
  lassign [halves $loads] first second
  set name "[$inst getName]_half[incr ::split_serial]"
  set clone [odb::dbInst_create $::block [$inst getMaster] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm [[[$output getFirstOutput] getMTerm] getName]] connect $net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $net
  }
  # The clone stands beside its driver, so the input net gains a pin and no wire; moved to its half's
  # centre, clones put up to 1 ns more slew on the trunk and 4 ns on the nets of the clock gates,
  # whose sdlclkp_1 then drove the wire (the trial flow_f1, runs/closure.rst)
  lassign [$inst getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  return 1
}

# Put a clkbuf_16 repeater between the trunk and each group of its loads
proc trunk_repeaters {trunk_net pin_x span} {
  set loads {}
  set sum_y 0
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isOutputSignal] || [dummy_load [$iterm getInst]]} {
      continue
    }
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    incr sum_y $y
  }
  set line_y [expr {$sum_y / [llength $loads]}]
  set count 0
  foreach group [split_region $loads $span] {
    lassign [sink_centre $group] gx gy
    # Halfway between the trunk's line north from the pin and the group
    set line_x [expr {round($pin_x * $::dbu)}]
    set x [expr {($line_x + $gx) / 2}]
    set y [expr {(min($gy, $line_y) + $gy) / 2}]
    if {[on_macro $x $y]} {
      set x $gx
      set y $gy
    }
    set name clk_trunk_repeater$count
    set net [add_driver $name sky130_fd_sc_hd__clkbuf_16 $trunk_net $group [expr {$x / double($::dbu)}] \
      [expr {$y / double($::dbu)}]]
    puts [format "cts: %s with %d loads at %.0f %.0f" $name [llength $group] [expr {$x / double($::dbu)}] \
      [expr {$y / double($::dbu)}]]
    incr count
  }
  return $count
}

set split_serial 0
if {$net_slew > 0} {
  set trunk_repeated 0
  set split_total 0
  for {set round 1} {$round <= 8} {incr round} {
    set over [clock_nets_over $net_slew $flow_dir/reports/cts_clock_slew.rpt]
    set split 0
    set left {}
    dict for {name slew} $over {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        lappend left "$name (no driver, $slew ns)"
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {$net eq $trunk_net} {
        if {!$trunk_repeated} {
          incr split [trunk_repeaters $trunk_net $trunk_pin_x $trunk_span]
          set trunk_repeated 1
        } elseif {[split_driver $inst]} {
          # Once repeated, the trunk inverter shares its loads with a clone beside it at the pin
          incr split
        } else {
          lappend left "$name (the trunk, $slew ns)"
        }
      } elseif {[string match *clkbuf* $master] || [string match *clkinv* $master]} {
        if {[split_driver $inst]} {
          incr split
        } else {
          lappend left "$name (one load, $slew ns)"
        }
      } else {
        lappend left "$name ($master, $slew ns)"
      }
    }
    puts [format "cts: slew round %d, %d clock nets over %.2f ns, %d split" $round [dict size $over] $net_slew $split]
    foreach item $left {
      puts "cts:   left $item"
    }
    if {!$split} {
      break
    }
    incr split_total $split
    detailed_placement
    global_route -congestion_iterations 5 -allow_congestion
    estimate_parasitics -global_routing
  }
  puts "cts: $split_total clock nets split or repeated for a slew of $net_slew ns"
}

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
      set time [dict get $times [list clk slow $edge]]
      # The key by which a sink counts as early: its time, less the difference of the windows for a
      # port register
      set key $time
      if {[dict exists $::port_registers [[$iterm getInst] getName]]} {
        set key [expr {$time - ($::window - $::port_window)}]
      }
      dict lappend arrivals [[$iterm getNet] getName] [list $iterm $time $key]
    }
  }
  return $arrivals
}

# Put one delay buffer in front of a group of pins on one net
# The buffer grows with the group, so that its delay stays near 0.35 ns at the slow corner; a
# clkbuf_4 in front of 30 registers took 0.7 ns and overshot the window.
set delay_count 0
proc insert_delay {iterms} {
  set name clkdelay_$::delay_count
  incr ::delay_count
  set count [llength $iterms]
  set master [expr {$count > 16 ? "sky130_fd_sc_hd__clkbuf_16" : $count > 4 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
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
  if {[string match *clkinv* $master]} {
    return [[$inst findITerm Y] getNet]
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
      lappend times [lrange $pair 1 2]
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

# The earliest key and the latest time of a list of {time key} pairs
proc summary {times} {
  set keys [lmap pair $times {lindex $pair 1}]
  set latest [lmap pair $times {lindex $pair 0}]
  return [list [tcl::mathfunc::min {*}$keys] [tcl::mathfunc::max {*}$latest]]
}

# Delay the highest tree cells whose sinks all end early, descending where a subtree spans the window
# Sinks that hang on the net itself, beside tree cells or later ones, get a delay buffer as a group
# when they lie within 60 um, and one each otherwise: a clkbuf_4 that drove three registers spread
# over a branch's length added 1.2 ns in place of 0.35.
proc balance {net} {
  set inserted 0
  set early {}
  if {[dict exists $::arrivals [$net getName]]} {
    foreach pair [dict get $::arrivals [$net getName]] {
      lassign $pair iterm time key
      if {$key < $::top - $::window && $time + $::buffer_delay < $::top + $::tolerance} {
        lappend early $iterm
      }
    }
  }
  if {[llength $early]} {
    set xs {}
    set ys {}
    foreach iterm $early {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= 60 * $::dbu} {
      insert_delay $early
      incr inserted
    } else {
      foreach iterm $early {
        insert_delay [list $iterm]
        incr inserted
      }
    }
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

# Save the tree before balancing, for its report
write_db $flow_dir/cts_tree.odb

# Balance the tree into a window below the latest sink
# Each round adds at most one buffer in front of a tree cell, legalizes, routes again and retimes.
# Incremental global routing took over six minutes a round here, so each round routes afresh with
# the routing stage's five congestion rounds, in about two minutes. The window is
# 0.45 ns wide, to leave room for routing under the 0.6 ns skew target, and its top stays where the
# latest sink was before balancing. A delay buffer adds about 0.35 ns at the slow corner.
set window 0.45e-9
set buffer_delay 0.35e-9
set tolerance 0.05e-9
# Registers on port paths must end within 0.5 ns of the mean arrival at every corner, so they are
# balanced into a narrower window at the window's top, CTS_PORT_WINDOW ns wide (the full window when
# unset): in the second full run three of them ended 0.57 ns before the mean on the routed tree
# (runs/closure.rst). They are the registers at the ends of the paths from the inputs and at the
# starts of the paths to the outputs, in the functional mode.
set port_window [expr {[info exists ::env(CTS_PORT_WINDOW)] && $::env(CTS_PORT_WINDOW) ne "" ? \
  $::env(CTS_PORT_WINDOW) * 1e-9 : $window}]
set port_registers {}
foreach {side ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
  foreach path [find_timing_paths -$side $ports -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set pin [expr {$side eq "from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    # A port at the path's other end has no instance terminal
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne "" && ![[[$iterm getInst] getMaster] isBlock]} {
      dict set port_registers [[$iterm getInst] getName] 1
    }
  }
}
puts [format "cts: %d registers on port paths, balanced into a window of %.2f ns" [dict size $port_registers] \
  [expr {$port_window * 1e9}]]
set arrivals [leaf_arrivals]
proc all_times {} {
  set times {}
  foreach pairs [dict values $::arrivals] {
    foreach pair $pairs {
      lappend times [lrange $pair 1 2]
    }
  }
  return $times
}
lassign [summary [all_times]] earliest top
puts [format "cts: sinks from %.3f to %.3f ns before balancing" [sta::time_sta_ui $earliest] [sta::time_sta_ui $top]]
# From the clock port, since the trunk inverter may share its loads with a clone
set trunk $clk_net
for {set round 1} {$round <= 20} {incr round} {
  set subtree {}
  set inserted [balance $trunk]
  if {!$inserted} {
    break
  }
  detailed_placement
  global_route -congestion_iterations 5 -allow_congestion
  estimate_parasitics -global_routing
  set arrivals [leaf_arrivals]
  lassign [summary [all_times]] earliest latest
  puts [format "cts: round %d, %d delay buffers added, sinks from %.3f to %.3f ns" $round $inserted \
    [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest]]
}
puts "cts: $delay_count delay buffers in all"

# Check the legal placement
global_connect
check_placement -verbose

write_stage cts

# Report the tree with propagated clocks, on its global routes
estimate_parasitics -global_routing
set report_stage cts
source scripts/clock_report.tcl
source $::env(FLOW_SCRIPTS)/timing_report.tcl
report_corners $report_stage
