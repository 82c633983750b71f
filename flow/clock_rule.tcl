# Eulytite-DPP double-width rule of the clock's upper nets
# The trunk, the hub and register roots and the tree's upper branches (every clock net that drives only
# tree cells) run up to 2 mm on met3 and met4. Double width halves their resistance and double spacing
# their coupling. The leaf nets keep the default rule. Antenna diodes on a net do not count as loads,
# so that the set of nets stays the same after antenna repair.
# The global router's incremental routes stop with GRT-0183 (heap underflow) with the rule on, so the
# rule is taken off around them. The detailed router keeps it on: with the rule off, it broke the
# connectivity of nine routed upper clock nets that it had partly ripped up (DRT-0206).

proc clock_rule_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set tree_loads 0
    set sink_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match *diode* $master]} {
        # Antenna diodes join nets after the rule was first set
        continue
      }
      if {[string match *clk* $master]} {
        incr tree_loads
      } else {
        incr sink_loads
      }
    }
    if {$tree_loads > 0 && $sink_loads == 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc clock_rule_on {block} {
  if {[$block findNonDefaultRule clock_double] eq "NULL"} {
    create_ndr -name clock_double -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
  }
  set rule [$block findNonDefaultRule clock_double]
  set count 0
  foreach net [clock_rule_nets $block] {
    $net setNonDefaultRule $rule
    incr count
  }
  puts "clock_rule: on for $count clock nets"
  return $count
}

proc clock_rule_off {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "clock_rule: off for $count clock nets"
  return $count
}

# Guides of the upper clock nets, kept through the antenna repairs
# The global router's incremental routes in repair_antennas ignore the clock layers with the rule off:
# in the release run they moved the upper clock nets that they rerouted onto met1 and met2
# (clk_hub_east_net: 3.8 mm on met1 and 2.7 mm on met2), which took the routed clk skew at ss from
# 0.52 to 1.17 ns. With the rule on, one incremental route took over 20 minutes; with the nets marked
# special, the router crashed. So the guides that the detailed route followed are saved once, and put
# back after every antenna repair, each stretched to reach the diodes added since.
# ROUTE_KEEP_CLOCK_GUIDES = 1 keeps the guides; 0, as in the release run, lets the repair reroute them
proc keep_clock_guides {} {
  return [expr {[info exists ::env(ROUTE_KEEP_CLOCK_GUIDES)] && $::env(ROUTE_KEEP_CLOCK_GUIDES)}]
}

proc clock_guides_save {block file} {
  set handle [open $file w]
  puts $handle "# Guides of the upper clock nets: name, then layer, via layer and box of each guide"
  set count 0
  foreach net [clock_rule_nets $block] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $handle [list [$net getName] $guides]
    incr count
  }
  close $handle
  puts "clock_guides: saved the guides of $count upper clock nets to $file"
}

proc clock_guides_restore {block file} {
  set tech [[ord::get_db] getTech]
  set handle [open $file]
  set restored 0
  set stretched 0
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line name guides
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock_guides: no net $name"
    }
    # Stretch the pin-access guides under the nearest other pin to each diode that they miss
    foreach iterm [$net getITerms] {
      if {![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set dbox [$iterm getBBox]
      set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
      set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
      set covered 0
      foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1
        if {$layer eq "li1" && $dx >= $x0 && $dx <= $x1 && $dy >= $y0 && $dy <= $y1} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      set best ""
      set best_distance inf
      foreach other [$net getITerms] {
        if {[string match *diode* [[[$other getInst] getMaster] getName]]} {
          continue
        }
        set obox [$other getBBox]
        set distance [expr {abs(([$obox xMin] + [$obox xMax]) / 2 - $dx) + abs(([$obox yMin] + [$obox yMax]) / 2 - $dy)}]
        if {$distance < $best_distance} {
          set best $obox
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "clock_guides: no pin on $name beside diode [[$iterm getInst] getName]"
      }
      set px [expr {([$best xMin] + [$best xMax]) / 2}]
      set py [expr {([$best yMin] + [$best yMax]) / 2}]
      set grown {}
      set found 0
      foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1
        if {$layer in {li1 met1 met2} && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set guide [list $layer $via [expr {min($x0, [$dbox xMin])}] [expr {min($y0, [$dbox yMin])}] \
            [expr {max($x1, [$dbox xMax])}] [expr {max($y1, [$dbox yMax])}]]
          set found 1
        }
        lappend grown $guide
      }
      if {!$found} {
        error "clock_guides: no pin-access guide on $name under the pin beside diode [[$iterm getInst] getName]"
      }
      set guides $grown
      incr stretched
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr restored
  }
  close $handle
  puts "clock_guides: guides of $restored upper clock nets put back, $stretched stretched to a diode"
  return $restored
}
