# Eulytite-DPP placement
source $::env(FLOW_SCRIPTS)/setup.tcl
read_stage scan
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# Buffer the ports
# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
insert_buffer -net scan_en -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name scan_en_buffer -net_name scan_en_buffered

# Split the tie cells by load, each new one beside its pin
# Synthesis gave one conb_1 for each constant, and one of them drove the 82 SRAM wmask pins across
# the die at 8.4 ns of slew.
repair_tie_fanout -separation 4 [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout -separation 4 [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Repair the scan enable's nets with its case analysis lifted
# Both modes hold scan_en constant, and repair_design then passes over its nets, whose slew still
# counts. They reach every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_connect
report_design_area

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring

# Soften the corridor's and channels' blockages once the cells are legal
# check_placement counts the taps under a hard blockage as off their rows.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] xMax] < [[$block getCoreArea] xMax]} {
    $blockage setSoft
  }
}
check_placement -verbose

write_stage place

# Report slow-corner timing with scan flops, clock gates, derates and uncertainty
estimate_parasitics -placement
set report_stage place
source $::env(FLOW_SCRIPTS)/timing_report.tcl
