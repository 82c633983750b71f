# Eulytite-DPP finishing
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
# The routed database: the repair stage's, or the timing ECO's when that stage runs (ROUTE_ECO)
read_stage [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "route_repair"}]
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
extract_scenes final
set report_stage final
source scripts/clock_report.tcl
source $::env(FLOW_SCRIPTS)/timing_report.tcl
report_corners $report_stage
