# Station correlator

The station correlator is the phi-eta matcher of one wheel of a barrel muon
trigger processor. In every 40.08 MHz bunch crossing each of the 12 sectors
sends up to two 32-bit phi candidates and a 128-bit theta word. For every
candidate the block reads a window of eight roads (64 patterns) from eight
SRAM banks, votes the patterns against the sector's live hit mask, claims the
winner's hits so that the sector's second candidate cannot reuse them, and
returns a 48-bit result eight cycles after issue, one candidate per cycle. It
is one flat block, `station_correlator`, in ASAP7 at 891 ps (1.122 GHz), with
18 SRAM macros and an AXI4-Lite port for its tables. After sign-off it takes a
kit update (no full-adder, half-adder or majority cells, 10% more wire
capacitance on M1 to M7) by an ECO on the routed database.

![placed layout: macros, pins and placement density](runs/layout.png)

**Status: not signed off.** The sign-off command gives SIGNOFF PASS on the
frozen layout (run S4) and on the layout after the kit-update ECO (run S5),
but the project's own floorplan check keeps one target open: the scan chains
spread by 31.9% against 10%, because the plan keeps every chain within one
clock domain and the `axi_clk` domain has fewer flip-flops than one chain. The
RTL is frozen at commit `09489a3`
([runs/freeze_area.rst](runs/freeze_area.rst) gives the cell and macro area
behind the outline); a later RTL change needs a reason from a report, a review
or a failing test.

Figures come from the runs named, whose records are in
[runs/](runs/README.rst): R4, S3 and S4 on the layout built from commit
`269b4a1`, E1 and S5 on the ECO built from commit `32ca4fc`. S6, `make
signoff` in a clean checkout of commit `4a2360e`, rebuilt both layouts and
reproduced these figures (both record checks pass), with every step passing.
Every timing, power and IR figure rests on the typical-only SRAM views, so it
is an estimate. The block is one flat level, so its flat timing is the
sign-off timing itself.

| Target | Specification | Frozen design | After the kit-update ECO |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, OCV | 891 ps | setup +7.1 ps in `func` (S4) | +10.8 ps in `func`, at the raised capacitance (S5) |
| Claim-loop margin | 40 ps setup slack at SS | kept as 40 ps more uncertainty on the loop's endpoints, inside the +7.1 ps (S4) | spent on the update: timed without it (S5) |
| Hold at FF, 8 ps uncertainty | 0 ps slack | +7.2 ps, both modes (S4) | +7.4 ps, both modes (S5) |
| AXI clock | 1782 ps, synchronous | timed with `clk`, 20 ps more uncertainty between them, inside the figures above | as frozen |
| Throughput | 24 results per crossing | 24 (S4) | 24 (S5) |
| Latency | fixed, at most 9 cycles | 8 in every run (S4) | 8 (S5) |
| Cells | about 50,000 (estimate), at most 100,000 | 30,502 after synthesis; 58,357 routed without taps and fill, of which 19,933 hold buffers (R4) | 59,059 (E1) |
| SLVT share | at most 25% | 4.9% after synthesis, 1.91% routed (R4) | 1.92% (E1) |
| Utilization | 56%, about 2:1 | 57.1% placed, 60.5% routed; die 337.12 x 170.64 um (R4) | outline unchanged |
| Pin edges | inputs west, results east, AXI, clocks, test south | floorplan check passes (R4) | pins unchanged (S5, frozen check) |
| Routing layers | signals M1 to M7, M8 and M9 power | sign-off routing check passes, top signal layer M7 (S4) | passes, top signal layer M7 (S5) |
| Scan | 16 chains within 10%, one clock domain each | 16 chains of 372 to 546 flip-flops, 31.9% (open) | chains unchanged |
| Static IR drop | 3% per rail | 1.68% (S4) | 1.68% (S5) |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (S4) | pass (S5) |
| Clock-path slew | 80 ps at SS (SDC), 60 ps at TT (sign-off) | 70.7 ps at SS (own check), 52.0 ps at TT (S4) | 71.6 ps at SS (own check), 52.7 ps at TT (S5) |
| `axi_clk` against `clk` at the crossing registers | 20 ps | 5.9 ps at SS (own check, R4) | 2.2 ps at SS (own check, E1) |
| Scan shift through every chain | all 16 chains | 16 of 16 on the routed netlist (R4) | 16 of 16 (E1) |
| DRC, LVS | no class beyond a stock block's | pass (S4) | pass (S5) |
| Kit update | no banned cell, equivalent to the frozen RTL, no macro moved, under 5% of cells moved | | 27 majority cells replaced, 0 left; equivalence proved (S5); no macro and 33 of 64,929 cells moved, 0.05% (E1) |

Power on the simulated workload at TT is 130.4 mW in S4, 122.8 mW of it in
the SRAMs as their views state it (estimate).

## Closed and open

Closed: the specification and interface description, the reference model,
the RTL at full size and frozen, the testbench (coverage 100% of lines and
99.4% of branches, all mutants caught), constraints for both modes,
synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill,
GDS, the ECO stage on the routed database, the hand-off views, the kit-update
ECO with its own sign-off configuration, and the whole sign-off of both
configurations in both modes at every corner.

Open:

- Scan balance (`floorplan_scan_balance` in `signoff/pending`): 31.9%
  against 10%. The `axi_clk` domain holds 372 flip-flops, fewer than one
  chain of the 16, and every chain stays within one clock domain, so the two
  targets of the plan cannot both hold.
- 19,933 hold buffers, a third of the routed cells, mostly on the input
  ports and the aligner's gated receive buffers, where the minimum input
  delay is 0 at the mean clock arrival. They meet the targets but cost area
  and power.
- The layout tool picks the reference register of the mean clock arrival
  when it reads the constraints, which the routed stages do before
  extraction, so it times the input paths about 18 ps more pessimistically
  than with the constraints read after extraction (R4). Repairs are then
  safe but larger than needed; reading the constraints again after each
  extraction is the next change to the flow.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
the four tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator and Python 3 with pytest. The build folder is `build/`.
A stage is redone when the content of one of its sources changes.

    make ci          # the test command: everything continuous integration runs
    make synth       # synthesis
    make place       # floorplan, power grid, scan, placement (build/pnr/)
    make gds         # clock tree, routing, fill, ECO stage, final DEF, netlist and GDS
    make views       # hand-off views of the frozen layout (build/pnr/views/)
    make kit_update  # the kit-update ECO on the frozen layout (build/pnr_update/)
    make eco_views   # hand-off views after the ECO (build/pnr_update/views/)
    make area        # cell and macro area of the placed and routed layout
    make picture     # layout picture of the placed design
    make signoff     # rebuilds everything, then both sign-offs and the own checks

`make ci` runs the reference model's unit tests, the four-state check,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
global and detailed placement with scan (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of the placed netlist against the
RTL, `signoff run --early` on the placed design, and the floorplan and scan
check with the fault cases of these checks. It ends with a line that counts
the steps that passed and failed, and takes about 6 minutes.

`make signoff` builds both layouts and their views from the sources, then
runs `signoff run signoff/station_correlator.toml` on the frozen layout and
`signoff run signoff/station_correlator_eco.toml` on the ECO (about 35
minutes each, most of it in the constraint audit), and the own checks on each:
slew at every clock-tree pin at SS, TT and FF in both modes (failing over the
constraints' 80 ps), insertion delay and skew of both trees and the balance of
`axi_clk` against `clk`, the SLVT share, the scan shift through every chain
on the routed netlist, the floorplan check on the placement (utilization,
keep-outs, pin sides, pin layers, macro orientation, chains), the area report,
and for the ECO the count of banned cells and moved cells and macros. The
layers of every routed wire are judged by sign-off's routing check, not by an
own script. Every step runs, and any failure fails the target.

The ECO's configuration reads the update's extraction rules at every corner
and times the constraints without the claim-loop margin, which the frozen
design kept for the update; its `[frozen]` table holds ports, pins, outline
and clock tree to the frozen layout.

## Documents

- [Specification](doc/specification.rst): function, pipeline, floorplan, clocking and the kit update
- [Interface](doc/interface.rst): ports, registers, order of requests, resets, integration and views
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)
