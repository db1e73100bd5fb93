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

**Status: not signed off.** The design is placed, routed, filled and
streamed to GDS at full size, and most sign-off checks pass on it; the
misses are listed below and in `signoff/pending`. Figures come from the runs
named (records in [runs/](runs/README.rst)), on commit `31f8b8e` for R3 and
earlier commits for the others. Every timing, power and IR figure rests on
the typical-only SRAM views, so it is an estimate. The block is one flat
level, so its flat timing is the sign-off timing itself.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, OCV | 891 ps | setup +22.3 ps at SS, both modes, sign-off timing | R2, R3 |
| Claim-loop margin | 40 ps setup slack at SS | in the constraints as 40 ps more uncertainty on the loop's endpoints, so included in the +22.3 ps | R2 |
| Hold at FF, 8 ps uncertainty | 0 ps slack | +7.2 ps, both modes | R2, R3 |
| AXI clock | 1782 ps, synchronous | timed with clk, 20 ps more uncertainty between them; included above | R2 |
| Throughput | 24 results per crossing | 24 | F1 |
| Latency | fixed, at most 9 cycles | 8 in every run | F1 |
| Cells | about 50,000 (estimate) | 30,502 after synthesis (planned size corrected); 58,375 routed, of which 19,933 hold buffers | P2, R2 |
| SLVT share | at most 25% | 4.9% after synthesis, 1.9% routed | P2, R2 |
| Utilization | 56%, about 2:1 | 57.1% placed, 61.3% after the tree and repair; die 337.1 x 170.6 um | P2, S1 |
| Pin edges | inputs west, results east, AXI, clocks, test south | floorplan check passes | P2 |
| Routing layers | signals M1 to M7, M8 and M9 power | sign-off routing check passes with M7 as top signal layer | R3 |
| Scan | 16 chains within 10%, one clock domain each | 16 chains, 372 to 546 flip-flops, 31.9% (open) | P2 |
| Static IR drop | 3% per rail | 1.68% (11.8 mV) | S1 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass, after the ECO stage resized two drivers | R3 |
| Clock-path slew | 80 ps at SS (SDC), 60 ps at TT (sign-off) | 86.8 ps at SS on 101 pins (open), 61.1 ps at TT (open) | R3, own check |
| axi_clk to clk balance at crossing registers | 20 ps | 5.4 ps at SS, 3.2 ps at FF | R3, own check |
| Scan shift through every chain | all 16 chains | 16 of 16 pass on the routed netlist | R3, own check |
| DRC, LVS | no class beyond a stock block's | pass | S1, R3 |

## Closed and open

Closed: the specification and interface description, the reference model
with its unit tests and replay cases, the RTL at full size, the testbench
(bench, coverage and all 30 + 20 mutants pass), constraints for both modes,
synthesis, floorplan, power grid, scan, placement, clock tree, routing,
fill and GDS, and the equivalence of the placed scan netlist with the RTL.
Sign-off's equiv, rtl, gatesim, structure, crossings, drc, lvs, ir, power,
grid, macros, routing, electrical, slack, sdc, constrained and exceptions
checks pass on the routed layouts named.

Open, each listed in `signoff/pending`:

- Scan balance. The `axi_clk` domain has 372 flip-flops, fewer than one chain
  of the 16, and every chain stays within one clock domain, so the chains
  spread by 32% against the 10% target.
- Sign-off's clocks check (S2, 45 minutes) fails only on clock-pin slew at
  TT: 60.4 ps against 60 ps on four aligner clock pins.
- 19,933 hold buffers, mostly on the input ports and the aligner's gated
  receive buffers, which a minimum input delay of 0 at the mean clock arrival
  asks for.
- Clock-tree slew at SS: 101 pins over the 80 ps limit, worst 86.8 ps, on
  long leaf nets (own check on R2); the tree was built to the limit on
  placement estimates and routing added the rest.
- The hand-off views (LEF, Liberty, SPEF, SDC), RTL freeze and the
  kit-update ECO.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
the four tools named in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator and Python 3 with pytest. The build folder is `build/`.

    make ci          # the test command: everything continuous integration runs
    make synth       # synthesis
    make place       # floorplan, power grid, scan, placement (build/pnr/)
    make gds         # clock tree, routing, fill, final DEF, netlist and GDS
    make picture     # layout picture of the placed design
    make signoff     # rebuilds to GDS, then sign-off and the own checks

The full sign-off runs as `signoff run signoff/station_correlator.toml`
(about an hour, most of it in the constraint audit) on `build/pnr/final.def`
and `final.gds`; `-D layout=FOLDER` points it at another layout folder.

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
