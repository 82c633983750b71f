# Eulytite-DPP late change sign-off configuration
include = "signoff/eulytite_dpp_eco.limits.toml"
design = "design.json"
patience = 4

# The base flow's build folder and the late change's own, which make passes with -D
[vars]
flow = "build/flow"
eco = "build/eco"

# The base's routed netlist stands in for synthesis, so that equivalence is proved against the base
[files]
synth = "$flow/final.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# Frozen since the routed base: ports, logic, the clock tree, every cell's place, the outline, the
# other pins and the supply straps on met5. The stream pins move, and the change moves the stream's
# port buffers (output*) and deletes the base's repair buffers (wire*, max_cap63774, max_cap63777 and
# place61874) that led to the east edge. In the ready logic it moves the first inverter and its buffer
# (_099222_, place62003) beside the gates they drive, deletes the buffer chain below _099236_
# (place56180 to place56190, load_slew62573) and sizes that inverter up. The base's repair names these
# buffers anew in each run, and this check also fails on a listed name that matches no change, so the
# list names those of the base that the release's late change is made on (the fifth full run's).
# Antenna diodes are no part of this check.
[frozen]
start = "$flow/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = ["evt_ready", "evt_valid", "evt_data*", "output*", "wire*", "max_cap63774", "max_cap63777", "place61874",
  "_099222_", "place62003", "_099236_", "load_slew62573",
  "place56180", "place56181", "place56182", "place56183", "place56184", "place56185", "place56186", "place56187", "place56188", "place56189", "place56190"]
reason = "the late change moves the event stream's pins to the north edge and buffers their routes anew"

# At most 1,200 cells added, removed, resized or moved, antenna diodes aside
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1200

[[mode]]
name = "func"
sdc = ["constraints/eulytite_dpp.func.sdc", "eco/eulytite_dpp_eco.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/eulytite_dpp.scan_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan pins in functional mode, at the tester's budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit input slew to 0.04 ns, which no cell meets; the SDC's limit of 0.5 ns holds these pins"

# The base's routed netlist already holds the scan chains, so equivalence compares them too
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops and chains are inserted by the base flow after synthesis; functional mode holds scan_en low"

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
