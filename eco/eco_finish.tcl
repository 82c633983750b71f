# Eulytite-DPP late change, finishing
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
read_stage eco_route
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $func_sdc
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
report_design_area

# Write the final database, DEF and netlist
write_stage final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
puts "eco_finish: wrote final.def and final.v"

# Extract parasitics
extract_scenes final

# Report the changed interfaces, then the whole block at each corner
set eco_report $flow_dir/reports/final_interface_timing.rpt
set eco_source "$flow_dir/final.odb, parasitics from $flow_dir/final_slow.spef and final_fast.spef"
source eco/eco_timing.tcl
set report_stage final
source scripts/clock_report.tcl
source $::env(FLOW_SCRIPTS)/timing_report.tcl
report_corners $report_stage
