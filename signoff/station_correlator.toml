include = "signoff/station_correlator.limits.toml"
design = "design.json"

# axi_clk is clk divided by two at the source, timed together in one period
related_clocks = [["clk", "axi_clk"]]

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/station_correlator.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
