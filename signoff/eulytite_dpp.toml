# Eulytite-DPP sign-off configuration
include = "signoff/eulytite_dpp.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; make passes its own with -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/eulytite_dpp.synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eulytite_dpp.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/eulytite_dpp.scan_shift.sdc"]

# Run-time copies of the SRAM LEFs, with an antenna gate area on every input so that antenna repair
# protects the pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan pins in functional mode, at the tester's budgets
# scan_en is held at 0 there, so these budgets bound only the pins' own wires and buffers.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit input slew to 0.04 ns, which no cell meets; the SDC's limit of 0.5 ns holds these pins"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; functional mode holds scan_en low"

# Crossings between clk and cfg_clk, and the asynchronous reset pins
[[crossing]]
scheme = "synchroniser"
from = ["port_req", "port_ack"]
reason = "the register port's request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["port_we", "port_addr", "port_wdata", "port_rdata"]
reason = "address, write data and read data held still while the synchronized request or acknowledge that qualifies them is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own domain's two-flop synchronizer"
