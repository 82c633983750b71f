# Eulytite-DPP global placement
source $::env(FLOW_SCRIPTS)/setup.tcl
read_stage pdn
read_sdc $func_sdc
source $platform/setRC.tcl

# Route signals on met1 to met4 only; met5 carries power
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep tie cells apart from their neighbours
# A conb_1 abutting some cells breaks the npc.2 spacing rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place the cells
# The cells fill about a fifth of the free rows. At a density of 0.55 they packed into a band 700 um
# tall around the channel mouths, and the strict global route overflowed there; at 0.40 they spread
# over the north band and route without overflow. Lower densities pushed cells into the notch.
set options [list -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

# Move each SRAM capture register, with the gate in front of it, next to its data pin
# The macros drive read data after the falling edge, so the capture register has half a cycle and must
# sit at the pin; the placer would pull it toward the logic that reads it.
proc cells_to_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
      return [list $inst]
    }
    if {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set behind [cells_to_flop [$output getNet] [expr {$depth - 1}]]
          if {[llength $behind]} {
            return [list $inst {*}$behind]
          }
        }
      }
    }
  }
  return {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - round(($::env(MACRO_KEEPOUT) + 4.0) * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round(($::env(MACRO_KEEPOUT) + 2.0) * $dbu)}]
    }
    foreach inst [cells_to_flop [$iterm getNet] 2] {
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "global_place: moved $moved capture cells to the SRAM data pins"

# Report the estimated timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage global_place
