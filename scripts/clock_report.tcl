# Eulytite-DPP clock tree report
# Sourced by a stage with propagated clocks and parasitics, or run alone on CLOCK_REPORT_DB.

# Load a database when run alone
set clock_report_alone [expr {[info exists ::env(CLOCK_REPORT_DB)] && ![info exists ::flow_dir]}]
if {$clock_report_alone} {
  source $::env(FLOW_SCRIPTS)/setup.tcl
  source $::env(FLOW_SCRIPTS)/corners.tcl
  read_db $::env(CLOCK_REPORT_DB)
  set ::clock_tree_built 1
  read_sdc $func_sdc
  source $platform/setRC.tcl
  if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    # The name stands for one file a scene, NAME_slow.spef and NAME_fast.spef
    foreach scene {slow fast} {
      set spef [file rootname $::env(CLOCK_REPORT_SPEF)]_$scene.spef
      if {![file exists $spef]} {
        error "clock_report: no parasitics file $spef"
      }
      read_spef -corner $scene $spef
    }
  } else {
    estimate_parasitics -placement
  }
}

set insertion_limit 3.5
set skew_limit 0.6

# Collect the late arrival of each sink's active edge, by clock and scene
# Every register and SRAM clock pin is a sink; a pin on an inverted branch counts its falling edge.
proc sink_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      set edge rise
    }
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      lassign $key clock scene
      dict set found $clock $scene [sta::get_full_name $pin] $time
    }
  }
  return $found
}

set report_lines {}
set clock_failures 0
set arrivals [sink_arrivals]
foreach clock {clk cfg_clk} {
  if {![dict exists $arrivals $clock]} {
    puts "clock_report: FAIL $clock reaches no sink with a propagated arrival"
    incr clock_failures
    continue
  }
  dict for {scene pins} [dict get $arrivals $clock] {
    set times [dict values $pins]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    set latest_pin [lindex [lsort -real -stride 2 -index 1 -decreasing $pins] 0]
    set earliest_pin [lindex [lsort -real -stride 2 -index 1 $pins] 0]

    # Compare the SRAM clock pins with the registers
    set macro_times {}
    dict for {pin time} $pins {
      if {[string match *u_macro/clk* $pin]} {
        lappend macro_times $time
      }
    }
    set verdict pass
    if {$latest > $insertion_limit * 1e-9 || $skew > $skew_limit * 1e-9} {
      set verdict FAIL
      incr clock_failures
    }
    set line [format "clock_report: %-4s %-7s %-5s sinks %5d  insertion %.3f ns (limit %.1f)  skew %.3f ns (limit %.1f)  mean %.3f ns" \
      $verdict $clock $scene [llength $times] [sta::time_sta_ui $latest] $insertion_limit \
      [sta::time_sta_ui $skew] $skew_limit [sta::time_sta_ui $mean]]
    puts $line
    lappend report_lines $line
    lappend report_lines [format "  latest %s %.3f ns, earliest %s %.3f ns" \
      $latest_pin [sta::time_sta_ui $latest] $earliest_pin [sta::time_sta_ui $earliest]]
    if {[llength $macro_times]} {
      set line [format "  SRAM clock pins %d: %.3f to %.3f ns, mean %+.3f ns from all sinks" [llength $macro_times] \
        [sta::time_sta_ui [tcl::mathfunc::min {*}$macro_times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$macro_times]] \
        [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times] - $mean}]]]
      puts "clock_report: $line"
      lappend report_lines $line
    }
  }
}

# Write the report beside the stage's timing report
if {[info exists report_stage]} {
  file mkdir $flow_dir/reports
  set handle [open $flow_dir/reports/${report_stage}_clock.rpt w]
  puts $handle "Eulytite-DPP $report_stage clock trees, late arrival of each sink's active edge"
  puts $handle [join $report_lines \n]
  close $handle
}

if {$clock_report_alone} {
  exit [expr {$clock_failures ? 1 : 0}]
}
