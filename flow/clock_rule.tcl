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
