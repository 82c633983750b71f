# Eulytite-DPP analysis corners

# Read the fast Liberty beside the slow one
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $fast_lib

# Make a slow and a fast scene of the one mode
# The libraries are already read, so the corners are scenes defined by library name. The SRAMs
# have only their typical view, which goes into both.
set macro_lib_names {}
foreach lib $macro_libs {
  lappend macro_lib_names [file rootname [file tail $lib]]_TT_1p8V_25C_lib
}
define_scene slow -mode [sta::cmd_mode] -liberty [list sky130_fd_sc_hd__ss_100C_1v60 {*}$macro_lib_names]
define_scene fast -mode [sta::cmd_mode] -liberty [list sky130_fd_sc_hd__ff_n40C_1v95 {*}$macro_lib_names]
puts "flow: scenes [sta::get_scenes]"

# Report setup and hold at each corner, and the SRAM reads, for a stage
# Call after timing_report.tcl, with the stage's parasitics loaded.
proc report_corners {report_stage} {
  global flow_dir report
  set summary $flow_dir/reports/${report_stage}_summary.rpt
  set handle [open $summary w]
  puts $handle "Eulytite-DPP $report_stage, setup and hold at each scene"

  # Sum up setup and hold at each scene
  foreach scene {slow fast} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
      set line [format "timing: %s %s %-5s WNS %.3f ns, TNS %.2f ns" $report_stage $scene $check $wns $tns]
      puts $line
      puts $handle $line
    }
  }

  # Count the endpoints that miss
  foreach scene {slow fast} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set ends [find_timing_paths -path_delay $side -scenes $scene -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
      set line [format "timing: %s %s %-5s %d failing endpoints" $report_stage $scene $check [llength $ends]]
      puts $line
      puts $handle $line
    }
  }
  close $handle

  # Show the worst hold paths at each scene
  foreach scene {slow fast} {
    heading $report "Ten worst hold endpoints at $scene"
    report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 -format end >> $report
    heading $report "Worst hold path at $scene"
    report_checks -path_delay min -scenes $scene -fields {slew capacitance fanout} -digits 3 >> $report
  }

  # List each SRAM read with the clock arrivals at both ends
  # The macro launches at its falling edge and the register captures half a cycle later, so a late
  # macro clock or an early register clock eats the half cycle.
  set handle [open $summary a]
  puts $handle "\nSRAM reads at slow: slack, macro clock arrival, capture clock arrival (ns)"
  foreach macro [get_cells -filter "ref_name =~ sky130_sram_*" *] {
    foreach port {0 1} {
      set pins [get_pins -quiet -of_objects $macro -filter "name =~ dout$port*"]
      if {![llength $pins]} {
        continue
      }
      set clock_pin [lindex [get_pins -of_objects $macro -filter "name == clk$port"] 0]
      set arrivals [::clock_arrival::edges [lindex [$clock_pin vertices] 0] rise max]
      set macro_clock [expr {[dict exists $arrivals {clk slow rise}] ? [dict get $arrivals {clk slow rise}] : 0.0}]
      foreach end [find_timing_paths -path_delay max -scenes slow -through $pins -group_path_count 1] {
        puts $handle [format "  %-44s dout%d %7.3f %7.3f %7.3f  %s" [get_full_name $macro] $port \
          [sta::time_sta_ui [$end slack]] [sta::time_sta_ui $macro_clock] \
          [sta::time_sta_ui [$end target_clk_delay]] [get_full_name [[$end vertex] pin]]]
      }
    }
  }
  close $handle
  puts "timing: wrote $summary"
}

# Extract the routed parasitics for each scene, from the PDK's extraction rules
# The slow scene takes the maximum RC and the fast one the minimum. The platform's own rules gave
# 0.6 ns less setup loss on the routed paths than the sign-off extraction did.
proc extract_scenes {name} {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  define_process_corner -ext_model_index 0 X
  foreach {scene rc} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $::flow_dir/${name}_$scene.spef
  }
  foreach scene {slow fast} {
    read_spef -corner $scene $::flow_dir/${name}_$scene.spef
  }
  puts "flow: extracted ${name}_slow.spef and ${name}_fast.spef"
}
