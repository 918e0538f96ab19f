# Sign-off of the mshr block, final revision with the merge-on ECO
include = "signoff/mshr.limits.toml"
name = "mshr-final-eco"
design = "build/final_eco/design.json"
related_clocks = [["clk", "cfg_clk"]]

# Time-outs doubled: the func-mode audit at SS took 56 minutes alone, and had reached 942 of the 988 ports when
# its hour ran out on a loaded machine
patience = 2

[files]
synth = "build/final_eco/synth/mshr.v"
def = "build/final_eco/flow/final.def"
gds = "build/final_eco/flow/final.gds"

# A metal-only change on the final's routed database
[frozen]
start = "build/final/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the merge-on bit is made from the final revision's spare cells after its base layers, so only metal and vias may change"

# Utilization of the final netlist, in the frozen outline
[[goal]]
figure = "utilisation_pct"
max = 56

# Static drop: the chip's bumps, 50 um apart on each rail, VDD and VSS offset by 25 um, each landing on the M9
# straps under a 16 um pad; every bump whose centre lies over the core, in die coordinates
[power]
workload = "test=workload,revision=final"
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

# Ports that the flit format and the AXI4-Lite map leave unused
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[15]",
    "axi_wdata[23]", "axi_wstrb", "mesh_out_credit[1]", "mesh_out_credit[2]",
    "mesh_in_flit[272]", "mesh_in_flit[273]", "mesh_in_flit[274]", "mesh_in_flit[275]", "mesh_in_flit[276]", "mesh_in_flit[277]",
    "mesh_in_flit[279]", "mesh_in_flit[280]", "mesh_in_flit[281]", "mesh_in_flit[282]", "mesh_in_flit[283]", "mesh_in_flit[284]",
    "mesh_in_flit[285]",
]
reason = "registers are word-addressed and written whole, CONFIG bits 15 and 23 are reserved, the block sends on the request channel alone, and an arriving flit's destination and source fields are not needed"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "mesh_out_vc", "mesh_out_kind",
    "mesh_out_flit[43]", "mesh_out_flit[44]", "mesh_out_flit[45]", "mesh_out_flit[46]", "mesh_out_flit[47]", "mesh_out_flit[48]",
    "mesh_out_flit[49]", "mesh_out_flit[50]", "mesh_out_flit[51]", "mesh_out_flit[52]", "mesh_out_flit[53]", "mesh_out_flit[54]",
    "mesh_out_flit[55]", "mesh_out_flit[56]", "mesh_out_flit[57]", "mesh_out_flit[58]", "mesh_out_flit[59]", "mesh_out_flit[60]",
    "mesh_out_flit[61]", "mesh_out_flit[62]", "mesh_out_flit[63]", "mesh_out_flit[64]", "mesh_out_flit[65]", "mesh_out_flit[66]",
    "mesh_out_flit[67]", "mesh_out_flit[68]", "mesh_out_flit[69]", "mesh_out_flit[70]", "mesh_out_flit[71]", "mesh_out_flit[72]",
    "mesh_out_flit[73]", "mesh_out_flit[74]", "mesh_out_flit[75]", "mesh_out_flit[76]", "mesh_out_flit[77]", "mesh_out_flit[78]",
    "mesh_out_flit[79]", "mesh_out_flit[80]", "mesh_out_flit[81]", "mesh_out_flit[82]", "mesh_out_flit[83]", "mesh_out_flit[84]",
    "mesh_out_flit[85]", "mesh_out_flit[86]", "mesh_out_flit[87]", "mesh_out_flit[88]", "mesh_out_flit[89]", "mesh_out_flit[90]",
    "mesh_out_flit[91]", "mesh_out_flit[92]", "mesh_out_flit[93]", "mesh_out_flit[94]", "mesh_out_flit[95]", "mesh_out_flit[96]",
    "mesh_out_flit[97]", "mesh_out_flit[98]", "mesh_out_flit[99]", "mesh_out_flit[100]", "mesh_out_flit[101]", "mesh_out_flit[102]",
    "mesh_out_flit[103]", "mesh_out_flit[104]", "mesh_out_flit[105]", "mesh_out_flit[106]", "mesh_out_flit[107]", "mesh_out_flit[108]",
    "mesh_out_flit[109]", "mesh_out_flit[110]", "mesh_out_flit[111]", "mesh_out_flit[112]", "mesh_out_flit[113]", "mesh_out_flit[114]",
    "mesh_out_flit[115]", "mesh_out_flit[116]", "mesh_out_flit[117]", "mesh_out_flit[118]", "mesh_out_flit[119]", "mesh_out_flit[120]",
    "mesh_out_flit[121]", "mesh_out_flit[122]", "mesh_out_flit[123]", "mesh_out_flit[124]", "mesh_out_flit[125]", "mesh_out_flit[126]",
    "mesh_out_flit[127]", "mesh_out_flit[128]", "mesh_out_flit[129]", "mesh_out_flit[130]", "mesh_out_flit[131]", "mesh_out_flit[132]",
    "mesh_out_flit[133]", "mesh_out_flit[134]", "mesh_out_flit[135]", "mesh_out_flit[136]", "mesh_out_flit[137]", "mesh_out_flit[138]",
    "mesh_out_flit[139]", "mesh_out_flit[140]", "mesh_out_flit[141]", "mesh_out_flit[142]", "mesh_out_flit[143]", "mesh_out_flit[144]",
    "mesh_out_flit[145]", "mesh_out_flit[146]", "mesh_out_flit[147]", "mesh_out_flit[148]", "mesh_out_flit[149]", "mesh_out_flit[150]",
    "mesh_out_flit[151]", "mesh_out_flit[152]", "mesh_out_flit[153]", "mesh_out_flit[154]", "mesh_out_flit[155]", "mesh_out_flit[156]",
    "mesh_out_flit[157]", "mesh_out_flit[158]", "mesh_out_flit[159]", "mesh_out_flit[160]", "mesh_out_flit[161]", "mesh_out_flit[162]",
    "mesh_out_flit[163]", "mesh_out_flit[164]", "mesh_out_flit[165]", "mesh_out_flit[166]", "mesh_out_flit[167]", "mesh_out_flit[168]",
    "mesh_out_flit[169]", "mesh_out_flit[170]", "mesh_out_flit[171]", "mesh_out_flit[172]", "mesh_out_flit[173]", "mesh_out_flit[174]",
    "mesh_out_flit[175]", "mesh_out_flit[176]", "mesh_out_flit[177]", "mesh_out_flit[178]", "mesh_out_flit[179]", "mesh_out_flit[180]",
    "mesh_out_flit[181]", "mesh_out_flit[182]", "mesh_out_flit[183]", "mesh_out_flit[184]", "mesh_out_flit[185]", "mesh_out_flit[186]",
    "mesh_out_flit[187]", "mesh_out_flit[188]", "mesh_out_flit[189]", "mesh_out_flit[190]", "mesh_out_flit[191]", "mesh_out_flit[192]",
    "mesh_out_flit[193]", "mesh_out_flit[194]", "mesh_out_flit[195]", "mesh_out_flit[196]", "mesh_out_flit[197]", "mesh_out_flit[198]",
    "mesh_out_flit[199]", "mesh_out_flit[200]", "mesh_out_flit[201]", "mesh_out_flit[202]", "mesh_out_flit[203]", "mesh_out_flit[204]",
    "mesh_out_flit[205]", "mesh_out_flit[206]", "mesh_out_flit[207]", "mesh_out_flit[208]", "mesh_out_flit[209]", "mesh_out_flit[210]",
    "mesh_out_flit[211]", "mesh_out_flit[212]", "mesh_out_flit[213]", "mesh_out_flit[214]", "mesh_out_flit[215]", "mesh_out_flit[216]",
    "mesh_out_flit[217]", "mesh_out_flit[218]", "mesh_out_flit[219]", "mesh_out_flit[220]", "mesh_out_flit[221]", "mesh_out_flit[222]",
    "mesh_out_flit[223]", "mesh_out_flit[224]", "mesh_out_flit[225]", "mesh_out_flit[226]", "mesh_out_flit[227]", "mesh_out_flit[228]",
    "mesh_out_flit[229]", "mesh_out_flit[230]", "mesh_out_flit[231]", "mesh_out_flit[232]", "mesh_out_flit[233]", "mesh_out_flit[234]",
    "mesh_out_flit[235]", "mesh_out_flit[236]", "mesh_out_flit[237]", "mesh_out_flit[238]", "mesh_out_flit[239]", "mesh_out_flit[240]",
    "mesh_out_flit[241]", "mesh_out_flit[242]", "mesh_out_flit[243]", "mesh_out_flit[244]", "mesh_out_flit[245]", "mesh_out_flit[246]",
    "mesh_out_flit[247]", "mesh_out_flit[248]", "mesh_out_flit[249]", "mesh_out_flit[250]", "mesh_out_flit[251]", "mesh_out_flit[252]",
    "mesh_out_flit[253]", "mesh_out_flit[254]", "mesh_out_flit[255]", "mesh_out_flit[256]", "mesh_out_flit[257]", "mesh_out_flit[258]",
    "mesh_out_flit[259]", "mesh_out_flit[260]", "mesh_out_flit[261]", "mesh_out_flit[287]",
]
reason = "a request flit is always a single flit on the request channel, its ack field and upper payload are zero by the flit format, and the AXI4-Lite responses are OKAY or SLVERR only"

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
