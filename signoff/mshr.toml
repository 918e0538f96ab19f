# Sign-off of the mshr block, base revision
include = "signoff/mshr.limits.toml"
name = "mshr-$variant"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/mshr.v"
def = "build/$variant/flow/final.def"
gds = "build/$variant/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted and released through two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
