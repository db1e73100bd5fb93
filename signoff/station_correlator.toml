include = ["signoff/station_correlator.limits.toml", "signoff/station_correlator.common.toml"]
design = "design.json"

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/station_correlator.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
