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
capacitance on M1 to M7) by an ECO on the routed database, and then a
functional ECO on that layout that adds the SECTOR_ENABLE register.

![routed layout: macros, placement density and the clock trees' wires](runs/layout_routed.png)

The placed design, with its macros, pins and placement density, is in
[runs/layout.png](runs/layout.png), and the cells that the sector-enable ECO
added, drawn alone over the macros, in
[runs/layout_sector_enable.png](runs/layout_sector_enable.png).

**Status.** Release 1.0 is commit `63f80b9`
([runs/release_1_0.rst](runs/release_1_0.rst)); the repository keeps no tags,
so a release is named by its commit (an earlier README named a tag `v1.0`
that was never kept). Release 1.1 is not made yet. Its content is in place:
the capture mode is constrained and timed in every configuration, each
layout has a timing model per mode, and the sector-enable ECO is built on the
kit-update layout. Each of the three configurations has passed a whole
sign-off with `--record`, run from the working tree: the frozen layout
(S11), the kit-update ECO (S12) and the sector-enable ECO (S14; its first
run, S13, failed on a bench fault, since fixed), with every own check of
`make signoff` passing (run O1). `signoff/pending` is empty.
What is still open for the release is the run of `make signoff
SIGNOFF_ARGS=--release` from a clean checkout and its record.

Timing the capture cycle showed a hold miss on the released layout, so the
flow changed and the frozen and kit-update layouts no longer rebuild bit for
bit as released: R6 and E3 are the rebuilt ones, with 2,497 more hold
buffers ([runs/r6_capture.rst](runs/r6_capture.rst)). The frozen RTL is
unchanged since commit `09489a3`; the sector-enable change is a set of
patches in `eco/sector_enable/` that make applies to copies under `build/`.

Figures come from the runs named, whose records are in
[runs/](runs/README.rst): R6, the frozen layout, and E3, the kit-update ECO
on it, both built with the flow of commit `32085cd`; SE1, the sector-enable
ECO on E3, built with commit `9418612`
([runs/se1_sector_enable.rst](runs/se1_sector_enable.rst)); S11 and S12,
their whole sign-offs with the content of commit `95e4314`; S14, the
sector-enable sign-off at commit `86376c6`; O1, the own checks at commit
`e504c86`; and B1, a clean checkout of commit `6fb53b2` that rebuilt both
netlists and all three layouts bit for bit. Every timing, power and IR figure
rests on the typical-only SRAM views, so it is an estimate. The block is one
flat level, so its flat timing is the sign-off timing itself.

| Target | Specification | Frozen design (R6) | Kit-update ECO (E3) | Sector-enable ECO (SE1) |
| --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, OCV | 891 ps | setup +19.9 ps in `func` (S11) | +12.3 ps in `func`, at the raised capacitance (S12) | +7.8 ps in `func` (S14) |
| Claim-loop margin | 40 ps setup slack at SS | kept as 40 ps more uncertainty on the loop's endpoints, inside the +19.9 ps (S11) | spent on the update: timed without it | timed without it |
| Hold at FF, 8 ps uncertainty | 0 ps slack | +0.5 ps in `func`, `shift` and `capture` (S11) | +1.5 ps in every mode (S12) | +2.5 ps in every mode (S14) |
| Capture cycle | `scan_clk` 10 ns, ports 3 ns | setup +844.0 ps, hold as above, crossings pass (S11) | setup +843.7 ps, hold as above, crossings pass (S12) | setup +843.9 ps, hold as above, crossings pass (S14) |
| AXI clock | 1782 ps, synchronous | timed with `clk`, 20 ps more uncertainty between them | as frozen | as frozen |
| Throughput | 24 results per crossing | 24 (S11); also at BANKS_READ 6 and 7 (`make sim_banks`) | 24 (S12) | 24 with every sector enabled, two per enabled sector (S14) |
| Latency | fixed, at most 9 cycles | 8 in every run (S11) | 8 (S12) | 8 (S14) |
| Cells | about 50,000 (estimate), at most 100,000 | 30,502 after synthesis; 55,978 routed without fill, of which 10,052 hold buffers (R6) | 55,978; 27 replaced, 11 resized, 21 moved (E3) | 56,893; 1,358 added, 443 removed, 9 resized, 3 moved (SE1) |
| SLVT share | at most 25% | 2.94% routed (O1) | 2.94% (O1) | 2.91% (O1) |
| Utilization and outline | 56%, about 2:1; die at most 57,600 um2 | 57.1% placed, 59.3% routed; die 337.12 x 170.64 um, 57,526.5 um2 (R6, S11) | 59.3%, outline unchanged (E3) | 59.4%, outline unchanged (SE1) |
| Pin edges | inputs west, results east, AXI, clocks, test south | floorplan check passes (O1) | pins unchanged (S12, frozen check) | pins unchanged (S14, frozen check) |
| Routing layers | signals M1 to M7, M8 and M9 power | sign-off routing check passes (S11) | passes (S12) | passes (S14) |
| Scan | 16 chains, one clock domain each; `clk` chains within 10%, longest within 10% of the total / 16 | `clk` chains of 545 or 546, one `axi_clk` chain of 372; longest 546 against 534.9 (O1) | as frozen | `clk` chains 545 to 557 (2.2%), `axi_clk` 384; longest 557 against 536.4 |
| Static IR drop | 3% per rail | 1.68% (S11) | 1.68% (S12) | 1.68% (S14) |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (S11) | pass (S12) | pass (S14) |
| Clock-path slew | 80 ps at SS (SDC), 60 ps at TT (sign-off) | 61.0 ps at SS (O1), 36.8 ps at TT (S11) | 65.6 ps at SS (O1), 39.0 ps at TT (S12) | 65.6 ps at SS (O1), 47.1 ps at TT (S14) |
| `axi_clk` against `clk` at the crossing registers | 20 ps | 3.2 ps at SS (O1) | 0.6 ps at SS (O1) | 2.0 ps at SS (O1) |
| Scan shift through every chain | all 16 chains | 16 of 16 on the routed netlist (O1) | 16 of 16 (O1) | 16 of 16 (O1) |
| DRC, LVS | no class beyond a stock block's | pass (S11) | pass (S12) | pass (S14) |
| Kit update | no banned cell, equivalent to the frozen RTL, no macro moved, under 5% of cells moved | | 27 majority cells replaced, 0 left; equivalence proved (S12); no macro and 21 cells moved (O1) | no banned cell (O1) |
| Sector enable | equivalent to the patched RTL, no macro moved, under 5% of cells moved, ports, pins and outline kept, clock tree changed only by the 24 new flip-flops | | | equivalence proved (S14 and `make sector_enable_equivalence`); no macro, 0 pins and 3 cells moved (O1); frozen check passes with the 24 flip-flops as its only exceptions (S14) |

Power on the simulated workload at TT is 130.5 mW in S11, 122.8 mW of it in
the SRAMs as their views state it (estimate); 130.7 mW in S12 and in S14.

## Closed and open

Closed: the specification and interface description, with SECTOR_ENABLE;
the integration notes; the reference model and its sector-enable patch; the
RTL, frozen, and its sector-enable patch; the testbench and its
sector-enable patch (12 runs, coverage 100% of lines and 99.4% of branches
on the patched RTL, all 30 and 20 drawn mutants caught, one of them set aside
by sign-off's scan-mode rule); constraints for `func`, `shift` and `capture`;
synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill,
GDS and the ECO stage, with hold repaired in all three modes; the hand-off
views, with a timing model per mode and corner and their read-back check;
the kit-update ECO; the sector-enable ECO with its own check, equivalence and
scan shift; the whole sign-off of all three configurations in all three
modes at every corner (S11, S12, S14); the rebuild of both netlists and
all three layouts from a clean checkout, bit for bit (B1); the design
review's release 1.1 findings R16 to R19, each with its test or run.

Open: nothing is listed in `signoff/pending`. Not done yet: `make signoff
SIGNOFF_ARGS=--release` from a clean checkout for release 1.1 and its record
(runs/release_1_1.rst). Known weaknesses, each with its figure and cause:

- Hold at FF is met by +0.5 ps in the frozen design (S11). The capture
  cycle's write-data ends of the bank SRAMs are the tightest; the flow's
  own extraction reads them up to 3.5 ps better than sign-off's parasitics,
  which the routed hold margin of 3 ps only just covers. The sector-enable
  ECO pads its ends to 5 ps for that reason, which added 545 hold buffers to
  ends that already met.
- Hold in the capture cycle costs 1,272 more buffers on the SRAM pins (R6).
  Holding the SRAM write enables low in `test_mode` would remove them, but
  it changes the frozen RTL and what a capture cycle does, so it was not
  done.
- The sector-enable ECO copies whole cones back to registers and ports, so it
  adds 784 gates where the RTL change needs a few dozen, and its synthesis
  raises the setup uncertainty of every `axi_clk` to `clk` path by 250 ps to
  see the layout's extra delay on the new paths. Its setup margin is +7.8 ps
  at SS.
- The aligner's link words sit behind clock gates whose branches arrive about
  21 ps after the mean at FF, and the link ports' minimum input delay is 0 at
  the mean, so their port bits carry 2,966 hold buffers (R6).
- The shift and capture timing models come out equal apart from their names,
  because the scan flip-flop has no arcs that depend on `scan_enable`.
- The fault case `tight_balance` of the clock-tree check no longer fails on
  the rebuilt layout (its balance at TT is -0.1 ps against the case's 2 ps),
  so `make check_clock_tree_faults` reports it as a miss; the other cases,
  and a new one with a limit of 0, fail as they should.
- The testbench's sector-enable tests leave three points open: a
  SECTOR_ENABLE write in the three cycles before slot 0 may apply to that
  crossing or the next (never to part of one), the cycle in which the
  reference load samples the register is not varied, and ENABLE and
  SECTOR_ENABLE are never changed next to the same slot 0. The Python model
  judges a link word in its own cycle, one cycle before the RTL, so a write
  that lands exactly one cycle after a theta word can load the reference
  differently in the two.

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
    make sim_sector_enable        # every bench test of the patched design on the patched RTL
    make sector_enable_gds        # the sector-enable ECO on the kit-update layout (build/pnr_sector_enable/)
    make sector_enable_views      # its hand-off views
    make sector_enable            # its own check, equivalence, scan shift, views and picture
    make area        # cell and macro area of the placed and routed layout
    make hold_report # hold buffers by endpoint class, with each class's timing
    make flow_slacks # the flow's own timing against sign-off's parasitics
    make picture picture_routed   # layout pictures
    make signoff     # rebuilds everything, then the three sign-offs and the own checks

`make ci` runs the reference model's unit tests, the four-state check, every
testbench test in the simulator (with a fault case) and again at BANKS_READ 6
and 7 against the model's cases for those values (with a fault case), `signoff
run --only lock,design,bench,coverage,mutants`, the patched model's unit
tests, every bench test of the sector-enable design on the patched RTL and
sign-off's same function checks on it, the flow through global and detailed
placement with scan (which stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
equivalence proof of the placed netlist against the RTL, `signoff run
--early` on the placed design, and the floorplan and scan check with the
fault cases of these checks. It ends with a line that counts the steps that
passed and failed, and takes about 8 minutes.

`make signoff` builds the three layouts and their views from the sources,
then runs `signoff run` on each configuration in turn
(`signoff/station_correlator.toml`, `_eco.toml` and `_sector_enable.toml`,
about 45 minutes each with `THREADS=8`, most of it in the constraint audit;
`SIGNOFF_ARGS=--record` or `--release` is passed to each), and the own checks
on each layout: slew at every clock-tree pin at SS, TT and FF in all three
modes (failing over the constraints' 80 ps), insertion delay and skew of both
trees and the balance of `axi_clk` against `clk`, the SLVT share, the scan
shift through every chain on the routed netlist, the read-back of every
hand-off view with the open tools, and on the frozen layout the floorplan
check on the placement (utilization, keep-outs, pin sides, pin layers, macro
orientation, chains and their balance), the area report and the hold report;
for the kit-update ECO the count of banned cells and moved cells and macros,
and for the sector-enable ECO its own check of moves, pins and outline and
its equivalence with the patched RTL. The layers of every routed wire are
judged by sign-off's routing check, not by an own script. Every step runs,
and any failure fails the target.

The ECO configurations read the update's extraction rules at every corner
and time the constraints without the claim-loop margin, which the frozen
design kept for the update. The kit-update configuration's `[frozen]` table
holds ports, pins, outline and clock tree to the frozen layout, and the
sector-enable one holds them to the kit-update layout, with the 24 new
flip-flops as the clock tree's only exceptions. The sector-enable
configuration takes its design file, RTL and bench from the patched copies
and its reference netlist from the patched synthesis.

## Documents

- [Specification](doc/specification.rst): function, pipeline, floorplan, clocking, sector enable and the kit update
- [Interface](doc/interface.rst): ports, registers, order of requests and resets
- [Integration notes](doc/integration.rst): views, pin map, clocks, scan, power and port budgets for the integrating level
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)
