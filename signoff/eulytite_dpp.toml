# Eulytite-DPP sign-off configuration
include = "signoff/eulytite_dpp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/eulytite_dpp.synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eulytite_dpp.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/eulytite_dpp.scan_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; functional mode holds scan_en low"
