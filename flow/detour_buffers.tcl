# Eulytite-DPP buffers along the detours of long nets
# After detailed routing most of the slew and capacitance misses at the slow corner lie on nets of
# 500 to 700 um between their pins that are routed 1.5 to 3 times as long, around the SRAMs, which
# block met1 to met4 (runs/closure.rst). repair_design buffers a net along the Steiner tree of its
# pins, which crosses the SRAMs, so it sees a net of about its half-perimeter and leaves the miss.
# detour_buffers takes each signal net that misses a slew or capacitance limit in the extracted
# parasitics, finds the shortest path from its driver to its farthest load through the placement
# rows on a grid (the SRAMs and the notch are no rows), and puts buffers along that path, so that no
# stretch is longer than the pitch. Each load is driven from the last buffer before it on the path
# that lies nearest to it, and so is each antenna diode, which stands beside the load that it
# protects. (Destroying the diodes instead made the antenna repair after the detailed route stop with a
# segmentation fault in its trial.) The antenna repair after the detailed route adds the diodes that
# the new wires need.
# The grid is ::detour::step um; a cell is free when its centre lies in a row and outside every
# macro's box widened by the halo (ROUTE_ECO_DETOUR_HALO, 2 um when unset). With a 2 um halo, the
# first round of the trial flow_g2 put the first buffers of the nets from north of the third
# history RAM into its west channel at x = 1,794 um, 15 um off the RAM's pin edge and inside its
# keep-out, where 11 of the 25 signal nets left over after three rounds end, routed 0.9 to 1.7 mm for 400 um
# between their pins (runs/closure.rst). A halo as wide as the floorplan's keep-out
# (MACRO_KEEPOUT) keeps the buffers out of the pin escapes along the macro edges.
# With ROUTE_ECO_ROUTED_DETOURS = 1, a net whose routed wire to its farthest load is longer than the
# pitch and more than twice its path through the rows is buffered along the routed wire instead, at
# even distances within the pitch, each buffer on the free grid cell nearest to its point. After two
# ECO rounds of the trial flow_f1 most of the nets left over were nets of about 400 um between their
# pins, or less, routed 1.1 to 1.7 mm around congestion north of the histogram SRAMs, which the path
# through the rows left unbuffered (runs/closure.rst).

namespace eval detour {
  variable step 10.0
  variable halo [expr {[info exists ::env(ROUTE_ECO_DETOUR_HALO)] ? $::env(ROUTE_ECO_DETOUR_HALO) : 2.0}]
}

# Build the grid of free cells over the die
proc detour::build_grid {block} {
  variable step
  variable halo
  variable nx
  variable ny
  variable x0
  variable y0
  variable free
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [expr {[$die xMin] / double($dbu)}]
  set y0 [expr {[$die yMin] / double($dbu)}]
  set nx [expr {int(ceil(([$die xMax] / double($dbu) - $x0) / $step))}]
  set ny [expr {int(ceil(([$die yMax] / double($dbu) - $y0) / $step))}]
  set free [lrepeat [expr {$nx * $ny}] 0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set i1 [expr {int(ceil(([$box xMin] / double($dbu) - $x0) / $step - 0.5))}]
    set i2 [expr {int(floor(([$box xMax] / double($dbu) - $x0) / $step - 0.5))}]
    set j1 [expr {int(ceil(([$box yMin] / double($dbu) - $y0) / $step - 0.5))}]
    set j2 [expr {int(floor(([$box yMax] / double($dbu) - $y0) / $step - 0.5))}]
    for {set j [expr {max($j1, 0)}]} {$j <= min($j2, $ny - 1)} {incr j} {
      for {set i [expr {max($i1, 0)}]} {$i <= min($i2, $nx - 1)} {incr i} {
        lset free [expr {$j * $nx + $i}] 1
      }
    }
  }
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    set i1 [expr {int(floor(([$box xMin] / double($dbu) - $halo - $x0) / $step))}]
    set i2 [expr {int(ceil(([$box xMax] / double($dbu) + $halo - $x0) / $step))}]
    set j1 [expr {int(floor(([$box yMin] / double($dbu) - $halo - $y0) / $step))}]
    set j2 [expr {int(ceil(([$box yMax] / double($dbu) + $halo - $y0) / $step))}]
    for {set j [expr {max($j1, 0)}]} {$j < min($j2, $ny)} {incr j} {
      for {set i [expr {max($i1, 0)}]} {$i < min($i2, $nx)} {incr i} {
        lset free [expr {$j * $nx + $i}] 0
      }
    }
  }
  set count 0
  foreach cell $free {
    incr count $cell
  }
  puts [format "detour: grid %d by %d at %.0f um, %d free cells, %d macros" $nx $ny $step $count $macros]
}

# The free cell nearest to a point in um, or -1
proc detour::cell_of {x y} {
  variable step
  variable nx
  variable ny
  variable x0
  variable y0
  variable free
  set i [expr {min(max(int(($x - $x0) / $step), 0), $nx - 1)}]
  set j [expr {min(max(int(($y - $y0) / $step), 0), $ny - 1)}]
  for {set r 0} {$r <= 20} {incr r} {
    set best -1
    set best_d 1e30
    for {set dj -$r} {$dj <= $r} {incr dj} {
      for {set di -$r} {$di <= $r} {incr di} {
        if {max(abs($di), abs($dj)) != $r} {
          continue
        }
        set ii [expr {$i + $di}]
        set jj [expr {$j + $dj}]
        if {$ii < 0 || $jj < 0 || $ii >= $nx || $jj >= $ny} {
          continue
        }
        set index [expr {$jj * $nx + $ii}]
        if {[lindex $free $index]} {
          set d [expr {abs($di) + abs($dj)}]
          if {$d < $best_d} {
            set best $index
            set best_d $d
          }
        }
      }
    }
    if {$best >= 0} {
      return $best
    }
  }
  return -1
}

proc detour::centre {index} {
  variable step
  variable nx
  variable x0
  variable y0
  return [list [expr {$x0 + ($index % $nx + 0.5) * $step}] [expr {$y0 + ($index / $nx + 0.5) * $step}]]
}

# Breadth-first search from one cell until every goal is reached; fills ::detour::dist and ::detour::parent
proc detour::search {start goals} {
  variable nx
  variable ny
  variable free
  variable dist
  variable parent
  set size [expr {$nx * $ny}]
  set dist [lrepeat $size -1]
  set parent [lrepeat $size -1]
  lset dist $start 0
  set left [dict create]
  foreach goal $goals {
    if {$goal != $start} {
      dict set left $goal 1
    }
  }
  set queue [list $start]
  set head 0
  while {$head < [llength $queue] && [dict size $left] > 0} {
    set here [lindex $queue $head]
    incr head
    set d [expr {[lindex $dist $here] + 1}]
    set i [expr {$here % $nx}]
    set neighbours {}
    if {$i > 0} { lappend neighbours [expr {$here - 1}] }
    if {$i < $nx - 1} { lappend neighbours [expr {$here + 1}] }
    if {$here >= $nx} { lappend neighbours [expr {$here - $nx}] }
    if {$here < $size - $nx} { lappend neighbours [expr {$here + $nx}] }
    foreach next $neighbours {
      if {[lindex $dist $next] >= 0 || ![lindex $free $next]} {
        continue
      }
      lset dist $next $d
      lset parent $next $here
      lappend queue $next
      dict unset left $next
    }
  }
  return [dict size $left]
}

# The routed wire of a net as a graph: nodes are the points of its paths (x,y in database units;
# a via joins its layers at one point), edges its segments with their lengths.
proc detour::route_graph {net} {
  set wire [$net getWire]
  set adj [dict create]
  if {$wire eq "NULL"} {
    return $adj
  }
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    set point [$path cget -point]
    set prev [list [$point getX] [$point getY]]
    if {![dict exists $adj $prev]} {
      dict set adj $prev {}
    }
    while {[$itr getNextShape $shape]} {
      set point [$shape cget -point]
      set here [list [$point getX] [$point getY]]
      if {$here ne $prev} {
        set length [expr {abs([lindex $here 0] - [lindex $prev 0]) + abs([lindex $here 1] - [lindex $prev 1])}]
        dict lappend adj $prev [list $here $length]
        dict lappend adj $here [list $prev $length]
      } elseif {![dict exists $adj $here]} {
        dict set adj $here {}
      }
      set prev $here
    }
  }
  return $adj
}

# The graph's node nearest to a point
proc detour::nearest_node {adj x y} {
  set best {}
  set best_d 1e30
  foreach node [dict keys $adj] {
    set d [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$d < $best_d} {
      set best $node
      set best_d $d
    }
  }
  return $best
}

# Distances along the wire from one node to every node it reaches, and the previous node of each
proc detour::route_distances {adj start} {
  set dist [dict create $start 0]
  set prev [dict create]
  set open [list [list 0 $start]]
  while {[llength $open]} {
    set open [lsort -integer -index 0 $open]
    lassign [lindex $open 0] d here
    set open [lrange $open 1 end]
    if {$d > [dict get $dist $here]} {
      continue
    }
    foreach edge [dict get $adj $here] {
      lassign $edge next length
      set nd [expr {$d + $length}]
      if {![dict exists $dist $next] || $nd < [dict get $dist $next]} {
        dict set dist $next $nd
        dict set prev $next $here
        lappend open [list $nd $next]
      }
    }
  }
  return [list $dist $prev]
}

# The point at a distance along the wire from the start on the way to a node
proc detour::point_along {prev dist goal arc} {
  set chain [list $goal]
  while {[dict exists $prev [lindex $chain end]]} {
    lappend chain [dict get $prev [lindex $chain end]]
  }
  set chain [lreverse $chain]
  for {set k 1} {$k < [llength $chain]} {incr k} {
    set a [lindex $chain [expr {$k - 1}]]
    set b [lindex $chain $k]
    set da [dict get $dist $a]
    set db [dict get $dist $b]
    if {$db >= $arc} {
      set t [expr {$db > $da ? ($arc - $da) / double($db - $da) : 0.0}]
      return [list [expr {[lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])}]]
    }
  }
  return [lindex $chain end]
}

# The free grid cell nearest to a point (um), searched in growing squares
proc detour::nearest_free {x y} {
  variable free
  variable nx
  variable ny
  variable step
  variable x0
  variable y0
  set i0 [expr {int(floor(($x - $x0) / $step))}]
  set j0 [expr {int(floor(($y - $y0) / $step))}]
  for {set r 0} {$r < 40} {incr r} {
    set best -1
    set best_d 1e30
    for {set j [expr {$j0 - $r}]} {$j <= $j0 + $r} {incr j} {
      for {set i [expr {$i0 - $r}]} {$i <= $i0 + $r} {incr i} {
        if {$i < 0 || $j < 0 || $i >= $nx || $j >= $ny} {
          continue
        }
        if {max(abs($i - $i0), abs($j - $j0)) != $r} {
          continue
        }
        set index [expr {$j * $nx + $i}]
        if {[lindex $free $index]} {
          set d [expr {abs($i - $i0) + abs($j - $j0)}]
          if {$d < $best_d} {
            set best $index
            set best_d $d
          }
        }
      }
    }
    if {$best >= 0} {
      return $best
    }
  }
  return -1
}

proc detour::pin_point {iterm dbu} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc detour::find_iterm {block name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set term [string range $name [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # The database keeps the brackets of generated instance names escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm $term]
}

# The nets with a slew or capacitance miss at a scene, from the checker's report
proc detour::violating_nets {block scene report} {
  report_check_types -max_slew -max_capacitance -violators -scenes $scene > $report
  set nets [dict create]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    set iterm [find_iterm $block $pin]
    if {$iterm eq "NULL"} {
      # A port: its net is the port's
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "detour: no pin or port $pin in the database"
      }
      set net [$bterm getNet]
    } else {
      set net [$iterm getNet]
    }
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  close $handle
  return [dict values $nets]
}

# Buffer the detours of the violating nets. Returns the names of the new buffers.
proc detour_buffers {block scene pitch buffer_cell prefix report} {
  detour::build_grid $block
  set dbu [$block getDbUnitsPerMicron]
  set nets [detour::violating_nets $block $scene $report]
  set added {}
  set stats [dict create nets [llength $nets] clock 0 kept 0 no_driver 0 short 0 no_path 0 buffered 0 routed 0 diodes 0]
  set serial 0
  foreach net $nets {
    if {[$net getSigType] ni {SIGNAL}} {
      dict incr stats clock
      continue
    }
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      dict incr stats kept
      continue
    }
    set driver NULL
    set loads {}
    set diodes 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match *diode* [[$inst getMaster] getName]]} {
        # An antenna diode stands beside the load that it protects, and goes with it
        lappend loads $iterm
        incr diodes
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] == 0 || [[$driver getInst] isDoNotTouch]} {
      dict incr stats no_driver
      continue
    }
    lassign [detour::pin_point $driver $dbu] dx dy
    set start [detour::cell_of $dx $dy]
    set goals {}
    foreach load $loads {
      lassign [detour::pin_point $load $dbu] lx ly
      lappend goals [detour::cell_of $lx $ly]
    }
    if {$start < 0 || -1 in $goals || [detour::search $start $goals] > 0} {
      dict incr stats no_path
      continue
    }
    # The farthest load along the rows, and the path to it
    set far -1
    set far_d -1
    foreach goal $goals {
      set d [lindex $detour::dist $goal]
      if {$d > $far_d} {
        set far $goal
        set far_d $d
      }
    }
    set length [expr {$far_d * $detour::step}]
    # A weak driver or an SRAM output gets its first buffer near it
    set master [$driver getInst]
    set master [$master getMaster]
    if {[$master isBlock]} {
      set first [expr {min(3 * $detour::step, $length)}]
    } elseif {[regexp {_[012]$} [$master getName]]} {
      set first [expr {$pitch / 2.0}]
    } else {
      set first $pitch
    }
    # A net routed much longer than its path through the rows (ROUTE_ECO_ROUTED_DETOURS = 1) is
    # buffered along its routed wire instead: the router took it around congestion, and its next
    # route between the same points would go the same way (runs/closure.rst).
    set along_route 0
    if {[info exists ::env(ROUTE_ECO_ROUTED_DETOURS)] && $::env(ROUTE_ECO_ROUTED_DETOURS)} {
      set adj [detour::route_graph $net]
      if {[dict size $adj] > 0} {
        set route_start [detour::nearest_node $adj [expr {$dx * $dbu}] [expr {$dy * $dbu}]]
        lassign [detour::route_distances $adj $route_start] route_dist route_prev
        set route_reach {}
        set route_far {}
        set route_far_d -1
        set connected 1
        foreach load $loads {
          lassign [detour::pin_point $load $dbu] lx ly
          set node [detour::nearest_node $adj [expr {$lx * $dbu}] [expr {$ly * $dbu}]]
          if {![dict exists $route_dist $node]} {
            set connected 0
            break
          }
          set d [expr {[dict get $route_dist $node] / double($dbu)}]
          lappend route_reach $d
          if {$d > $route_far_d} {
            set route_far $node
            set route_far_d $d
          }
        }
        if {$connected && $route_far_d > $pitch && $route_far_d > 2.0 * $length} {
          set along_route 1
        }
      }
    }
    if {$along_route} {
      # Buffer positions along the routed wire to the farthest load, evenly within the pitch, each
      # on the free row cell nearest to its point
      set more [expr {int(ceil($route_far_d / $pitch)) - 1}]
      set arcs {}
      set points {}
      for {set k 1} {$k <= $more} {incr k} {
        set arc [expr {$k * $route_far_d / ($more + 1)}]
        lassign [detour::point_along $route_prev $route_dist $route_far [expr {$arc * $dbu}]] px py
        set cell [detour::nearest_free [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
        if {$cell < 0} {
          break
        }
        lappend arcs $arc
        lappend points [detour::centre $cell]
      }
      if {[llength $points] == 0} {
        dict incr stats no_path
        continue
      }
    } else {
      if {$length <= $first} {
        dict incr stats short
        continue
      }
      set path [list $far]
      while {[lindex $path end] != $start} {
        lappend path [lindex $detour::parent [lindex $path end]]
      }
      set path [lreverse $path]
      # Buffer positions along the path: the first at 'first', the rest evenly within the pitch
      set rest [expr {$length - $first}]
      set more [expr {int(ceil($rest / $pitch)) - 1}]
      set arcs [list $first]
      for {set k 1} {$k <= $more} {incr k} {
        lappend arcs [expr {$first + $k * $rest / ($more + 1)}]
      }
      set points {}
      foreach arc $arcs {
        set index [expr {min(int(round($arc / $detour::step)), [llength $path] - 1)}]
        lappend points [detour::centre [lindex $path $index]]
      }
    }
    # Each load to the last stage before it on the path that lies nearest to it (stage 0 is the driver)
    set stage_points [concat [list [list $dx $dy]] $points]
    set stage_arcs [concat 0 $arcs]
    set stages {}
    foreach load $loads goal $goals k [detour::range [llength $loads]] {
      lassign [detour::pin_point $load $dbu] lx ly
      if {$along_route} {
        set reach [lindex $route_reach $k]
      } else {
        set reach [expr {[lindex $detour::dist $goal] * $detour::step}]
      }
      set best 0
      set best_d 1e30
      foreach point $stage_points arc $stage_arcs s [detour::range [llength $stage_points]] {
        if {$arc > $reach + $detour::step} {
          continue
        }
        lassign $point px py
        set d [expr {abs($px - $lx) + abs($py - $ly)}]
        if {$d < $best_d} {
          set best $s
          set best_d $d
        }
      }
      lappend stages $best
    }
    # A net whose loads all stay with the driver is left as it is
    if {[tcl::mathfunc::max {*}$stages] == 0} {
      dict incr stats short
      continue
    }
    dict incr stats diodes $diodes
    incr serial
    set current [$net getName]
    for {set s 1} {$s <= [llength $points]} {incr s} {
      set pins {}
      foreach load $loads stage $stages {
        if {$stage >= $s} {
          lappend pins [sta::find_pin [$load getName]]
        }
      }
      if {[llength $pins] == 0} {
        break
      }
      lassign [lindex $points [expr {$s - 1}]] px py
      set name ${prefix}${serial}_$s
      # One load pin takes no -net (RSZ-0069)
      set net_arg [expr {[llength $pins] > 1 ? [list -net [sta::find_net $current]] : {}}]
      set made [insert_buffer -buffer_cell $buffer_cell {*}$net_arg \
        -load_pins $pins -location [list $px $py] -buffer_name $name -net_name ${prefix}net${serial}_$s]
      if {[string match *dbInst* $made]} {
        set inst $made
      } elseif {[string match *Instance* $made]} {
        set inst [sta::sta_to_db_inst $made]
      } else {
        set inst NULL
      }
      if {$inst eq "NULL"} {
        error "detour: insert_buffer returned '$made' for $name"
      }
      lappend added [$inst getName]
      set current [[[$inst findITerm X] getNet] getName]
    }
    dict incr stats buffered
    if {$along_route} {
      dict incr stats routed
    }
  }
  puts "detour: [dict get $stats nets] nets with a miss at $scene: [dict get $stats buffered] buffered with [llength $added] ${buffer_cell} at a pitch of $pitch um ([dict get $stats routed] of them along their routed wire), [dict get $stats diodes] antenna diodes on them driven like loads; left: [dict get $stats clock] clock or constant, [dict get $stats kept] kept, [dict get $stats no_driver] without a cell driver, [dict get $stats short] shorter than the first stretch, [dict get $stats no_path] without a path in the rows"
  return $added
}

# Size up the drivers of the nets that still miss a slew or capacitance limit after repair_design
# repair_design judges its fix of a net on the Steiner tree of its pins, so a buffer or inverter that
# drives a net routed longer than that tree keeps its size and its miss: in the trial flow_g2, a buf_4
# on 451 um of wire to five pins, two buf_6 on 650 to 690 um, a clkbuf_2 hold buffer and an inv_4 kept
# their misses through all three rounds (runs/closure.rst). Each buffer or inverter that drives such a
# net takes the strongest cell of its kind (_16), by a swap of master, so that its pins keep their
# names and its net keeps its extracted parasitics until it is routed again. Clock nets, kept cells and
# other drivers are left. Returns the number of cells sized up.
proc upsize_slew_drivers {block scene report} {
  set nets [detour::violating_nets $block $scene $report]
  set db [ord::get_db]
  set count 0
  set left 0
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
      incr left
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      incr left
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] ||
        ![regexp {^(sky130_fd_sc_hd__(?:clk)?(?:buf|inv))_(\d+)$} $master -> base size] || $size >= 16} {
      incr left
      continue
    }
    set strong [$db findMaster ${base}_16]
    if {$strong eq "NULL"} {
      error "upsize: no master ${base}_16"
    }
    if {![$inst swapMaster $strong]} {
      error "upsize: [$inst getName] could not take ${base}_16"
    }
    incr count
  }
  puts "upsize: [llength $nets] nets with a miss at $scene: $count drivers sized up to their strongest cell, $left left"
  return $count
}

proc detour::range {n} {
  set list {}
  for {set i 0} {$i < $n} {incr i} {
    lappend list $i
  }
  return $list
}
