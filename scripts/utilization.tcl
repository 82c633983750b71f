# Eulytite-DPP utilization over the L
# Standard cells, taps and macros over the core's L, which is the core box less its northeast
# quarter of the width by third of the height.

proc l_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
  set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
  set l_area [expr {$width * $height * (1.0 - 1.0 / 12.0)}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNATIE}} {
      set cells [expr {$cells + $area}]
    }
  }
  return [dict create width $width height $height l_area $l_area cells $cells taps $taps macros $macros \
    percent [expr {100.0 * ($cells + $taps + $macros) / $l_area}]]
}

# Print the figures of a database named in UTILIZATION_DB
if {[info exists ::env(UTILIZATION_DB)]} {
  read_db $::env(UTILIZATION_DB)
  set figures [l_utilization]
  puts [format "utilization: core %.2f x %.2f um, L %.0f um2, cells %.0f um2, taps %.0f um2, macros %.0f um2: %.2f%%" \
    [dict get $figures width] [dict get $figures height] [dict get $figures l_area] [dict get $figures cells] \
    [dict get $figures taps] [dict get $figures macros] [dict get $figures percent]]
}
