# Tiangong-CABAC sign-off of the flat block
include = "signoff/cabac_dec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/cabac_dec.v"
def = "build/flow/final/cabac_dec.def"
gds = "build/flow/final/cabac_dec.gds"

[[mode]]
name = "func"
sdc = ["constraints/cabac_dec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_dec_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "block reset pin, taken into each clock domain by its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
