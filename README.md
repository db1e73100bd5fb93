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

![routed layout: macros, placement density and the clock trees' wires](runs/layout_routed.png)

The placed design, with its macros, pins and placement density, is in
[runs/layout.png](runs/layout.png).

**Status: signed off.** Both configurations give SIGNOFF PASS with every
check run: the frozen layout (run S7) and the layout after the kit-update ECO
(run S8), and every own check of `make signoff` passes. `signoff/pending` is
empty. The RTL is frozen at commit `09489a3`
([runs/freeze_area.rst](runs/freeze_area.rst) gives the cell and macro area
behind the outline); a later RTL change needs a reason from a report, a review
or a failing test.

**Release 1.0** is commit `63f80b9`
([runs/release_1_0.rst](runs/release_1_0.rst)); the repository keeps no
tags, so a release is named by its commit (an earlier README named a tag
`v1.0` that was never kept). `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of that commit rebuilt the
netlist and both layouts bit for bit, gave SIGNOFF PASS under the release
bars for both configurations (runs S9 and S10), with their record checks
passing against the figures of S7 and S8, and passed every own check.

Figures come from the runs named, whose records are in
[runs/](runs/README.rst): R5, the frozen layout built with the flow of commit
`a1bd5f3`; E2, the kit-update ECO on it with commit `52d94ca`; and S7 and S8,
the two whole sign-offs with `--record` in `make signoff` at commit `52d94ca`
([runs/r5_closure.rst](runs/r5_closure.rst)). At commit `78c506c`, with
synthesis and layout pinned to 4 and 6 threads, the rebuild gave the same
netlist and both final DEFs bit for bit. Every timing, power and IR figure
rests on the typical-only SRAM views, so it is an estimate. The block is one
flat level, so its flat timing is the sign-off timing itself.

| Target | Specification | Frozen design | After the kit-update ECO |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, OCV | 891 ps | setup +13.0 ps in `func` (S7) | +8.5 ps in `func`, at the raised capacitance (S8) |
| Claim-loop margin | 40 ps setup slack at SS | kept as 40 ps more uncertainty on the loop's endpoints, inside the +13.0 ps (S7) | spent on the update: timed without it (S8) |
| Hold at FF, 8 ps uncertainty | 0 ps slack | +1.3 ps, both modes (S7) | +1.2 ps, both modes (S8) |
| AXI clock | 1782 ps, synchronous | timed with `clk`, 20 ps more uncertainty between them, inside the figures above | as frozen |
| Throughput | 24 results per crossing | 24 (S7); also at BANKS_READ 6 and 7 (`make sim_banks`) | 24 (S8) |
| Latency | fixed, at most 9 cycles | 8 in every run (S7), also at BANKS_READ 6 and 7 | 8 (S8) |
| Cells | about 50,000 (estimate), at most 100,000 | 30,502 after synthesis; 46,286 routed without taps and fill, of which 7,555 hold buffers (R5) | 46,286; 27 cells replaced in place, none added (E2) |
| SLVT share | at most 25% | 4.9% after synthesis, 2.73% routed (R5) | 2.73% (E2) |
| Utilization and outline | 56%, about 2:1; die at most 57,600 um2 | 57.1% placed, 58.8% routed; die 337.12 x 170.64 um, 57,526.5 um2 (R5, S7) | outline unchanged (S8) |
| Pin edges | inputs west, results east, AXI, clocks, test south | floorplan check passes (R5) | pins unchanged (S8, frozen check) |
| Routing layers | signals M1 to M7, M8 and M9 power | sign-off routing check passes, top signal layer M7 (S7) | passes (S8) |
| Scan | 16 chains, one clock domain each; `clk` chains within 10%, longest within 10% of the total / 16 | 15 `clk` chains of 545 or 546 (0.2%), one `axi_clk` chain of 372; longest 546 against 534.9 (R5) | chains unchanged |
| Static IR drop | 3% per rail | 1.68% on VDD, 1.41% on VSS (S7) | 1.68% on VDD, 1.44% on VSS (S8) |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (S7) | pass (S8) |
| Clock-path slew | 80 ps at SS (SDC), 60 ps at TT (sign-off) | 59.3 ps at SS (own check), 35.5 ps at TT (S7) | 63.5 ps at SS (own check), 37.6 ps at TT (S8) |
| `axi_clk` against `clk` at the crossing registers | 20 ps | 3.2 ps at SS (own check, R5) | 0.8 ps at SS (own check, E2) |
| Scan shift through every chain | all 16 chains | 16 of 16 on the routed netlist (R5) | 16 of 16 (E2) |
| DRC, LVS | no class beyond a stock block's | pass (S7) | pass (S8) |
| Kit update | no banned cell, equivalent to the frozen RTL, no macro moved, under 5% of cells moved | | 27 majority cells replaced, 0 left; equivalence proved (S8); no macro and 17 of 52,858 cells moved, 0.03% (E2) |

Power on the simulated workload at TT is 130.5 mW in S7, 122.8 mW of it in the SRAMs as their views state it (estimate).

## Closed and open

Closed: the specification and interface description, the integration notes,
the reference model, the RTL at full size and frozen, the testbench (coverage
100% of lines and 99.4% of branches, all mutants caught, every test also at
BANKS_READ 6 and 7), constraints for both modes, synthesis, floorplan, power
grid, scan with the plan's balance rule, placement, clock tree, routing, fill,
GDS, the ECO stage on the routed database, the hand-off views with their
read-back check, the kit-update ECO with its own sign-off configuration, and
the whole sign-off of both configurations in both modes at every corner. Hold
repair now costs 7,555 buffers (602.8 um2) against 19,933 (1,570 um2) in R4.

Open: nothing is listed in `signoff/pending`. Known weaknesses, each with its
figure and cause:

- The flow's own extraction reads the worst setup path 4.3 ps worse and the
  worst hold path 1.7 ps better than sign-off's parasitics (R5, S7); on the
  same parasitics the flow and sign-off agree within 1.3 ps. The routed hold
  margin of 3 ps covers the hold side.
- The aligner's link words sit behind clock gates whose branches arrive about
  21 ps after the mean at FF, and the link ports' minimum input delay is 0 at
  the mean, so their port bits carry 2,721 hold buffers (225.5 um2). A trial
  that clocked those branches from the level above made them later, not
  earlier, and was not kept.
- The views' Liberty models are written from the functional constraints only,
  and a scan capture cycle (test mode, `scan_enable` low) has no constraints
  of its own (integration notes, Limits of the views and Test mode and scan).

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
the four tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator and Python 3 with pytest. The build folder is `build/`.
A stage is redone when the content of one of its sources changes.

    make ci          # the test command: everything continuous integration runs
    make sim         # every testbench test in the simulator
    make sim_banks   # every testbench test at BANKS_READ 6 and 7
    make synth       # synthesis
    make place       # floorplan, power grid, scan, placement (build/pnr/)
    make gds         # clock tree, routing, fill, ECO stage, final DEF, netlist and GDS
    make views       # hand-off views of the frozen layout (build/pnr/views/)
    make kit_update  # the kit-update ECO on the frozen layout (build/pnr_update/)
    make eco_views   # hand-off views after the ECO (build/pnr_update/views/)
    make area        # cell and macro area of the placed and routed layout
    make hold_report # hold buffers by endpoint class, with each class's timing
    make flow_slacks # the flow's own timing against sign-off's parasitics
    make picture picture_routed   # layout pictures
    make signoff     # rebuilds everything, then both sign-offs and the own checks

`make ci` runs the reference model's unit tests, the four-state check, every
testbench test in the simulator (with a fault case) and again at BANKS_READ 6
and 7 against the model's cases for those values (with a fault case), `signoff
run --only lock,design,bench,coverage,mutants`, the flow through global and
detailed placement with scan (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the equivalence proof of the placed netlist against the RTL, `signoff run
--early` on the placed design, and the floorplan and scan check with the fault
cases of these checks. It ends with a line that counts the steps that passed
and failed, and takes about 6 minutes.

`make signoff` builds both layouts and their views from the sources, then
runs `signoff run signoff/station_correlator.toml` on the frozen layout and
`signoff run signoff/station_correlator_eco.toml` on the ECO (about 35
minutes each, most of it in the constraint audit; `SIGNOFF_ARGS=--record` or
`--release` is passed to both), and the own checks on each: slew at every
clock-tree pin at SS, TT and FF in both modes (failing over the constraints'
80 ps), insertion delay and skew of both trees and the balance of `axi_clk`
against `clk`, the SLVT share, the scan shift through every chain on the
routed netlist, the floorplan check on the placement (utilization, keep-outs,
pin sides, pin layers, macro orientation, chains and their balance), the area
report, the hold report, the read-back of every hand-off view with the open
tools, and for the ECO the count of banned cells and moved cells and macros.
The layers of every routed wire are judged by sign-off's routing check, not by
an own script. Every step runs, and any failure fails the target.

The ECO's configuration reads the update's extraction rules at every corner
and times the constraints without the claim-loop margin, which the frozen
design kept for the update; its `[frozen]` table holds ports, pins, outline
and clock tree to the frozen layout.

## Documents

- [Specification](doc/specification.rst): function, pipeline, floorplan, clocking and the kit update
- [Interface](doc/interface.rst): ports, registers, order of requests and resets
- [Integration notes](doc/integration.rst): views, pin map, clocks, scan, power and port budgets for the integrating level
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)
