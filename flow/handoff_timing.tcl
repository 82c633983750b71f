# Eulytite-DPP hand-off timing report
source $::env(FLOW_SCRIPTS)/handoff_setup.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# Read the level at one corner, the mode's constraints with the tree built, and the corner's parasitics
# Suppress the warning that clk and cfg_clk share no period, since set_max_delay bounds every crossing.
suppress_message STA 1010
read_level $corner
set ::clock_tree_built 1
set sdc_files [mode_sdc $mode]
foreach sdc $sdc_files {
  read_sdc $sdc
}
set spef [corner_spef $corner]
read_spef $spef
puts "handoff: timing $mode at $corner"

# Write the mode's constraints as the timer holds them, once, from the slow corner
# The port budgets then name the reference register that the mean arrival picked, so the file needs
# nothing beyond a standard SDC reader.
if {$corner eq "ss_100C_1v60"} {
  write_sdc -no_timestamp -digits 4 $out_dir/$level.$mode.sdc
  puts "handoff: wrote $level.$mode.sdc"
}

# Sum up setup and hold
set summary {}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e6} {
    error "handoff: no constrained $check path in $mode at $corner"
  }
  set total [sta::total_negative_slack_cmd $side]

  # Count each endpoint below zero once, whatever path groups it lies in
  set ends {}
  foreach path [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path slack] < 0.0} {
      dict set ends [get_full_name [[$path vertex] pin]] 1
    }
  }
  set failing [dict size $ends]
  dict set summary $check [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
  puts [format "handoff: %s %s %-5s worst slack %.3f ns, TNS %.3f ns, %d failing endpoints" \
    $mode $corner $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}

# Find the worst slack at each interface, from its inputs or to its outputs
set interfaces {
  "ADC bus"        -from {adc_data[*] adc_or[*]}
  "veto"           -from veto
  "evt_ready"      -from evt_ready
  "event stream"   -to {evt_data[*] evt_valid}
  "fast trigger"   -to {fast_trig[*]}
  "register in"    -from {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
  "register out"   -to {cfg_ack cfg_rdata[*]}
  "scan in"        -from {scan_en scan_in[*]}
  "scan out"       -to {scan_out[*]}
  "resets"         -from {rst_n cfg_rst_n}
}
set interface_lines {}
foreach {name direction patterns} $interfaces {
  set ports [get_ports $patterns]
  set row [format "  %-14s" $name]
  foreach side {max min} {
    set paths [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $paths]} {
      append row [format " %10.3f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
    } else {
      append row [format " %10s" "untimed"]
    }
  }
  lappend interface_lines $row
}

# Write the report
set report $out_dir/reports/timing_${mode}_$corner.rpt
set handle [open_report $report "timing of mode $mode at $corner" [list \
  "Constraints: [join $sdc_files {, }]" \
  "Parasitics: $spef" \
  "Cells: [dict get $corner_liberty $corner], SRAMs at their typical view at every corner" \
  "Estimate: paths through the SRAMs rest on their typical-only Liberty view, with 10% derate on their own arcs."]]
puts $handle [format "%-6s %12s %12s %18s" check worst_ns tns_ns failing_endpoints]
dict for {check figures} $summary {
  lassign $figures worst total failing
  puts $handle [format "%-6s %12.3f %12.3f %18d" $check $worst $total $failing]
}
puts $handle ""
puts $handle "Worst slack at each interface, in ns (untimed where the mode holds no path)"
puts $handle [format "  %-14s %10s %10s" interface setup hold]
puts $handle [join $interface_lines \n]
close $handle

# Append the worst endpoints and paths
proc heading {report text} {
  set handle [open $report a]
  puts $handle "\n$text"
  close $handle
}

heading $report "Worst slack of each path group, setup"
report_checks -path_delay max -format end -group_path_count 1 >> $report
heading $report "Worst slack of each path group, hold"
report_checks -path_delay min -format end -group_path_count 1 >> $report
heading $report "Twenty worst setup endpoints"
report_checks -path_delay max -format end -group_path_count 20 -endpoint_path_count 1 >> $report
heading $report "Twenty worst hold endpoints"
report_checks -path_delay min -format end -group_path_count 20 -endpoint_path_count 1 >> $report
heading $report "Worst setup path of each path group"
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 >> $report
heading $report "Worst hold path of each path group"
report_checks -path_delay min -fields {slew capacitance fanout} -digits 3 >> $report
puts "handoff: wrote $report"

# Measure the clock trees in the functional mode
# clock_report.tcl writes reports/CORNER_clock.rpt beside this report.
if {$mode eq "func"} {
  set flow_dir $out_dir
  set report_stage $corner
  source scripts/clock_report.tcl
}
