# axi_clk is clk divided by two at the source, timed together in one period
related_clocks = [["clk", "axi_clk"]]

# The constraint audit takes every port in turn in each mode, and on the layouts rebuilt
# after the AXI reset change it ran past the hour that a patience of 3 gives (run S39).
patience = 6

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# scan_enable is 0 in the functional mode, so the scan ports carry nothing
# there; they are timed like the link ports on their edges
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.445]

# phi bits 31:25 carry nothing that the specification uses, and AXI address
# bits 1:0 are ignored (word accesses)
[[allow]]
what = "unread_input"
names = [
  "phi_data[25]", "phi_data[26]", "phi_data[27]", "phi_data[28]", "phi_data[29]", "phi_data[30]",
  "phi_data[31]", "phi_data[57]", "phi_data[58]", "phi_data[59]", "phi_data[60]", "phi_data[61]",
  "phi_data[62]", "phi_data[63]", "phi_data[89]", "phi_data[90]", "phi_data[91]", "phi_data[92]",
  "phi_data[93]", "phi_data[94]", "phi_data[95]", "phi_data[121]", "phi_data[122]", "phi_data[123]",
  "phi_data[124]", "phi_data[125]", "phi_data[126]", "phi_data[127]", "phi_data[153]", "phi_data[154]",
  "phi_data[155]", "phi_data[156]", "phi_data[157]", "phi_data[158]", "phi_data[159]", "phi_data[185]",
  "phi_data[186]", "phi_data[187]", "phi_data[188]", "phi_data[189]", "phi_data[190]", "phi_data[191]",
  "phi_data[217]", "phi_data[218]", "phi_data[219]", "phi_data[220]", "phi_data[221]", "phi_data[222]",
  "phi_data[223]", "phi_data[249]", "phi_data[250]", "phi_data[251]", "phi_data[252]", "phi_data[253]",
  "phi_data[254]", "phi_data[255]", "phi_data[281]", "phi_data[282]", "phi_data[283]", "phi_data[284]",
  "phi_data[285]", "phi_data[286]", "phi_data[287]", "phi_data[313]", "phi_data[314]", "phi_data[315]",
  "phi_data[316]", "phi_data[317]", "phi_data[318]", "phi_data[319]", "phi_data[345]", "phi_data[346]",
  "phi_data[347]", "phi_data[348]", "phi_data[349]", "phi_data[350]", "phi_data[351]", "phi_data[377]",
  "phi_data[378]", "phi_data[379]", "phi_data[380]", "phi_data[381]", "phi_data[382]", "phi_data[383]",
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
]
reason = "unused bits of the phi word (specification, Data words) and the byte offset of the word-wide AXI4-Lite port"

# the port answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the port answers only OKAY or SLVERR (interface description, Registers)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-stage synchronizer of its own domain"

# test_mode holds both internal resets inactive in the test modes, so rst_n reaches only the
# first stage of its synchronizer (design review R19) and axi_rst_n only the asynchronous
# clear of its two stages; the shift mode leaves scan_enable free, so it searches them too
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "asynchronous core reset pin in the test modes, into the first stage of its synchronizer, whose output test_mode holds inactive"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["shift", "capture"]
reason = "asynchronous AXI reset pin in the test modes, into the asynchronous clear of both stages of its synchronizer, whose output test_mode holds inactive"

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
