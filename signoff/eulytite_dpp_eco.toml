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
# port buffers (output*) and the evt_ready port buffer, and deletes or sizes the base's repair buffers
# (wire*) that led to the east edge. In the ready logic it moves the first inverter and its buffer
# (_098540_, place61700) beside the gates they drive, deletes the buffer trees below _098541_,
# _142435_ and _098552_ (load_slew65245, place44921, place44922, place55938 to place55949,
# place59988 to place59991, place61577), sizes _098552_ up, and its setup repair of the ready logic
# sizes _100318_, _100439_ and _142426_ up. The base's synthesis and repair name these cells anew in
# each run, and this check also fails on a listed name that matches no change, so the list names
# those of the base that the release's late change is made on (the tenth full run's), as
# scripts/eco_cell_count.tcl lists them. Cells sized in their place count as no change here (the
# repair also sized _100456_ and place44198 up, which kept their places), and antenna diodes are no
# part of this check.
[frozen]
start = "$flow/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = ["evt_ready", "evt_valid", "evt_data*", "output*", "wire*", "_098540_", "place61700",
  "load_slew65245", "place44921", "place44922",
  "place55938", "place55939", "place55940", "place55941", "place55942", "place55943", "place55944", "place55945", "place55946", "place55947", "place55948", "place55949",
  "place59988", "place59989", "place59990", "place59991", "place61577",
  "_098552_", "_100318_", "_100439_", "_142426_"]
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
