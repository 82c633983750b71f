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

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
global_connect
report_design_area

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring

# Soften the corridor's blockage once the cells are legal
# check_placement counts the corridor's taps as off their rows under a hard blockage.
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
