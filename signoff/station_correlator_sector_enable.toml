# the sector-enable ECO on the kit-update ECO's routed database
include = ["signoff/station_correlator.limits.toml", "signoff/station_correlator.common.toml"]
design = "build/sector_enable/design.json"

[vars]
layout = "build/pnr_sector_enable"
kit = "build/kit/update"

# the functional change is resynthesized, so the patched synthesis is the reference
[files]
synth = "build/sector_enable/synth/station_correlator.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "build/pnr_update/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_axi_port.sector_enable[0]$_DFFE_PP_",
  "u_axi_port.sector_enable[10]$_DFFE_PP_",
  "u_axi_port.sector_enable[11]$_DFFE_PP_",
  "u_axi_port.sector_enable[1]$_DFFE_PP_",
  "u_axi_port.sector_enable[2]$_DFFE_PP_",
  "u_axi_port.sector_enable[3]$_DFFE_PP_",
  "u_axi_port.sector_enable[4]$_DFFE_PP_",
  "u_axi_port.sector_enable[5]$_DFFE_PP_",
  "u_axi_port.sector_enable[6]$_DFFE_PP_",
  "u_axi_port.sector_enable[7]$_DFFE_PP_",
  "u_axi_port.sector_enable[8]$_DFFE_PP_",
  "u_axi_port.sector_enable[9]$_DFFE_PP_",
  "u_sequencer.crossing_sectors[0]$_DFFE_PP_",
  "u_sequencer.crossing_sectors[10]$_DFFE_PP_",
  "u_sequencer.crossing_sectors[11]$_DFFE_PP_",
  "u_sequencer.crossing_sectors[1]$_DFFE_PP_",
  "u_sequencer.crossing_sectors[2]$_DFFE_PP_",
  "u_sequencer.crossing_sectors[3]$_DFFE_PP_",
  "u_sequencer.crossing_sectors[4]$_DFFE_PP_",
  "u_sequencer.crossing_sectors[5]$_DFFE_PP_",
  "u_sequencer.crossing_sectors[6]$_DFFE_PP_",
  "u_sequencer.crossing_sectors[7]$_DFFE_PP_",
  "u_sequencer.crossing_sectors[8]$_DFFE_PP_",
  "u_sequencer.crossing_sectors[9]$_DFFE_PP_",
]
reason = "the 24 flops of SECTOR_ENABLE and its core copy are new leaves of their own domain's tree, the only change of the tree (design review R18)"

# the update raises the wire capacitance of M1 to M7 by 10% in the extraction rules
[[corner]]
name = "SS"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$kit/rcx_patterns.rules"

# The claim-loop margin was spent on the kit update (design review R10), so this ECO is
# timed without it too.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLAIM_LOOP_MARGIN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLAIM_LOOP_MARGIN = "0" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLAIM_LOOP_MARGIN = "0" }
