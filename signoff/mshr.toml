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

# Static drop: the chip's bumps, 50 um apart on each rail, VDD and VSS offset by 25 um, each landing on the M9
# straps under a 16 um pad; every bump whose centre lies over the core, in die coordinates
[power]
workload = "test=workload"
sources.VDD = [["M9", 26.08, 26.08], ["M9", 76.08, 26.08], ["M9", 126.08, 26.08], ["M9", 176.08, 26.08], ["M9", 226.08, 26.08], ["M9", 26.08, 76.08], ["M9", 76.08, 76.08], ["M9", 126.08, 76.08], ["M9", 176.08, 76.08], ["M9", 226.08, 76.08], ["M9", 26.08, 126.08], ["M9", 76.08, 126.08], ["M9", 126.08, 126.08], ["M9", 176.08, 126.08], ["M9", 226.08, 126.08]]
sources.VSS = [["M9", 51.08, 51.08], ["M9", 101.08, 51.08], ["M9", 151.08, 51.08], ["M9", 201.08, 51.08], ["M9", 251.08, 51.08], ["M9", 51.08, 101.08], ["M9", 101.08, 101.08], ["M9", 151.08, 101.08], ["M9", 201.08, 101.08], ["M9", 251.08, 101.08]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Outside drivers and loads, as the constraints set them in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan data in the functional mode: half a clk period keeps the chain ends timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# Scan shift: every port on the tester's budget of 3 ns in a 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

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
