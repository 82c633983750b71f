# Eulytite-DPP late change sign-off limits

kind = "block"
kit = "sky130hd"

# Planned size 38,000 cells, held as a ceiling at twice that
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Six milliwatts for each SRAM macro in the IR-drop analysis
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# ADC bus, at the final timing model of the ADC interface, 6.7 ns
[[timing.port]]
name = ["adc_data*", "adc_or*"]
modes = ["func"]
input_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Veto
[[timing.port]]
name = "veto"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Fast trigger
[[timing.port]]
name = "fast_trig*"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Event stream, moved to the north edge, at 6.7 ns
[[timing.port]]
name = "evt_ready"
modes = ["func"]
input_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["evt_data*", "evt_valid"]
modes = ["func"]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Register port, timed to cfg_clk
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 22.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 22.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Clock pins, driven by the chip's clock buffers
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_4"

# Resets and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Tester budgets in scan shift, for every pin
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Solver refresh of one 128-sample class, in clk cycles
[[goal]]
figure = "bench_solve_cycles"
max = 50000

# Fast trigger latency, ADC pin to trigger pin, in clk cycles
[[goal]]
figure = "bench_trigger_latency"
max = 9

# Outline frozen at RTL freeze: the L sized for 46% starting utilization, its bounding box 3,562.24 by 2,399.04 um
[[goal]]
figure = "die_area_um2"
max = 8546000
