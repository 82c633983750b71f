# Eulytite-DPP late change, functional budgets
# Read after constraints/eulytite_dpp.func.sdc, whose clocks, drivers, loads and exceptions stand.
# Only the -max delays change here, and the -min delays of 0.0 ns stay as that file sets them.

# Reference the mean clock arrival again
set clk_outside [at_mean_arrival clk]

# ADC bus
set_input_delay {*}$clk_outside -max 6.7 [get_ports {adc_data[*] adc_or[*]}]

# Event stream
set_input_delay {*}$clk_outside -max 6.7 [get_ports evt_ready]
set_output_delay {*}$clk_outside -max 6.7 [get_ports {evt_data[*] evt_valid}]
