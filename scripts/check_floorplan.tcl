# Eulytite-DPP floorplan and scan check
# Holds a placed database and the flow's settings to the floorplan and scan targets; exits non-zero on any failure.
source $::env(FLOW_SCRIPTS)/setup.tcl
source [file dirname [info script]]/utilization.tcl
read_db $::env(CHECK_DB)
read_sdc $func_sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "check_floorplan: pass $message"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# Whether a cell's centre lies in a region; a globally placed cell may still straddle its edge
proc centred_in {inst x1 y1 x2 y2} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}]
}

# Outline: W = 1.5 H, notch W/4 x H/3
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set notch_x [expr {[$core xMin] + round($core_width * 0.75 * $dbu)}]
set notch_y [expr {[$core yMin] + round($core_height * 2.0 / 3.0 * $dbu)}]
if {abs($core_width / $core_height - 1.5) > 0.01} {
  fail [format "core is %.1f x %.1f um, not 1.5 to 1" $core_width $core_height]
} else {
  pass [format "core %.1f x %.1f um, notch %.1f x %.1f um" $core_width $core_height [expr {$core_width / 4}] [expr {$core_height / 3}]]
}

# Utilization over the L, before the clock tree and repair
set figures [l_utilization]
set percent [dict get $figures percent]
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} {
  set low [expr {$::env(CHECK_UTILIZATION) - 1.0}]
  set high [expr {$::env(CHECK_UTILIZATION) + 1.0}]
  if {$percent < $low || $percent > $high} {
    fail [format "utilization over the L is %.2f%%, outside %.0f to %.0f%%" $percent $low $high]
  } else {
    pass [format "utilization over the L is %.2f%%" $percent]
  }
} else {
  puts [format "check_floorplan: utilization over the L is %.2f%%, not judged after repair" $percent]
}

# Notch: no rows, no cells, a placement blockage and obstructions on met1 to met5
set notch_cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [centred_in $inst $notch_x $notch_y [$core xMax] [$core yMax]]} {
    incr notch_cells
  }
}
set notch_rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x $notch_y [$core xMax] [$core yMax]]} {
    incr notch_rows
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    set blocked 1
  }
}
set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [$core xMax] && [$box yMin] <= [$core yMax] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend layers [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {met1 met2 met3 met4 met5} {
  if {$layer ni $layers} {
    lappend missing $layer
  }
}
if {$notch_cells || $notch_rows || !$blocked || [llength $missing]} {
  fail "notch holds $notch_cells cells and $notch_rows rows, blockage $blocked, no obstruction on {$missing}"
} else {
  pass "notch is empty, blocked and obstructed on met1 to met5"
}

# Macros: four columns, weights R0 under history MX, the north pair side by side
proc macro {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] != 1} {
    fail "$pattern matches [llength $found] macros"
    return ""
  }
  return [sta::sta_to_db_inst $found]
}

proc top_edge_ok {inst} {
  set top [um [[$inst getBBox] yMax]]
  return [expr {abs($top - 0.8 - round(($top - 0.8) / 6.9) * 6.9) < 0.05}]
}

set previous_east ""
for {set c 0} {$c < 4} {incr c} {
  set weights [macro "g_memory\\\[$c\\\].u_wgt_ram.u_macro"]
  set history [macro "g_memory\\\[$c\\\].u_hist_ram.u_macro"]
  if {$weights eq "" || $history eq ""} {
    continue
  }
  set w [$weights getBBox]
  set h [$history getBBox]
  if {[$weights getOrient] ne "R0" || [$history getOrient] ne "MX"} {
    fail "column $c is [$weights getOrient] under [$history getOrient], not R0 under MX"
  }
  if {[$w xMin] != [$h xMin] || [$h yMin] <= [$w yMax] || [$w yMax] > $notch_y || [$h yMax] > $notch_y} {
    fail "column $c does not stack its weights RAM under its history RAM in the long leg"
  }
  set channel [um [expr {[$h yMin] - [$w yMax]}]]
  if {abs($channel - 240.0) > 10.0} {
    fail [format "column %d has a MAC channel of %.1f um" $c $channel]
  }
  if {$previous_east ne "" && [um [expr {[$w xMin] - $previous_east}]] < 60.0} {
    fail [format "column %d is %.1f um from column %d" $c [um [expr {[$w xMin] - $previous_east}]] [expr {$c - 1}]]
  }
  if {$c == 0 && [$w xMin] != [$core xMin]} {
    fail "column 0 is not flush with the core's west edge"
  }
  if {![top_edge_ok $weights] || ![top_edge_ok $history]} {
    fail "column $c has a top edge off 0.8 um above a multiple of 6.9 um"
  }
  set previous_east [$w xMax]
}
set acor [macro u_acor_ram.u_macro]
set scratch [macro u_scratch_ram.u_macro]
if {$acor ne "" && $scratch ne ""} {
  set a [$acor getBBox]
  set s [$scratch getBBox]
  set corridor [um [expr {$notch_x - [$s xMax]}]]
  if {[$a yMin] < $notch_y || [$s yMin] < $notch_y || [$a xMax] > [$s xMin] - 60 * $dbu} {
    fail "the autocorrelation and scratch RAMs are not side by side in the north band"
  }
  if {$corridor < 120.0} {
    fail [format "the corridor east of the scratch RAM is %.1f um wide" $corridor]
  }
  if {![top_edge_ok $acor] || ![top_edge_ok $scratch]} {
    fail "a north band RAM has a top edge off 0.8 um above a multiple of 6.9 um"
  }
  pass [format "north RAMs' west edges at %.0f and %.0f um, corridor %.0f um" \
    [um [expr {[$a xMin] - [$core xMin]}]] [um [expr {[$s xMin] - [$core xMin]}]] $corridor]

  # Corridor: blocked for placement and free of cells other than taps
  set corridor_x [$s xMax]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[centred_in $inst [expr {$corridor_x + 10 * $dbu}] $notch_y $notch_x [$core yMax]]} {
      lappend intruders [$inst getName]
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $corridor_x + 10 * $dbu && [$box xMax] >= $notch_x && [$box yMin] <= $notch_y && [$box yMax] >= [$core yMax]} {
      set blocked 1
    }
  }
  if {[llength $intruders] || !$blocked} {
    fail "corridor holds [llength $intruders] cells ([lrange $intruders 0 4]), blockage $blocked"
  } else {
    pass "corridor is blocked and holds no cells"
  }
}
pass "checked macro columns and orientations"

# Keep-outs: a placement blockage along every macro edge that carries signal pins, inside the core
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set bare_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] <= [$box yMin]} {
      set strip [list [$box xMin] [expr {[$box yMin] - $keepout}] [$box xMax] [$box yMin] south]
    } elseif {[$pin yMax] >= [$box yMax]} {
      set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keepout}] north]
    } elseif {[$pin xMin] <= [$box xMin]} {
      set strip [list [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax] west]
    } else {
      set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax] east]
    }
    lassign $strip x1 y1 x2 y2 side
    set x1 [expr {max($x1, [$core xMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set y2 [expr {min($y2, [$core yMax])}]
    if {$x2 <= $x1 || $y2 <= $y1} {
      continue
    }
    # Probe the strip's centre line, where a placed cell would block the pin escapes
    set covered 0
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {[$b xMin] <= $x1 && [$b xMax] >= $x2 && [$b yMin] <= $y1 && [$b yMax] >= $y2} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      dict set bare_edges "[$inst getName] $side" 1
    }
  }
}
if {[dict size $bare_edges]} {
  fail [format "%d macro pin edges lack a %.0f um keep-out: %s" [dict size $bare_edges] [um $keepout] [lrange [dict keys $bare_edges] 0 3]]
} else {
  pass [format "every macro pin edge has a %.0f um keep-out" [um $keepout]]
}

# Pins: sides by interface, none on the north edge or the notch, signals no higher than met4
set sides {
  west {adc_data* adc_or*}
  south {cfg_* clk rst_n scan_en scan_in* scan_out*}
  east {evt_* fast_trig* veto}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } else {
        set side north
      }
      if {$side ne $expected || $layer ni {met1 met2 met3 met4}} {
        lappend misplaced "$name ($side, $layer)"
      } elseif {$side eq "east" && [$box yMax] > $notch_y} {
        lappend misplaced "$name (notch edge)"
      } elseif {$side eq "west" && [$box yMin] < [$core yMin] + ([$core yMax] - [$core yMin]) / 2} {
        lappend misplaced "$name (southern half of the west edge)"
      }
    }
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins are off their side: [lrange $misplaced 0 9]"
} else {
  pass "every pin is on its side"
}

# Routing layers in the flow's settings: signals on met1 to met4
set settings 0
foreach script [glob $::env(FLOW_SCRIPTS)/*.tcl] {
  set text [read [set handle [open $script]]]
  close $handle
  foreach {line range} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    incr settings
    if {![regexp {^met1-met4$} $range]} {
      fail "[file tail $script] routes signals on $range"
    }
  }
}
if {!$settings} {
  fail "no flow script sets the signal routing layers"
} else {
  pass "$settings routing layer settings keep signals on met1 to met4"
}

# Scan chains: eight, from scan_in to scan_out, 0 to 6 in clk and 7 in cfg_clk
set clock_of [dict create]
foreach clock {clk cfg_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# Find the net that drives a net through buffers
proc source_net {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sky130_fd_sc_hd__*buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
set plain {}
set loose_enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__sdfxtp_* $master]} {
    lappend flops [$inst getName]
    if {[source_net [[$inst findITerm SCE] getNet]] ne $scan_enable} {
      lappend loose_enables [$inst getName]
    }
  } elseif {[string match sky130_fd_sc_hd__df* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops have no scan twin: [lrange $plain 0 4]"
}
if {[llength $loose_enables]} {
  fail "[llength $loose_enables] scan enables are not driven from scan_en: [lrange $loose_enables 0 4]"
} else {
  pass "every scan enable is driven from scan_en"
}

# Find the flops that a net reaches, directly or through up to two gates
proc flops_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_behind [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}
# Find the scan inputs that a net reaches, directly or through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "scan_in\[$chain\] does not exist"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last ""
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] > 1} {
      fail "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {![llength $next]} {
      break
    }
    set last [lindex $next 0]
    set name [$last getName]
    lappend domains [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
    if {[regexp {\.stage1(\[\d+\])?_reg$} $name]} {
      set reached [flops_behind [[$last findITerm Q] getNet] 2]
      if {[llength $reached] != 1} {
        fail "synchronizer stage $name feeds [llength $reached] flops: $reached"
      }
    }
    set net [[$last findITerm Q] getNet]
    incr length
    if {$length > [llength $flops]} {
      fail "chain $chain loops"
      break
    }
  }
  set chained [expr {$chained + $length}]
  set reached [expr {[source_net [[$block findBTerm "scan_out\[$chain\]"] getNet]] eq $net}]
  set wanted [expr {$chain < 7 ? "clk" : "cfg_clk"}]
  set foreign [llength [lsearch -all -not -exact $domains $wanted]]
  if {!$reached || $foreign || !$length} {
    fail "chain $chain has $length flops, $foreign outside $wanted, reaches scan_out $reached"
  } elseif {[regexp {\.stage1(\[\d+\])?_reg$} [$last getName]]} {
    fail "chain $chain ends on synchronizer stage [$last getName]"
  } else {
    pass "chain $chain has $length $wanted flops"
  }
}
if {$chained != [llength $flops]} {
  fail "the chains hold $chained of [llength $flops] scan flops"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed on $::env(CHECK_DB)"
  exit 1
}
puts "check_floorplan: all checks passed on $::env(CHECK_DB)"
