# Eulytite-DPP flow checks
# Holds a placed database to its constraints, macros and supplies; exits non-zero on any failure.
source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(CHECK_DB)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "flow_checks: FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "flow_checks: pass $message"
}

# Read the mode's SDC; a name that matches nothing is an error
set sdc $::env(CHECK_SDC)
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$read_error} {
  fail "$sdc does not read: $message"
}
set unmatched [regexp -all -line {not found} $text]
if {$unmatched} {
  fail "$sdc names $unmatched objects that do not exist"
} else {
  pass "$sdc names only existing objects"
}

# Find unconstrained endpoints and inputs
# An endpoint or input that only a set_max_delay bounds (the reset inputs) has a finite slack
# and counts as constrained.
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set section ""
set loose {}
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  switch -glob $section {
    "*unconstrained endpoint*" {
      set pins [get_pins -quiet $name]
      if {![llength $pins]} {
        set pins [get_ports -quiet $name]
      }
      set slack [expr {[llength $pins] ? [get_property $pins slack_max] : "INF"}]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend loose "endpoint $name"
      }
    }
    "*missing set_input_delay*" {
      set paths [find_timing_paths -from [get_ports $name] -path_delay max]
      if {![llength $paths] || abs([get_property [lindex $paths 0] slack]) > 1e20} {
        lappend loose "input $name"
      }
    }
    default {
      lappend loose "$section: $name"
    }
  }
}
if {[llength $loose]} {
  fail "[llength $loose] unconstrained items: [lrange $loose 0 9]"
} else {
  pass "every endpoint and input is constrained"
}

# Hold each macro to the core, the L, the manufacturing grid and its neighbours
set core [$block getCoreArea]
set notch_x [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * 3 / 4}]
set notch_y [expr {[$core yMin] + ([$core yMax] - [$core yMin]) * 2 / 3}]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    fail "macro $name reaches into the notch"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] != 10} {
  fail "the design has [llength $macros] macros instead of 10"
}
pass "checked [llength $macros] macros"

# Every supply pin is on its net, and each supply net's grid is connected
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  fail "[llength $open_pins] supply pins are not on their net: [lrange $open_pins 0 9]"
} else {
  pass "every supply pin is on VPWR or VGND"
}
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  } else {
    pass "$net grid is connected"
  }
}

if {$failures} {
  puts "flow_checks: $failures checks failed on $::env(CHECK_DB)"
  exit 1
}
puts "flow_checks: all checks passed on $::env(CHECK_DB)"
