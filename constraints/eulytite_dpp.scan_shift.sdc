# Eulytite-DPP scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift enable
# Shift holds scan_en high, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk cfg_clk}]
set_load 0.020 [all_outputs]

# Slew limit
# The SRAM views carry a 0.04 ns input slew limit that no cell meets; the flow reads copies without it.
# This limit, the SRAM library's own default, holds every pin instead, the macro inputs included.
set_max_transition 0.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so their own arcs take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Tester budgets on the clk side
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {adc_data[*] adc_or[*] veto evt_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {evt_data[*] evt_valid fast_trig[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# Tester budgets on the cfg_clk side; chain 7 holds the cfg_clk flops
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay {*}$cfg_outside -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs
set_input_delay {*}$cfg_outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0.0 -add_delay [get_ports scan_en]

# Reset inputs
# Both resets are asynchronous at the pin and enter two-flop synchronizers, so their paths are bounded
# to one functional clk period and have no hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register port crossings
# The request and acknowledge each enter a two-flop synchronizer, and the address, write data and read
# data that they qualify are held still until the synchronized edge is seen, two destination cycles
# later. The tester drives the two clock pins apart, so each crossing keeps the functional bound of one
# clk period and has no hold check.
set request_side [get_cells {port_req_reg port_we_reg port_addr[*]_reg port_wdata[*]_reg}]
set acknowledge_side [get_cells {port_ack_reg port_rdata[*]_reg}]
set_max_delay 13.333 -ignore_clock_latency -from $request_side -to [get_clocks clk]
set_false_path -hold -from $request_side -to [get_clocks clk]
set_max_delay 13.333 -ignore_clock_latency -from $acknowledge_side -to [get_clocks cfg_clk]
set_false_path -hold -from $acknowledge_side -to [get_clocks cfg_clk]
