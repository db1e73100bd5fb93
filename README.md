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
[runs/layout_sector_enable.png](runs/layout_sector_enable.png). The routed
picture is of R18 and the sector-enable one of SE9, both of release 1.2's
build at commit `a1703bc` (`make picture_routed`, `make sector_enable_picture`).

**Status.** Release 1.2 is commit `2327156`
([runs/release_1_2.rst](runs/release_1_2.rst)). `make signoff
SIGNOFF_ARGS=--release THREADS=8` ran in a clean clone of that commit: it
rebuilt both netlists and the three layouts bit for bit (R18, E10 and SE9),
and all three configurations gave SIGNOFF PASS under the release bars, with
`func`, `shift` and `capture` timed at every corner: the frozen layout
(S36), the kit-update ECO (S37) and the sector-enable ECO (S38), each
compared with the record that S32, S33 and S34 wrote. The 21 own checks of
`make signoff` passed in the same checkout (O4). One target is open and
listed in `signoff/pending`: the sector-enable ECO adds 323 gates against at
most 200 (see below).

Release 1.2, hold recovery, rebuilds release 1.1's layouts from the same
frozen RTL with a changed clock tree, scan order and hold repair
([runs/h2_hold_recovery.rst](runs/h2_hold_recovery.rst)): the input receive
registers are built a lead before their clock's mean from delay cells
([runs/h3_power.rst](runs/h3_power.rst)), the output registers and the scan
chains' ends at the mean, the scan flip-flops between each chain's ends are
ordered again by leaf, and the last hold repair reads sign-off's parasitics.
The kit-update ECO and the sector-enable ECO are redone on the rebuilt
layout, the latter adding only the logic that differs from the layout
([runs/se2_sector_enable_reuse.rst](runs/se2_sector_enable_reuse.rst)). R18
carries 2,588 hold buffers (222.0 um2) against release 1.1's 10,052 (825.7
um2), and the flow's hold figure lies within 0.12 ps of sign-off's on each
mode's worst 100 ends (`make flow_slacks`, O3). Cell area and power at TT
are lower than release 1.1's in all three configurations.

Release 1.1 is commit `423bffa`
([runs/release_1_1.rst](runs/release_1_1.rst)), signed off from a clean
checkout in S15, S16 and S17; release 1.0 is commit `63f80b9`
([runs/release_1_0.rst](runs/release_1_0.rst)). The repository keeps no
tags, so a release is named by its commit (an earlier README named a tag
`v1.0` that was never kept). The frozen RTL is unchanged since commit
`09489a3`; the sector-enable change is a set of patches in
`eco/sector_enable/` that make applies to copies under `build/`.

Figures come from the runs named, whose records are in
[runs/](runs/README.rst): R18, the frozen layout, E10, the kit-update ECO on
it, and SE9, the sector-enable ECO on E10, all three built by make at commit
`a1703bc` and again, bit for bit, in the release run at commit `2327156`;
S36, S37 and S38, the release sign-offs of these layouts, whose figures
equal those of the recording runs S32, S33 and S34; O3 (commit `a1703bc`)
and O4 (the release run), the own checks. Every timing, power and IR figure
rests on the typical-only SRAM views, so it is an estimate. The block is
one flat level, so its flat timing is the sign-off timing itself. Release
1.1's figures are in [runs/release_1_1.rst](runs/release_1_1.rst).

| Target | Specification | Frozen design (R18) | Kit-update ECO (E10) | Sector-enable ECO (SE9) |
| --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, OCV | 891 ps | setup +37.2 ps in `func` (S36; release 1.1 +19.9 ps) | +33.9 ps in `func`, at the raised capacitance (S37; +12.3 ps) | +28.3 ps in `func` (S38; +7.8 ps) |
| Claim-loop margin | 40 ps setup slack at SS | kept as 40 ps more uncertainty on the loop's endpoints, inside the +37.2 ps (S36) | spent on the update: timed without it | timed without it |
| Hold at FF, 8 ps uncertainty | 0 ps slack | +1.16 ps in `func`, `shift` and `capture` (S36) | +1.23 ps in every mode (S37) | +1.23 ps in every mode (S38) |
| Capture cycle | `scan_clk` 10 ns, ports 3 ns | setup +844.7 ps, hold as above, crossings pass (S36) | setup +844.4 ps, hold as above, crossings pass (S37) | setup +844.4 ps, hold as above, crossings pass (S38) |
| AXI clock | 1782 ps, synchronous | timed with `clk`, 20 ps more uncertainty between them | as frozen | as frozen |
| Throughput | 24 results per crossing | 24 (S36); also at BANKS_READ 6 and 7 (`make sim_banks`) | 24 (S37) | 24 with every sector enabled, two per enabled sector (S38) |
| Latency | fixed, at most 9 cycles | 8 in every run (S36) | 8 (S37) | 8 (S38) |
| Cells | about 50,000 (estimate), at most 100,000 | 30,502 after synthesis; 48,101 routed without fill, of which 2,588 hold buffers (R18, O4) | 22 of 48,101 moved or removed, 3 added (E10, O4) | 366 added (24 flip-flops, 226 logic gates, 97 inverters, 19 buffers), 182 removed, 15 resized, 0 moved (SE9, O4) |
| Cell area and power at TT | lower than release 1.1 (7,015.9 / 7,017.3 / 7,080.8 um2; 130.52 / 130.65 / 130.71 mW) | 6,406.6 um2, 130.34 mW (S36) | 6,408.1 um2, 130.47 mW (S37) | 6,431.7 um2, 130.52 mW (S38) |
| SLVT share | at most 25% | 3.72% routed (O4) | 3.72% (O4) | 3.73% (O4) |
| Utilization and outline | 56%, about 2:1; die at most 57,600 um2 | 58.2% routed; die 337.12 x 170.64 um, 57,526.5 um2 (O4, S36) | 58.2% (O3), outline unchanged (S37) | 58.2% (O3), outline unchanged (S38) |
| Pin edges | inputs west, results east, AXI, clocks, test south | floorplan check passes (O4) | pins unchanged (S37, frozen check) | pins unchanged (S38, frozen check) |
| Routing layers | signals M1 to M7, M8 and M9 power | sign-off routing check passes (S36) | passes (S37) | passes (S38) |
| Scan | 16 chains, one clock domain each; `clk` chains within 10%, longest within 10% of the total / 16 | `clk` chains of 545 or 546, one `axi_clk` chain of 372; longest 546 against 534.9 (O4) | as frozen | `clk` chains 545 to 557 (2.2%), `axi_clk` 384; longest 557 against 536.4 (O4) |
| Static IR drop | 3% per rail | 1.68% (S36) | 1.68% (S37) | 1.68% (S38) |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (S36) | pass (S37) | pass (S38) |
| Clock-path slew | 80 ps at SS (SDC), 60 ps at TT (sign-off) | 68.2 ps at SS (O4), 45.0 ps at TT (S36) | 69.9 ps at SS (O4), 46.1 ps at TT (S37) | 69.9 ps at SS (O4), 46.1 ps at TT (S38) |
| Registers on port paths | within 44.55 ps of their clock's mean at every corner (sign-off) | 38.5 ps at SS (S36) | 39.6 ps (S37) | 39.1 ps (S38) |
| `axi_clk` against `clk` at the crossing registers | 20 ps | +7.4 ps at SS (O4) | +3.1 ps at SS (O4) | +7.9 ps at SS (O4) |
| Scan shift through every chain | all 16 chains | 16 of 16 on the routed netlist (O4) | 16 of 16 (O4) | 16 of 16 (O4) |
| DRC, LVS | no class beyond a stock block's | pass (S36) | pass (S37) | pass (S38) |
| Kit update | no banned cell, equivalent to the frozen RTL, no macro moved, under 5% of cells moved | | 0 banned cells; equivalence proved (S37); no macro and 22 of 48,101 cells moved or removed (O4) | no banned cell (O4) |
| Sector enable | equivalent to the patched RTL, no macro moved, under 5% of cells moved, ports, pins and outline kept, clock tree changed only by the 24 new flip-flops; at most 200 gates added besides the flip-flops and repair buffers | | | equivalence proved (S38 and `make sector_enable_equivalence`, O4); no macro, 0 pins and 0 cells moved (O4); frozen check passes with the 24 flip-flops as its only exceptions (S38); 323 gates added: open |
| Hold buffers, frozen layout | at most 5,000 (`make hold_report`) | 2,588, 222.0 um2 (R18; release 1.1: 10,052) | 2,591 | 2,593 |
| Flow's hold against sign-off's | within 1 ps on each mode's worst 100 ends | 0.12 ps at most (`make flow_slacks`, O3, against S32) | 0.09 ps (O3, against S33) | 0.09 ps (O3, against S34) |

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
modes at every corner, recorded (S32, S33, S34 for release 1.2) and under
the release bars from a clean checkout (S36, S37, S38; release 1.1: S15,
S16, S17); the rebuild of both netlists and all three layouts from a clean
checkout, bit for bit (C2, and again in release 1.2's release run); the
design review's release 1.1 findings R16 to R19 and
release 1.2 findings R20 to R24, each with its test or run; the table reload
bench after scan test; the sector-enable bench's cases around slot 0 and the
model's link-word cycle; the comparison of the flow's hold figure with
sign-off's on each mode's worst 100 ends (`make flow_slacks`) and its fault
case; the clock-tree check's planted balance fault; the hold report's and
that comparison's refusal of a SPEF that is not of the layout, with its
fault case; release 1.2 (commit `2327156`): the rebuilt frozen layout R18
with 2,588 hold buffers against 10,052, the kit-update ECO E10 and the
sector-enable ECO SE9 on it, each signed off under the release bars from a
clean checkout (S36, S37, S38) with every own check of `make signoff`
passing (O4), and the flow's hold figure within 1 ps of sign-off's on R18,
E10 and SE9 (O3).

Open: `signoff/pending` lists one item, which release 1.2 carries
([runs/release_1_2.rst](runs/release_1_2.rst)):

- `sector_enable_gates`: the sector-enable ECO adds 323 gates besides its 24
  flip-flops and repair buffers (SE9, as SE8; 318 in SE5 and SE6), against
  at most 200. The aligner's reference load now reads the theta events and
  SECTOR_ENABLE together, so
  the reference number and every per-sector compare behind it are new
  functions, and the patched synthesis builds the AXI read multiplexer anew.
  Reusing nets that a proof shows equal to layout nets (438 gates), keeping
  proved gates of the layout's own logic (363) and single-gate joins with
  layout nets (322 on E3, 318 on E7) were the three attempts.

Known weaknesses, each with its figure and cause:

- The bank SRAMs' clock buffers hang above the delay cells that build the
  receive registers' lead, so the SRAMs arrive with the receive registers,
  before the rest of their domain, and the staging register about 40 ps
  after the bank SRAMs at FF in the capture cycle (R13). That is on the side of
  hold at their write-data pins (113 hold buffers on SRAM pins in R18,
  against 1,360 in R6) and costs setup on the paths from the rest of the
  domain into the SRAMs, which the tree stage's repair meets.
- The input ports' bits still carry 2,143 hold buffers (R18, against 4,957
  in R6). The receive registers sit about 11 ps before the mean at FF: the
  window for registers on port paths (44.55 ps around the mean at SS) and
  the spread of the leaves after routing (the earliest receive register
  38.5 ps before the mean at SS in S32) leave no room for more lead.
- Setup at SS in `func` moves between rebuilds of the same RTL: +10.0 ps on
  R17 (S31) and +37.2 ps on R18 (S32), both with the claim-loop margin; the
  paths of R17 were not read.
- The lead's delay cells and the evening of the leaves work on placement
  estimates at SS; the routes move leaves by up to about 17 ps against them.
  Evening on the routed parasitics, as the crossing balance already does,
  would allow more lead.
- The crossing balance of `axi_clk` against `clk` is made twice: on
  placement estimates in the tree stage and again on sign-off's parasitics
  in the ECO stage, a delay buffer of about 25 ps at a time, since the
  routes moved it by up to 16 ps.
- The last hold repair runs one corner a session, SS first and then FF.
  Where the FF session sized a buffer to a delay cell that drives over 230
  ps at FF, the cell is kept as it was, since that session cannot see the
  slow corner's slew limit directly.
- The shift and capture timing models come out equal apart from their names,
  because the scan flip-flop has no arcs that depend on `scan_enable`.
- The sector-enable bench checks a SECTOR_ENABLE write landing in every
  slot against its one outcome, writes landing from one cycle before to three
  cycles after the theta words that load the reference, both ways, and CONTROL
  and SECTOR_ENABLE written next to the same slot 0 in both orders. The model
  and the bench's scoreboard judge link words one cycle after the pins, as the
  RTL does. The cycle in which an AXI reset returns SECTOR_ENABLE to 0xFFF is
  modelled by the scoreboard but checked by no test. Next to slot 0 it cannot
  show, since the same edge clears ENABLE, and no test puts it next to a
  reference load.
- The `axi_reset` test fails with `+seed=2` and `+seed=4`, on the released
  bench as on the sector-enable one, where a candidate reads a table entry
  that the scoreboard holds as never loaded. Every run uses seed 1.
- The table reload bench fails a missing reload through the scoreboard's
  rule that no candidate may read an entry that was never written. On the
  RTL the shifts reach no flip-flop and a write enable that is unknown
  writes nothing, so a table that kept its contents through scan test
  would look the same there. Only the netlist runs put scan data into the
  SRAMs (5 words in the two capture cycles and 2 more as test mode ends,
  frozen layout, seed 1), and the bench does not run on the sector-enable
  layout.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
the four tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator and Python 3 with pytest. The build folder is `build/`.
A stage is redone when the content of one of its sources changes.

    make ci          # the test command: everything continuous integration runs
    make sim         # every testbench test in the simulator
    make sim_banks   # every testbench test at BANKS_READ 6 and 7
    make sim_scan_reload          # scan test, both resets, a reload of every table, then traffic
    make scan_reload_netlist      # the same on the routed netlist of the frozen layout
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
    make flow_slacks # the flow's hold slack against sign-off's on each mode's worst 100 ends
    make picture picture_routed   # layout pictures
    make signoff     # rebuilds everything, then the three sign-offs and the own checks

`make ci` runs the reference model's unit tests, the four-state check, every
testbench test in the simulator (with a fault case), the table reload after
scan test (with fault cases that leave out one table or the reset), every
testbench test again at BANKS_READ 6 and 7 against the model's cases for those
values (with a fault case), `signoff run --only
lock,design,bench,coverage,mutants`, the patched model's unit tests, every
bench test of the sector-enable design on the patched RTL and sign-off's same
function checks on it, the flow through global and detailed placement with
scan (which stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the equivalence proof of
the placed netlist against the RTL, the table reload after scan test on the
placed netlist, `signoff run --early` on the placed design, and the floorplan
and scan check with the fault cases of these checks. It ends with a line that
counts the steps that passed and failed, and takes about 12 minutes
(`.ci/run` with an empty HOME in a clean clone of commit `e42266e`, 20 of
20 steps passed in 11 minutes; 15 minutes for `513aa22` on a loaded machine).

`make signoff` builds the three layouts and their views from the sources, then
runs `signoff run` on each configuration in turn
(`signoff/station_correlator.toml`, `_eco.toml` and `_sector_enable.toml`,
about an hour each with 7 to 14 jobs (S32, S33, S35; 64, 61 and 58 minutes with 8 in S36, S37, S38), most of it in the constraint audit; the whole release run took 3 hours 40 minutes with `THREADS=8`;
`SIGNOFF_ARGS=--record` or `--release` is passed to each), and the own checks
on each layout: slew at every clock-tree pin at SS, TT and FF in all three
modes (failing over the constraints' 80 ps), insertion delay and skew of both
trees and the balance of `axi_clk` against `clk`, the SLVT share, the scan
shift through every chain on the routed netlist, the table reload after scan
test on the routed netlists of the frozen and kit-update layouts, the
read-back of every hand-off view with the open tools, and on the frozen layout
the floorplan check on the placement (utilization, keep-outs, pin sides, pin
layers, macro orientation, chains and their balance), the area report and the
hold report; for the kit-update ECO the count of banned cells and moved cells
and macros, and for the sector-enable ECO its own check of moves, pins and
outline and its equivalence with the patched RTL. The layers of every routed
wire are judged by sign-off's routing check, not by an own script. Every step
runs, and any failure fails the target.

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
