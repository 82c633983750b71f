# Eulytite-DPP late change, pin move and buffering
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/clock_rule.tcl
set eco_sdc $::env(ECO_SDC)
set start [clock seconds]
file mkdir $flow_dir/reports

# Read the copy of the routed base
read_db $flow_dir/base.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: read $flow_dir/base.odb"

# Read the constraints with the late change's budgets
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $func_sdc
read_sdc $eco_sdc
source $platform/setRC.tcl

# Route with the base's layers and adjustments
set_routing_layers -signal met1-met4 -clock met3-met4
set_route_adjustments

# Take out the fill and open the global routes for change
# The clock's double-width rule is off for the incremental global route (flow/clock_rule.tcl).
remove_fillers
clock_rule_off $block
global_route -start_incremental

# Find the stream ports in their order along the edge, ready first
set stream_names [list evt_ready evt_valid]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend stream_names "evt_data\[$bit\]"
}
foreach name $stream_names {
  if {[$block findBTerm $name] eq "NULL"} {
    error "eco: no port $name"
  }
}

# Find the corridor, the one soft blockage that reaches the core's north edge
set core [$block getCoreArea]
set corridor {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [[$blockage getBBox] yMax] >= [$core yMax]} {
    lappend corridor [$blockage getBBox]
  }
}
if {[llength $corridor] != 1} {
  error "eco: [llength $corridor] soft blockages reach the north edge, expected the corridor alone"
}
set corridor_west [expr {[$corridor xMin] / double($dbu)}]
set corridor_east [expr {[$corridor xMax] / double($dbu)}]
set corridor_south [expr {[$corridor yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set die_north [expr {[[$block getDieArea] yMax] / double($dbu)}]
puts [format "eco: corridor %.2f to %.2f um, from %.2f um to the north edge" $corridor_west $corridor_east $corridor_south]

# Record every other pin's shape
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
set other_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $stream_names} {
    dict set other_pins [$bterm getName] [pin_boxes $bterm]
  }
}

# Place the stream pins on the north edge above the corridor, west to east
# They sit on met2 tracks three tracks apart, like the south pins, and stay 40 um from the
# notch's west edge and 10 um inside the corridor's west edge.
set pin_pitch 1.38
set pin_x [expr {0.23 + ceil(($corridor_west + 10.0 - 0.23) / 0.46) * 0.46}]
set pin_east [expr {$pin_x + ([llength $stream_names] - 1) * $pin_pitch}]
if {$pin_east > $corridor_east - 10.0} {
  error [format "eco: stream pins reach %.2f um, past the corridor" $pin_east]
}
set pin_places {}
foreach name $stream_names {
  place_pin -pin_name $name -layer met2 -location [list $pin_x [expr {$die_north - 1.0}]] -pin_size {0.28 2.0}
  dict set pin_places $name $pin_x
  set pin_x [expr {$pin_x + $pin_pitch}]
}
dict for {name boxes} $other_pins {
  if {[pin_boxes [$block findBTerm $name]] ne $boxes} {
    error "eco: pin $name moved"
  }
}
foreach name $stream_names {
  set bterm [$block findBTerm $name]
  if {[llength [$bterm getBPins]] != 1 || [llength [pin_boxes $bterm]] != 1} {
    error "eco: pin $name has more than one shape"
  }
}
puts [format "eco: %d stream pins on met2 at the north edge, %.2f to %.2f um" [llength $stream_names] \
  [dict get $pin_places evt_ready] $pin_east]

# Find a net's driver and loads
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Leave antenna diodes out of a net's loads, since each goes with the wire that it protects
proc is_diode {inst} {
  return [string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_repeater {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sky130_fd_sc_hd__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no $direction pin"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Move a cell, to be legalized later with the other changed cells
set changed_cells {}
proc move_cell {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  dict set ::changed_cells [$inst getName] moved
}

# Delete buffers left without loads, and their diodes, from a net back toward its source
set removed_cells {}
proc sweep_unloaded {net} {
  while {$net ne "NULL" && ![llength [net_loads $net]] && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]] || [is_inverter [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set input_net [[signal_pin $inst INPUT] getNet]
    foreach iterm [$net getITerms] {
      if {[is_diode [$iterm getInst]]} {
        lappend ::removed_cells [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    lappend ::removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Buffer a net from its source along a path of corners to one load pin
# Repeaters go at equal steps of at most repeater_step um along the path, the last one nearest the
# load. The first step is shorter, since a register's output drives it, and the slew at the first
# repeater came to 0.42 ns against the 0.5 ns limit with equal steps. insert_buffer appends a number
# to the names that it is given, so each repeater is renamed to eco_LABEL_INDEX, counted from the
# source, and its output net to eco_LABEL_INDEX_out. A net may not share a cell's name, since Yosys
# then refuses the written netlist.
set repeater_step 400.0
set first_share 0.6
set repeater_cell sky130_fd_sc_hd__buf_8
set repeater_count 0
proc buffer_path {load path label} {
  set length 0.0
  set legs {}
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {int(ceil($length / $::repeater_step)) - 1}]
  set step [expr {$length / ($count + $::first_share)}]
  set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  for {set index $count} {$index >= 1} {incr index -1} {
    set distance [expr {$step * ($index - 1 + $::first_share)}]
    foreach leg $legs {
      lassign $leg from to leg_length
      if {$distance <= $leg_length} {
        set fraction [expr {$leg_length > 0 ? $distance / $leg_length : 0.0}]
        set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
        break
      }
      set distance [expr {$distance - $leg_length}]
    }
    set name "eco_${label}_$index"
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::repeater_cell -load_pins [list $load_pin] \
      -location [list $x $y] -buffer_name $name -net_name $name]]
    $buffer rename $name
    [[signal_pin $buffer OUTPUT] getNet] rename "${name}_out"
    dict set ::changed_cells $name added
    incr ::repeater_count
    set load_pin "$name/A"
  }
  return $count
}

# Rebuild each stream output from its register to the new pin
# The port buffer moves under its pin and takes its input straight from the register's output net,
# buffered up the corridor. The base's repeaters toward the east edge are deleted where nothing
# else hangs on them. The turn into the corridor lies just below the notch.
set detached_nets {}
set turn_y [expr {$corridor_south - 15.0}]
set buffer_y [expr {$core_north - 12.0}]
foreach name [lrange $stream_names 1 end] {
  set bterm [$block findBTerm $name]
  set port_driver [net_driver [$bterm getNet]]
  if {$port_driver eq ""} {
    error "eco: nothing drives $name"
  }
  set port_buffer [$port_driver getInst]
  if {![is_repeater $port_buffer] || [is_inverter $port_buffer]} {
    error "eco: $name is driven by [$port_buffer getName], no buffer"
  }

  # Find the register behind the base's repeaters
  set buffer_input [signal_pin $port_buffer INPUT]
  set old_net [$buffer_input getNet]
  set source [net_driver $old_net]
  while {$source ne "" && [is_repeater [$source getInst]]} {
    if {[is_inverter [$source getInst]]} {
      error "eco: $name passes the inverter [[$source getInst] getName]"
    }
    set source [net_driver [[signal_pin [$source getInst] INPUT] getNet]]
  }
  if {$source eq ""} {
    error "eco: no register drives $name"
  }
  set source_net [$source getNet]

  # Hang the port buffer on the register's net and move it under the pin
  lappend detached_nets [$old_net getName]
  $buffer_input disconnect
  $buffer_input connect $source_net
  sweep_unloaded $old_net
  set x [dict get $pin_places $name]
  move_cell $port_buffer $x $buffer_y

  # Buffer the way up the corridor
  lassign [location [$source getInst]] source_x source_y
  buffer_path $buffer_input [list [list $source_x $source_y] [list $source_x $turn_y] [list $x $turn_y] [list $x $buffer_y]] \
    [string map {\[ _ \] ""} $name]
}
puts "eco: [expr {[llength $stream_names] - 1}] outputs rebuilt, $repeater_count repeaters added, [llength $removed_cells] base repeaters and diodes deleted"

# Rebuild evt_ready from its pin to the first cell past the base's repeaters
# The port buffer moves under the pin and drives that cell through repeaters down the corridor.
# The base's repeaters between them are deleted.
set ready_net [[$block findBTerm evt_ready] getNet]
if {[llength [net_loads $ready_net]] != 1 || ![is_repeater [[lindex [net_loads $ready_net] 0] getInst]]} {
  error "eco: evt_ready has no single port buffer"
}
set ready_buffer [[lindex [net_loads $ready_net] 0] getInst]
set buffer_net [[signal_pin $ready_buffer OUTPUT] getNet]
set net $buffer_net
while {[llength [net_loads $net]] == 1} {
  set inst [[lindex [net_loads $net] 0] getInst]
  if {![is_repeater $inst] || [is_inverter $inst]} {
    break
  }
  set net [[signal_pin $inst OUTPUT] getNet]
}
if {[llength [net_loads $net]] != 1} {
  error "eco: the ready path fans out to [llength [net_loads $net]] loads right behind its repeaters"
}
set ready_target [lindex [net_loads $net] 0]
if {$net ne $buffer_net} {
  lappend detached_nets [$net getName]
  $ready_target disconnect
  $ready_target connect $buffer_net
  sweep_unloaded $net
}

# Move the ready logic's first cell beside the gates that it drives
# The base placed it at the old pin on the east edge, several hundred um from those gates. A buffer
# that it drives alone moves with it.
set entry_cells [list [$ready_target getInst]]
set entry_net [[signal_pin [$ready_target getInst] OUTPUT] getNet]
set entry_loads [net_loads $entry_net]
if {[llength $entry_loads] == 1 && [is_repeater [[lindex $entry_loads 0] getInst]] &&
    ![is_inverter [[lindex $entry_loads 0] getInst]]} {
  lappend entry_cells [[lindex $entry_loads 0] getInst]
  set entry_net [[signal_pin [lindex $entry_cells end] OUTPUT] getNet]
  set entry_loads [net_loads $entry_net]
}
set sum_x 0.0
set sum_y 0.0
foreach load $entry_loads {
  lassign [location [$load getInst]] load_x load_y
  set sum_x [expr {$sum_x + $load_x}]
  set sum_y [expr {$sum_y + $load_y}]
}
set target_x [expr {$sum_x / [llength $entry_loads]}]
set target_y [expr {$sum_y / [llength $entry_loads]}]
foreach inst $entry_cells {
  move_cell $inst $target_x $target_y
}
puts [format "eco: ready logic entry %s moved to %.1f %.1f um" [join [lmap inst $entry_cells {$inst getName}] ", "] \
  $target_x $target_y]

set x [dict get $pin_places evt_ready]
move_cell $ready_buffer $x $buffer_y
set ready_repeaters [buffer_path $ready_target \
  [list [list $x $buffer_y] [list $x $target_y] [list $target_x $target_y]] evt_ready]
puts "eco: evt_ready through [$ready_buffer getName] and $ready_repeaters repeaters to [[$ready_target getInst] getName]"

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "CORE" || [regexp {^sky130_fd_sc_hd__(s?df|s?dl|edf)} [$master getName]]}]
}

# Find a net's tree of non-inverting buffers: the buffers, the other loads and the depth
proc buffer_tree {net} {
  set buffers {}
  set sinks {}
  set depth 0
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[is_repeater $inst] && ![is_inverter $inst]} {
      lassign [buffer_tree [[signal_pin $inst OUTPUT] getNet]] below_buffers below_sinks below_depth
      lappend buffers $inst {*}$below_buffers
      lappend sinks {*}$below_sinks
      set depth [expr {max($depth, $below_depth + 1)}]
    } else {
      lappend sinks $load
    }
  }
  return [list $buffers $sinks $depth]
}

# Split load pins into groups of at most group_size, halving each group across its longer side
proc split_groups {pins group_size} {
  if {[llength $pins] <= $group_size} {
    return [list $pins]
  }
  set places {}
  foreach pin $pins {
    lappend places [list $pin {*}[location [$pin getInst]]]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set places [lsort -real -index [expr {$width >= $height ? 1 : 2}] $places]
  set half [expr {[llength $places] / 2}]
  set first [lmap place [lrange $places 0 [expr {$half - 1}]] {lindex $place 0}]
  set second [lmap place [lrange $places $half end] {lindex $place 0}]
  return [concat [split_groups $first $group_size] [split_groups $second $group_size]]
}

# Replace the deep buffer trees in the ready logic by one level of buffers
# The base's repair chained up to seven buffers in series to reach the stream registers' load
# enables, about 3 ns at ss. Every tree below a logic cell of the ready path that is more than two
# buffers deep is deleted, and each group of at most 12 of its loads gets its own buffer at the
# group's centre, driven straight from the logic cell.
set tree_size 12
set ready_critical [expr {[info exists ::env(ECO_READY_CRITICAL)] && $::env(ECO_READY_CRITICAL) ne "" ? \
  $::env(ECO_READY_CRITICAL) : 2}]
set ready_direct [expr {[info exists ::env(ECO_READY_DIRECT)] && $::env(ECO_READY_DIRECT) ne "" ? $::env(ECO_READY_DIRECT) : 1}]
set ready_root_buffer [expr {[info exists ::env(ECO_READY_ROOT_BUFFER)] && $::env(ECO_READY_ROOT_BUFFER) ne "" ? \
  $::env(ECO_READY_ROOT_BUFFER) : 1}]
set tree_cell [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set tree_count 0
set tree_buffers 0
set visited [dict create]
set frontier [list $entry_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    lassign [buffer_tree $net] buffers sinks depth
    if {$depth > 2} {
      incr tree_count
      # Logic sinks that drive a deep tree of their own stay on the root's net (ECO_READY_DIRECT = 1),
      # so that the path on to the next tree passes no group buffer. So do the ECO_READY_CRITICAL logic
      # sinks with the earliest required time at ss (arrival plus slack, so that the old tree's depth
      # to each sink does not count), read with parasitics estimated from placement before the tree
      # is taken apart. On the tenth full run's base the worst ready path ran through a group buffer
      # (0.49 ns) to a nor3 that feeds fifo_empty; the eco_place estimate of evt_ready at ss was
      # -0.034 ns with none, +0.267 ns with one and +0.276 ns with two such sinks (runs/eco.rst).
      set critical {}
      if {$ready_critical > 0} {
        estimate_parasitics -placement
        set ranked {}
        foreach sink $sinks {
          set inst [$sink getInst]
          if {![is_sequential $inst]} {
            set pin [sta::find_pin "[$inst getName]/[[$sink getMTerm] getName]"]
            set required {}
            foreach edge {rise fall} {
              set arrival [get_property $pin arrival_max_$edge]
              set slack [get_property $pin slack_max_$edge]
              if {[string is double -strict $arrival] && [string is double -strict $slack]} {
                lappend required [expr {$arrival + $slack}]
              }
            }
            if {[llength $required]} {
              lappend ranked [list $sink [tcl::mathfunc::min {*}$required]]
            }
          }
        }
        set critical [lmap entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$ready_critical - 1}]] {lindex $entry 0}]
      }
      set direct {}
      set grouped {}
      foreach sink $sinks {
        set inst [$sink getInst]
        if {$sink in $critical || ($ready_direct && ![is_sequential $inst] && [[signal_pin $inst OUTPUT] getNet] ne "NULL" &&
            [lindex [buffer_tree [[signal_pin $inst OUTPUT] getNet]] 2] > 2)} {
          lappend direct $sink
        } else {
          lappend grouped $sink
        }
      }
      foreach sink $sinks {
        $sink disconnect
      }
      foreach buffer $buffers {
        set buffer_out [[signal_pin $buffer OUTPUT] getNet]
        foreach iterm [$buffer_out getITerms] {
          if {[is_diode [$iterm getInst]]} {
            lappend removed_cells [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        lappend removed_cells [$buffer getName]
        lappend detached_nets [$buffer_out getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_out
      }
      foreach sink $direct {
        $sink connect $net
      }
      foreach group [split_groups $grouped $tree_size] {
        incr tree_buffers
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
          lassign [location [$sink getInst]] sink_x sink_y
          set sum_x [expr {$sum_x + $sink_x}]
          set sum_y [expr {$sum_y + $sink_y}]
        }
        set name "eco_ready_tree_$tree_buffers"
        set buffer [odb::dbInst_create $block $tree_cell $name]
        set group_net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
        foreach sink $group {
          $sink connect $group_net
        }
        move_cell $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        dict set changed_cells $name added
      }

      # Size the tree's driver for the new buffers and the wire between them
      set root [[net_driver $net] getInst]
      if {[is_inverter $root]} {
        $root swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__inv_16]
        dict set changed_cells [$root getName] resized
      }
      set drive_note ""
      if {![is_inverter $root] && $ready_root_buffer} {
        # A logic root cannot be sized up so far: a buf_16 beside it drives the new buffers and direct
        # sinks (ECO_READY_ROOT_BUFFER = 1), and the root drives that buffer alone. On the tenth full
        # run's base an a21oi_4 root drove four buf_8 and its other sinks 300 to 400 um away (0.15
        # pF) in 1.33 ns at ss, and a nor4_4 root drove one buf_8 430 um away in 1.88 ns; the
        # eco_place estimate of evt_ready at ss went from -1.582 to -0.580 ns with this buffer alone,
        # and to -0.034 ns with ECO_READY_DIRECT as well (runs/eco.rst).
        set name "eco_ready_drive_$tree_count"
        set drive [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] $name]
        set drive_net [odb::dbNet_create $block "${name}_out"]
        set loads [net_loads $net]
        foreach load $loads {
          $load disconnect
          $load connect $drive_net
        }
        [$drive findITerm A] connect $net
        [$drive findITerm X] connect $drive_net
        move_cell $drive {*}[location $root]
        dict set changed_cells $name added
        set net $drive_net
        set drive_note " behind $name"
      }
      # Share the new buffers between the root and clones of it (ECO_READY_ROOT_LOADS > 0)
      # In the late change on the trial flow_d1's base, one inv_16 drove 16 buf_8 over about 1.3 mm,
      # and 31 pins on that net saw up to 0.756 ns of slew at ss against 0.5 ns (runs/eco.rst). Each
      # clone shares the root's input and drives the buffers of one part of the loads, split across
      # their longer side, so the depth stays the same; each clone stands beside the root. In the
      # trial eco_f1 (ECO_READY_ROOT_LOADS = 8) this took the late change's own slew pins at ss from 34
      # to 20, but the root's input, a base buf_4 that is not changed, then drove two inv_16 pins, and
      # evt_ready fell from +0.191 to +0.080 ns in sign-off; with inv_12 root and clones, each halfway
      # to its part (eco_f2), evt_ready missed by 0.036 ns (runs/eco.rst). It is off by default.
      set root_loads [expr {[info exists ::env(ECO_READY_ROOT_LOADS)] && $::env(ECO_READY_ROOT_LOADS) ne "" ? \
        $::env(ECO_READY_ROOT_LOADS) : 0}]
      if {$root_loads > 0 && [is_inverter $root] && [llength [net_loads $net]] > $root_loads} {
        set parts [split_groups [net_loads $net] $root_loads]
        for {set k 1} {$k < [llength $parts]} {incr k} {
          set name "eco_ready_root_${tree_count}_$k"
          set clone [odb::dbInst_create $block [$root getMaster] $name]
          set clone_net [odb::dbNet_create $block "${name}_out"]
          [signal_pin $clone INPUT] connect [[signal_pin $root INPUT] getNet]
          [signal_pin $clone OUTPUT] connect $clone_net
          foreach load [lindex $parts $k] {
            $load disconnect
            $load connect $clone_net
          }
          move_cell $clone {*}[location $root]
          dict set changed_cells $name added
        }
        puts "eco: ready tree root [$root getName] shared with [expr {[llength $parts] - 1}] clones"
      }
      # A level of mid buffers between the root and the group buffers (ECO_READY_MID_PARTS > 0): the
      # group buffers are split by place into that many parts, and each part is driven by a buf_16 at
      # its centre, so that the root's net reaches a few nearby pins instead of every group buffer
      # across the tree. In the late change on the trial flow_d1's base, without it, the root's
      # net ran about 1.3 mm to 16 buf_8 and 31 of its pins missed the 0.5 ns slew limit at ss. In the
      # trial eco_g1 on that base (ECO_READY_MID_PARTS = 4) the mid buf_16 took 0.39 ns on the path,
      # and evt_ready missed setup at ss by 0.109 ns in the stage's own final timing, against +0.228
      # ns without it (runs/eco.rst). It is off by default.
      set mid_parts [expr {[info exists ::env(ECO_READY_MID_PARTS)] && $::env(ECO_READY_MID_PARTS) ne "" ? \
        $::env(ECO_READY_MID_PARTS) : 0}]
      if {$mid_parts > 0 && [llength [net_loads $net]] > $mid_parts} {
        set part_size [expr {int(ceil([llength [net_loads $net]] / double($mid_parts)))}]
        set parts [split_groups [net_loads $net] $part_size]
        set mid_cell [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
        set k 0
        foreach part $parts {
          incr k
          set sum_x 0.0
          set sum_y 0.0
          foreach load $part {
            lassign [location [$load getInst]] load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
          }
          set name "eco_ready_mid_${tree_count}_$k"
          set mid [odb::dbInst_create $block $mid_cell $name]
          set mid_net [odb::dbNet_create $block "${name}_out"]
          [$mid findITerm A] connect $net
          [$mid findITerm X] connect $mid_net
          foreach load $part {
            $load disconnect
            $load connect $mid_net
          }
          move_cell $mid [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
          dict set changed_cells $name added
        }
        puts "eco: ready tree root [$root getName] drives [llength $parts] mid buffers"
      }
      puts "eco: ready tree below [$root getName]: [llength $buffers] buffers,\
        depth $depth, replaced by [llength [split_groups $grouped $tree_size]] buffers for [llength $grouped] loads\
        and [llength $direct] loads on the root$drive_note"
    }

    # Go on through the logic to the registers
    foreach sink $sinks {
      set inst [$sink getInst]
      if {![is_sequential $inst] && [[signal_pin $inst OUTPUT] getNet] ne "NULL"} {
        lappend next [[signal_pin $inst OUTPUT] getNet]
      }
    }
  }
  set frontier $next
}
puts "eco: $tree_count ready trees rebuilt with $tree_buffers buffers"

# Repair setup on the ready logic's paths alone, to ECO_READY_REPAIR_MARGIN ns at ss (0 = off)
# The global-route estimate of this stage's interface report read evt_ready at ss 0.78 ns better than
# the routed late change did on the tenth full run's base (-1.582 against -2.365 ns), and 0.62 ns
# better with the trees rebuilt as above (+0.276 against -0.344 ns, on fifo_empty alone), most of it
# on the unchanged logic behind the trees, whose routed wires that estimate leaves out. The repair
# reads parasitics estimated from placement for every net (-0.29 ns on that path) and aims 0.8 ns
# above zero. With 0.8 it sized 12 cells and added 14 buffers, and the routed late change read
# +0.269 ns; with 1.2 it changed 134 cells and the detailed route stopped with a segmentation fault
# (runs/eco.rst). It may size and buffer only the logic that evt_ready
# reaches before a register; every other cell and net is kept, and it neither removes buffers nor
# swaps pins, since the nets of cells that it does not change keep their routes. The cells that it
# adds or sizes join the change.
set ready_repair_margin [expr {[info exists ::env(ECO_READY_REPAIR_MARGIN)] && $::env(ECO_READY_REPAIR_MARGIN) ne "" ? \
  $::env(ECO_READY_REPAIR_MARGIN) : 0}]
if {$ready_repair_margin > 0} {
  set cone_insts [dict create]
  set cone_nets [dict create [$entry_net getName] 1]
  set frontier [list $entry_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach load [net_loads $net] {
        set inst [$load getInst]
        if {[is_sequential $inst] || [dict exists $cone_insts [$inst getName]]} {
          continue
        }
        dict set cone_insts [$inst getName] 1
        set out [[signal_pin $inst OUTPUT] getNet]
        if {$out ne "NULL" && ![dict exists $cone_nets [$out getName]]} {
          dict set cone_nets [$out getName] 1
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  set kept {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $cone_insts [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $cone_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $ready_repair_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -max_passes 20 -verbose
  foreach object $kept {
    $object setDoNotTouch 0
  }
  set repaired_added 0
  set repaired_sized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      dict set changed_cells $name added
      incr repaired_added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      if {![dict exists $changed_cells $name]} {
        dict set changed_cells $name resized
      }
      incr repaired_sized
    }
    dict unset masters $name
  }
  if {[dict size $masters]} {
    error "eco: the ready repair removed [dict keys $masters]"
  }
  puts "eco: ready repair to $ready_repair_margin ns over [dict size $cone_insts] cells: $repaired_added cells added,\
    $repaired_sized sized"
}
puts "eco: base cells deleted: [lsort $removed_cells]"

# Collect every net whose pins changed or moved
proc collect_changed_nets {} {
  set nets [dict create]
  foreach name [dict keys $::changed_cells] {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name [concat $::stream_names $::detached_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  return $nets
}

# Put an antenna diode beside every cell input that a changed net reaches over a long wire
# About 190 um of met3 or met4 reaches the side-area ratio of 400 at a buf_8 input, and one diode_2
# beside it raises the limit about sevenfold. Placing the diodes now saves the second detailed route
# of the whole block that antenna repair after routing would cost.
set antenna_length 100.0
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_count 0
dict for {name net} [collect_changed_nets] {
  set driver [net_driver $net]
  if {$driver ne ""} {
    set source [location [$driver getInst]]
  } else {
    set source [list [dict get $pin_places $name] $die_north]
  }
  foreach load [net_loads $net] {
    set sink [location [$load getInst]]
    if {abs([lindex $sink 0] - [lindex $source 0]) + abs([lindex $sink 1] - [lindex $source 1]) < $antenna_length} {
      continue
    }
    incr diode_count
    set diode [odb::dbInst_create $block $diode_master "eco_antenna_$diode_count"]
    [$diode findITerm DIODE] connect $net
    $diode setLocation [expr {round([lindex $sink 0] * $dbu)}] [expr {round([lindex $sink 1] * $dbu)}]
    $diode setPlacementStatus PLACED
    dict set changed_cells [$diode getName] added
  }
}
puts "eco: $diode_count antenna diodes beside long changed nets' inputs"

# Legalize the changed cells, every other cell locked
# Locked cells stay exactly where they are, so only the new and moved cells take free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: legalized [dict size $changed_cells] cells with [llength $locked] cells locked"

# Rip up the changed nets' wires
set changed_nets [collect_changed_nets]
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $flow_dir/eco_nets.txt w]
puts $handle [join [lsort [dict keys $changed_nets]] "\n"]
close $handle
puts "eco: [dict size $changed_nets] nets to route again, listed in eco_nets.txt"

# Route the changed nets globally
global_route -end_incremental
set unguided 0
dict for {name net} $changed_nets {
  if {![llength [$net getGuides]]} {
    incr unguided
    puts "eco: no route guide on $name"
  }
}
if {$unguided} {
  error "eco: $unguided changed nets have no route guides"
}

global_connect
write_stage eco_place

# Time the changed interfaces on global routes
estimate_parasitics -global_routing
set eco_report $flow_dir/reports/eco_place_timing.rpt
set eco_source "$flow_dir/eco_place.odb, parasitics estimated from global routes"
source eco/eco_timing.tcl
puts "eco: done in [expr {[clock seconds] - $start}] s"
