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

**Status.** Release 1.1 is commit `423bffa`
([runs/release_1_1.rst](runs/release_1_1.rst)). `make signoff
SIGNOFF_ARGS=--release` ran in a clean checkout of that commit: it rebuilt
both netlists and the three layouts bit for bit, and all three
configurations gave SIGNOFF PASS under the release bars, with `func`,
`shift` and `capture` timed at every corner: the frozen layout (S15), the
kit-update ECO (S16) and the sector-enable ECO (S17), each compared with the
record that S11, S12 and S14 wrote. Every own check of `make signoff`
passed in the same checkout, and `signoff/pending` was empty. The commits after
it, from `768086c` to `e11c361`, only gather steps that the ECO scripts,
the ECO checks and the fault cases repeated into shared files; rebuilt with
them, the three layouts come out bit for bit (run C1). Release 1.0 is
commit `63f80b9` ([runs/release_1_0.rst](runs/release_1_0.rst)); the
repository keeps no tags, so a release is named by its commit (an earlier
README named a tag `v1.0` that was never kept).

Release 1.2, hold recovery, is built and recorded but not yet released. It
rebuilds the layouts from the frozen RTL with a changed clock tree, scan
order and hold repair ([runs/h2_hold_recovery.rst](runs/h2_hold_recovery.rst)),
builds the input receive registers' lead from delay cells instead of the tree
builder's latency targets, which cost 0.9 mW at TT
([runs/h3_power.rst](runs/h3_power.rst)), builds the scan chains' ends with
the output registers at the mean, and redoes the kit-update ECO and the
sector-enable ECO on them, the latter adding only the logic that differs
from the layout
([runs/se2_sector_enable_reuse.rst](runs/se2_sector_enable_reuse.rst)). Its
three layouts, built by make at commit `a1703bc`, are R18 (frozen), E10
(kit update) and SE9 (sector enable). Each gave SIGNOFF PASS in a whole
recorded sign-off with `func`, `shift` and `capture` timed at every corner:
S32 (frozen: setup +37.2 ps at SS with the claim-loop margin, hold +1.16 ps
at FF, 130.34 mW at TT, 6,406.6 um2 of cells), S33 (kit update: +33.9 ps,
+1.23 ps, 130.47 mW, 6,408.1 um2) and S34 (sector enable: +28.3 ps,
+1.23 ps, 130.52 mW, 6,431.7 um2). R18 carries 2,588 hold buffers (222.0 um2) against release 1.1's 10,052 (825.7 um2), and the
flow's hold figure lies within 0.12 ps of sign-off's on each mode's worst
100 ends (`make flow_slacks`). The own checks of `make signoff` pass on all
three layouts (O3: 22 of 22). A clean clone rebuilds the frozen netlist and
the three layouts bit for bit (C2, no sign-off run there), and the frozen
configuration passes under the release bars on R18 (S35, a probe of the
frozen configuration alone). The release run
from a clean checkout (`make signoff SIGNOFF_ARGS=--release`) has not been
made yet. Its record
is [runs/release_1_2.rst](runs/release_1_2.rst), which names the runs, the
figures against each target and the before and after by hold class. Until
its release run, the table below gives release 1.1's figures.

Timing the capture cycle showed a hold miss on the released layout, so the
flow changed and the frozen and kit-update layouts no longer rebuild bit for
bit as in release 1.0: R6 and E3 are the rebuilt ones, with 2,497 more hold
buffers ([runs/r6_capture.rst](runs/r6_capture.rst)). The frozen RTL is
unchanged since commit `09489a3`; the sector-enable change is a set of
patches in `eco/sector_enable/` that make applies to copies under `build/`.

Figures come from the runs named, whose records are in
[runs/](runs/README.rst): R6, the frozen layout, and E3, the kit-update ECO
on it, both built with the flow of commit `32085cd`; SE1, the sector-enable
ECO on E3, built with commit `9418612`
([runs/se1_sector_enable.rst](runs/se1_sector_enable.rst)); S15, S16 and
S17, the release sign-offs of these three layouts at commit `423bffa`, whose
figures equal those of the recording runs S11, S12 and S14; O1, the own
checks at commit `e504c86`; and H1, the flow's hold figure set against
sign-off's at commit `423bffa`. Every timing, power and IR figure rests on
the typical-only SRAM views, so it is an estimate. The block is one flat
level, so its flat timing is the sign-off timing itself.

| Target | Specification | Frozen design (R6) | Kit-update ECO (E3) | Sector-enable ECO (SE1) |
| --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, OCV | 891 ps | setup +19.9 ps in `func` (S15) | +12.3 ps in `func`, at the raised capacitance (S16) | +7.8 ps in `func` (S17) |
| Claim-loop margin | 40 ps setup slack at SS | kept as 40 ps more uncertainty on the loop's endpoints, inside the +19.9 ps (S15) | spent on the update: timed without it | timed without it |
| Hold at FF, 8 ps uncertainty | 0 ps slack | +0.5 ps in `func`, `shift` and `capture` (S15) | +1.5 ps in every mode (S16) | +2.5 ps in every mode (S17) |
| Capture cycle | `scan_clk` 10 ns, ports 3 ns | setup +844.0 ps, hold as above, crossings pass (S15) | setup +843.7 ps, hold as above, crossings pass (S16) | setup +843.9 ps, hold as above, crossings pass (S17) |
| AXI clock | 1782 ps, synchronous | timed with `clk`, 20 ps more uncertainty between them | as frozen | as frozen |
| Throughput | 24 results per crossing | 24 (S15); also at BANKS_READ 6 and 7 (`make sim_banks`) | 24 (S16) | 24 with every sector enabled, two per enabled sector (S17) |
| Latency | fixed, at most 9 cycles | 8 in every run (S15) | 8 (S16) | 8 (S17) |
| Cells | about 50,000 (estimate), at most 100,000 | 30,502 after synthesis; 55,978 routed without fill, of which 10,052 hold buffers (R6) | 55,978; 27 replaced, 11 resized, 21 moved (E3) | 56,893; 1,358 added, 443 removed, 9 resized, 3 moved (SE1) |
| SLVT share | at most 25% | 2.94% routed (O1) | 2.94% (O1) | 2.91% (O1) |
| Utilization and outline | 56%, about 2:1; die at most 57,600 um2 | 57.1% placed, 59.3% routed; die 337.12 x 170.64 um, 57,526.5 um2 (R6, S15) | 59.3%, outline unchanged (E3) | 59.4%, outline unchanged (SE1) |
| Pin edges | inputs west, results east, AXI, clocks, test south | floorplan check passes (O1) | pins unchanged (S16, frozen check) | pins unchanged (S17, frozen check) |
| Routing layers | signals M1 to M7, M8 and M9 power | sign-off routing check passes (S15) | passes (S16) | passes (S17) |
| Scan | 16 chains, one clock domain each; `clk` chains within 10%, longest within 10% of the total / 16 | `clk` chains of 545 or 546, one `axi_clk` chain of 372; longest 546 against 534.9 (O1) | as frozen | `clk` chains 545 to 557 (2.2%), `axi_clk` 384; longest 557 against 536.4 |
| Static IR drop | 3% per rail | 1.68% (S15) | 1.68% (S16) | 1.68% (S17) |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (S15) | pass (S16) | pass (S17) |
| Clock-path slew | 80 ps at SS (SDC), 60 ps at TT (sign-off) | 61.0 ps at SS (O1), 36.8 ps at TT (S15) | 65.6 ps at SS (O1), 39.0 ps at TT (S16) | 65.6 ps at SS (O1), 47.1 ps at TT (S17) |
| `axi_clk` against `clk` at the crossing registers | 20 ps | 3.2 ps at SS (O1) | 0.6 ps at SS (O1) | 2.0 ps at SS (O1) |
| Scan shift through every chain | all 16 chains | 16 of 16 on the routed netlist (O1) | 16 of 16 (O1) | 16 of 16 (O1) |
| DRC, LVS | no class beyond a stock block's | pass (S15) | pass (S16) | pass (S17) |
| Kit update | no banned cell, equivalent to the frozen RTL, no macro moved, under 5% of cells moved | | 27 majority cells replaced, 0 left; equivalence proved (S16); no macro and 21 cells moved (O1) | no banned cell (O1) |
| Sector enable | equivalent to the patched RTL, no macro moved, under 5% of cells moved, ports, pins and outline kept, clock tree changed only by the 24 new flip-flops | | | equivalence proved (S17 and `make sector_enable_equivalence`); no macro, 0 pins and 3 cells moved (O1); frozen check passes with the 24 flip-flops as its only exceptions (S17) |

Power on the simulated workload at TT is 130.5 mW in S15, 122.8 mW of it in
the SRAMs as their views state it (estimate); 130.7 mW in S16 and in S17.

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
modes at every corner, recorded (S11, S12, S14) and under the release bars
from a clean checkout (S15, S16, S17); the rebuild of both netlists and all
three layouts from a clean checkout, bit for bit (B1, and again in the
release run); the design review's release 1.1 findings R16 to R19 and
release 1.2 findings R20 to R24, each with its test or run; the table reload
bench after scan test; the sector-enable bench's cases around slot 0 and the
model's link-word cycle; the comparison of the flow's hold figure with
sign-off's on each mode's worst 100 ends (`make flow_slacks`) and its fault
case; the clock-tree check's planted balance fault; the hold report's and
that comparison's refusal of a SPEF that is not of the layout, with its
fault case; for release 1.2 (commit `a1703bc`), the rebuilt frozen layout
R18 with 2,588 hold buffers against 10,052, the kit-update ECO E10 and the
sector-enable ECO SE9 on it, each with a whole recorded sign-off that
passes (S32, S33, S34) and the own checks of `make signoff` (O3), and the
flow's hold figure within 1 ps of sign-off's on R18, E10 and SE9.

Open: release 1.2 is recorded but not released: the release run from a
clean checkout (`make signoff SIGNOFF_ARGS=--release`) is still to come
([runs/release_1_2.rst](runs/release_1_2.rst)). `signoff/pending` lists one
item:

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
(`.ci/run` with an empty HOME in a clean clone of commit `f9fba85`, 20 of 20
steps passed; 15 minutes for `513aa22` on a loaded machine).

`make signoff` builds the three layouts and their views from the sources, then
runs `signoff run` on each configuration in turn
(`signoff/station_correlator.toml`, `_eco.toml` and `_sector_enable.toml`,
about an hour each with 7 to 14 jobs (S32, S33, S35), most of it in the constraint audit;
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
