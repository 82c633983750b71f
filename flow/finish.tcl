# Eulytite-DPP finishing
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
read_stage route
set ::clock_tree_built 1
read_sdc $func_sdc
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
puts "flow: wrote final.def and final.v"

# Extract parasitics and report timing at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $flow_dir/final.spef
}
set report_stage final
source scripts/clock_report.tcl
source $::env(FLOW_SCRIPTS)/timing_report.tcl
report_corners $report_stage
