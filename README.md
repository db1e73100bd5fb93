# Station correlator

The station correlator is the phi-eta matcher of one wheel of a barrel muon
trigger processor. In every 40.08 MHz bunch crossing each of the 12 sectors
sends up to two 32-bit phi candidates and a 128-bit theta word. For every
candidate the block reads a window of eight roads (64 patterns) from eight
SRAM banks, votes the patterns against the sector's live hit mask, claims the
winner's hits so that the sector's second candidate cannot reuse them, and
returns a 48-bit result eight cycles after issue, one candidate per cycle. It
is one flat block, `station_correlator`, in ASAP7 at 891 ps (1.122 GHz), with
18 SRAM macros and an AXI4-Lite port for its tables.

![placed layout: macros, pins and placement density](runs/layout.png)

**Status: not signed off.** The design is placed on its floorplan at full
size. The clock tree, routing, GDS and the full sign-off run are not done yet.
Figures below are from commit `aa1a5ed` and the runs named, and placement
timing rests on ideal clocks and the typical-only SRAM views, so it is an
estimate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, OCV | 891 ps, 0 ps slack | 0 ps worst slack after detailed placement, ideal clocks | P2 |
| Claim-loop margin | 40 ps setup slack at SS | met inside the 0 ps above (constraint adds 40 ps there); bank winners +1.2 ps over it | P2 |
| AXI clock | 1782 ps | +392 ps | P2 |
| Hold at FF, 8 ps uncertainty | 0 ps slack | not run (no clock tree yet) | |
| Throughput | 24 results per crossing | bench not yet run | |
| Latency | fixed, at most 9 cycles | 8 cycles by design; bench not yet run | |
| Cells | about 50,000 (estimate) | 30,502 after synthesis, 36,416 placed with taps and scan | P2 |
| SLVT share | at most 25% | 4.9% after synthesis | P2 |
| Utilization | 56%, about 2:1 | 57.1%, die 337.1 x 170.6 um | P2 |
| Pin edges | inputs west, results east, AXI, clocks, test south | floorplan check passes | P2 |
| Routing layers | signals M1 to M7, M8 and M9 power | settings check passes; not routed yet | P2 |
| Scan | 16 chains within 10%, one clock domain each | 16 chains, 372 to 546 flip-flops (open) | P2 |
| Static IR drop | 3% per rail | not run | |

## Closed and open

Closed: the specification and interface description, the reference model
with its unit tests and replay cases, the RTL at full size, constraints for
both modes, synthesis, the floorplan, power grid, scan swap and stitching,
placement at 891 ps, and the equivalence of the placed scan netlist with the
RTL.

Open, each listed in `signoff/pending` where it is a sign-off item:

- Scan balance. The `axi_clk` domain has 372 flip-flops, fewer than one chain
  of the 16, and every chain stays within one clock domain, so the chains
  spread by 32% against the 10% target.
- Clock tree, routing, GDS, hand-off views and the full sign-off run.
- The kit-update ECO.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
the four tools named in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator and Python 3 with pytest. The build folder is `build/`.

    make ci          # the test command: everything continuous integration runs
    make synth       # synthesis
    make place       # floorplan, power grid, scan, placement (build/pnr/)
    make picture     # layout picture of the placed design

`make ci` runs the reference model's unit tests, the four-state check,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
global and detailed placement with scan (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of the placed netlist against the
RTL, `signoff run --early` on the placed design, and the floorplan and scan
check with the fault cases of these checks. It ends with a line that counts
the steps that passed and failed, and takes about 7 minutes.

## Documents

- [Specification](doc/specification.rst): function, pipeline, floorplan and clocking
- [Interface](doc/interface.rst): ports, registers, order of requests, resets
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)
