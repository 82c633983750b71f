# Eulytite-DPP timing report
# Sourced by a stage with its design, SDC and parasitics loaded, and with report_stage set.

set report_dir $flow_dir/reports
file mkdir $report_dir
set report $report_dir/${report_stage}_timing.rpt

# Summary
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts [format "timing: %s setup WNS %.3f ns, TNS %.2f ns" $report_stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]

# Add a heading to the report
proc heading {report text} {
  set handle [open $report a]
  puts $handle "\n$text"
  close $handle
}

close [open $report w]
heading $report "Eulytite-DPP $report_stage timing at ss_100C_1v60, the SRAMs at their typical view"
heading $report [format "setup WNS %.3f ns, TNS %.2f ns" [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]

# Worst slack of each path group
report_worst_slack -max >> $report
foreach group {clk cfg_clk} {
  puts "timing: $report_stage worst $group path"
  report_checks -path_delay max -path_group $group -format end -group_path_count 1 >> $report
}

# Twenty worst paths
heading $report "Twenty worst setup endpoints"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
heading $report "Twenty worst setup paths"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $report

# Fast trigger hops across the die
heading $report "Fast trigger, front end to transport register"
for {set c 0} {$c < 4} {incr c} {
  report_checks -path_delay max -from [get_cells "g_channel\\\[$c\\\].u_front_end.trig_merged_reg"] \
    -to [get_cells "trig_transport\\\[$c\\\]_reg"] -fields {slew capacitance fanout} -digits 3 >> $report
}
heading $report "Fast trigger, transport to output register"
for {set c 0} {$c < 4} {incr c} {
  report_checks -path_delay max -from [get_cells "trig_transport\\\[$c\\\]_reg"] \
    -to [get_cells "fast_trig\\\[$c\\\]_reg"] -fields {slew capacitance fanout} -digits 3 >> $report
}

# SRAM half-cycle reads, macro data out to the wrappers' capture registers
heading $report "SRAM reads, data out to capture register, worst path of each macro"
set macros [get_cells -filter "ref_name =~ sky130_sram_*" *]
foreach macro $macros {
  report_checks -path_delay max -through [get_pins -of_objects $macro -filter "direction == output"] -format end >> $report
}
heading $report "SRAM reads, the worst path in full"
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] \
  -fields {slew capacitance fanout} -digits 3 >> $report
puts "timing: wrote $report"
