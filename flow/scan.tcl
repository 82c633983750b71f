# Eulytite-DPP scan insertion
source $::env(FLOW_SCRIPTS)/setup.tcl
read_stage global_place
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]

# Sort the flops by clock domain before any cell changes
set domain [dict create]
foreach clock {clk cfg_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sky130_fd_sc_hd__dfxtp_* [[$inst getMaster] getName]]} {
      dict set domain [$inst getName] $clock
    }
  }
}

# Replace every flop with its scan twin, keeping name, place and connections
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^sky130_fd_sc_hd__dfxtp_} [$master getName] sky130_fd_sc_hd__sdfxtp_ twin]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    error "scan: flop $name is clocked by neither clk nor cfg_clk"
  }
  set connections {}
  foreach pin {CLK D Q} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  incr replaced
}
puts "scan: replaced $replaced flops with scan flops"

# Order a group of flops into a serpentine over vertical lanes, up the first lane and down the next;
# the result is the list of lanes, each in chain order
proc serpentine {names lanes} {
  set points {}
  foreach name $names {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lappend points [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 1 $points]
  set per_lane [expr {int(ceil([llength $points] / double($lanes)))}]
  set result {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set part [lrange $points [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    lappend result [lmap point [lsort -integer $direction -index 2 $part] {lindex $point 0}]
  }
  return $result
}

# Put each synchronizer's second stage right after its first, so that the first stage feeds
# nothing else and no chain ends on it
proc follow_synchronizers {order} {
  set result {}
  foreach name $order {
    lappend result $name
    if {[dict exists $::second_stage $name]} {
      lappend result [dict get $::second_stage $name]
    }
  }
  return $result
}

# Find each synchronizer's second stage, the flop whose D its first stage reaches through the reset gate
proc flop_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      }
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flop_behind [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set second_stage [dict create]
dict for {name clock} $domain {
  if {[regexp {\.stage1(\[\d+\])?_reg$} $name]} {
    set second [lsort -unique [flop_behind [[[$block findInst $name] findITerm Q] getNet] 2]]
    if {[llength $second] != 1} {
      error "scan: synchronizer stage $name reaches [llength $second] flops"
    }
    dict set second_stage $name [lindex $second 0]
  }
}
set followers [dict values $second_stage]

# Split the clk flops into seven stripes from west to east, one chain each; chain 7 takes cfg_clk
set clk_flops {}
set cfg_flops {}
dict for {name clock} $domain {
  if {$name in $followers} {
    continue
  }
  set box [[$block findInst $name] getBBox]
  if {$clock eq "clk"} {
    lappend clk_flops [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
  } else {
    lappend cfg_flops $name
  }
}
set clk_flops [lmap item [lsort -integer -index 1 $clk_flops] {lindex $item 0}]
set per_chain [expr {int(ceil([llength $clk_flops] / 7.0))}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set stripe [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [serpentine $stripe 10]
}
lappend chains [serpentine $cfg_flops 2]

# Stitch each chain from scan_in to scan_out
# The scan output's buffer is driven by a tie cell in the netlist; it is moved to the last flop.
for {set chain 0} {$chain < 8} {incr chain} {
  set order [follow_synchronizers [concat {*}[lindex $chains $chain]]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sky130_fd_sc_hd__buf_* [[$driver getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is not driven by a buffer"
  }
  set input [$driver findITerm A]
  set tie [$input getNet]
  $input disconnect
  $input connect $previous
  if {[llength [$tie getITerms]] <= 1} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
  puts "scan: chain $chain has [llength $order] flops from [lindex $order 0] to [lindex $order end]"
}

# Add a buffer at the centre of some pins and drive them from it
proc buffer_pins {name master iterms input} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Build the scan enable tree along the chains: a buffer for each run of 32 flops, one for each lane
# and one for each chain, all fed from scan_en
# A flat scan_en net of ten thousand pins stalls repair_design, and this tree follows the flops.
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < 8} {incr chain} {
  set lane_inputs {}
  set lane 0
  foreach names [lindex $chains $chain] {
    set names [follow_synchronizers $names]
    set run_inputs {}
    for {set first 0} {$first < [llength $names]} {incr first 32} {
      set pins [lmap name [lrange $names $first [expr {$first + 31}]] {[$block findInst $name] findITerm SCE}]
      lappend run_inputs [buffer_pins "scan_enable_${chain}_${lane}_[expr {$first / 32}]" sky130_fd_sc_hd__buf_4 $pins $scan_enable]
    }
    lappend lane_inputs [buffer_pins "scan_enable_${chain}_$lane" sky130_fd_sc_hd__buf_8 $run_inputs $scan_enable]
    incr lane
  }
  buffer_pins "scan_enable_$chain" sky130_fd_sc_hd__buf_8 $lane_inputs $scan_enable
}

# Connect the new cells' supplies
global_connect

# Legalize the scan buffers with the rest
# At the placement density of 0.40 the placer leaves a few cells straddling the notch's and the
# corridor's blockages.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

write_stage scan
