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
[runs/layout_sector_enable.png](runs/layout_sector_enable.png). The pictures
are of R20 and SE12, built by make from the sources of commit `167f54d`
(`make picture picture_routed`, `make sector_enable_picture`); R21, SE13,
R22 and SE14 have the same DEFs as a build of those sources.

**Status.** All three layouts were rebuilt by make from the sources of
commit `201960c` ([runs/a4_claim_hold_uncertainty.rst](runs/a4_claim_hold_uncertainty.rst)),
whose `func` constraints give the claim loop's 583 endpoint clock pins the
clock's 8 ps of hold uncertainty beside their raised setup uncertainty: the
frozen layout R22, the kit-update ECO E15 on it and the sector-enable ECO
SE14 on E15. Their DEFs and netlists are byte for byte those that the
sources of commit `418be97` build on the same machine (R21, E14 and SE13 in
[runs/a3_macro_flag.rst](runs/a3_macro_flag.rst)), and every recorded
sign-off figure equals S49's, S50's and S51's. Each layout gave SIGNOFF PASS
in a whole run with `func`, `shift` and `capture` timed at every corner
(S52, S53, S54, recorded); the worst hold among the claim loop's registers
is +1.74, +1.86 and +1.86 ps at FF in `func`, with the 8 ps. `make
flow_slacks` puts the flow's hold within 0.71, 0.45 and 0.49 ps of
sign-off's on each mode's worst 100 ends. Power at TT is under release
1.1's in each configuration (130.17 / 130.30 / 130.34 mW against 130.52 /
130.65 / 130.71 mW), the sector-enable ECO adds 181 gates against at most
200, and the bank SRAMs' clocks arrive 23.8 ps before the `clk` registers'
mean at SS, with the receive registers. The 27 own checks of `make signoff`
pass on all three layouts (O9). No item is pending, so the project has no
`signoff/pending` file. No release has been made from these layouts.

Release 1.2 is commit `2327156`
([runs/release_1_2.rst](runs/release_1_2.rst)): hold recovery, with the
input receive registers built a lead before their clock's mean from delay
cells ([runs/h3_power.rst](runs/h3_power.rst)), the scan flip-flops between
each chain's ends ordered again by leaf, the last hold repair on sign-off's
parasitics ([runs/h2_hold_recovery.rst](runs/h2_hold_recovery.rst)), and the
sector-enable ECO adding only the logic that differs from the layout
([runs/se2_sector_enable_reuse.rst](runs/se2_sector_enable_reuse.rst)). Its
release run signed off R18, E10 and SE9 under the release bars (S36, S37,
S38). Release 1.1 is commit `423bffa`
([runs/release_1_1.rst](runs/release_1_1.rst)), signed off from a clean
checkout in S15, S16 and S17; release 1.0 is commit `63f80b9`
([runs/release_1_0.rst](runs/release_1_0.rst)). The repository keeps no
tags, so a release is named by its commit (an earlier README named a tag
`v1.0` that was never kept). The frozen RTL was unchanged from commit
`09489a3` to the AXI reset's mend in commit `2d3084a`; the sector-enable
change is a set of patches in `eco/sector_enable/` that make applies to
copies under `build/`.

Figures come from the runs named, whose records are in
[runs/](runs/README.rst): R22, E15 and SE14, built by make from the sources
of commit `201960c`; S52, the frozen layout's whole sign-off, S53, the
kit-update ECO's, and S54, the sector-enable ECO's, all at commit `201960c`;
O9, the own checks, at commit `201960c` on those layouts. Their figures
equal those of S49, S50, S51 and O8 on R21, E14 and SE13. Every timing,
power and IR figure rests on the typical-only SRAM views, so it is an
estimate. The block is one flat level, so its flat timing is the sign-off
timing itself. Release 1.2's figures are in
[runs/release_1_2.rst](runs/release_1_2.rst).

| Target | Specification | Frozen design (R22) | Kit-update ECO (E15) | Sector-enable ECO (SE14) |
| --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, OCV | 891 ps | setup +3.7 ps in `func` (S52; R19 +14.8 ps) | +10.4 ps in `func`, at the raised capacitance (S53) | +6.9 ps in `func` (S54) |
| Claim-loop margin | 40 ps setup slack at SS | kept as 40 ps more uncertainty on the loop's endpoints, inside the +3.7 ps (S52) | spent on the update: timed without it | timed without it |
| Hold at FF, 8 ps uncertainty | 0 ps slack | +1.20 ps in `func`, +0.47 ps in `shift` and `capture`; +1.74 ps at the claim loop's registers (S52) | +1.17 ps in `func`, +0.87 ps in `shift` and `capture`; +1.86 ps at the claim loop's registers (S53) | +1.36 ps in `func`, +1.08 ps in `shift` and `capture`; +1.86 ps at the claim loop's registers (S54) |
| Capture cycle | `scan_clk` 10 ns, ports 3 ns | setup +842.6 ps, hold as above, crossings pass (S52) | setup +842.3 ps, hold as above, crossings pass (S53) | setup +842.3 ps, hold as above, crossings pass (S54) |
| Scan shift timing | `scan_clk` 10 ns, `scan_enable` 3 ns | `scan_enable` timed at all 8,672 loads, hold +37.0 ps at FF (O9), setup and hold met in `shift` (S52) | all 8,672 loads timed, hold +41.6 ps at FF (O9), met (S53) | all 8,696 loads timed, hold +39.6 ps at FF (O9) |
| AXI clock | 1782 ps, synchronous | timed with `clk`, 20 ps more uncertainty between them | as frozen | as frozen |
| Throughput | 24 results per crossing | 24 (S52); also at BANKS_READ 6 and 7 (`make sim_banks`) | 24 (S53) | two per enabled sector (`make sim_sector_enable`) |
| Latency | fixed, at most 9 cycles | 8 in every run (S52) | 8 (S53) | 8 (S54) |
| Cells | about 50,000 (estimate), at most 100,000 | 30,408 after synthesis; 47,884 routed without fill, of which 2,430 hold buffers (R22, O9) | 26 of 47,884 moved or removed, 6 added (1 repair and 5 hold buffers), 44 majority cells replaced (E15, O9) | 212 added (24 flip-flops, 131 logic gates, 50 inverters, 7 buffers), 76 removed, 21 resized, 9 moved (SE14, O9) |
| Cell area and power at TT | lower than release 1.1 (7,015.9 / 7,017.3 / 7,080.8 um2; 130.52 / 130.65 / 130.71 mW) | 6,329.6 um2; 130.17 mW (S52) | 6,332.1 um2; 130.30 mW (S53) | 6,353.1 um2; 130.34 mW (S54) |
| SLVT share | at most 25% | 6.43% routed (O9) | 6.43% (O9) | 6.48% (O9) |
| Utilization and outline | 56%, about 2:1; die at most 57,600 um2 | 58.0% routed; die 337.18 x 170.64 um, 57,535.7 um2 (O9, S52) | outline unchanged (S53) | outline unchanged, 58.1% (S54) |
| Pin edges | inputs west, results east, AXI, clocks, test south | floorplan check passes (O9) | pins unchanged (S53, frozen check) | 0 of 2,141 pins changed (O9) |
| Routing layers | signals M1 to M7, M8 and M9 power | sign-off routing check passes (S52) | passes (S53) | passes (S54) |
| Scan | 16 chains, one clock domain each; `clk` chains within 10%, longest within 10% of the total / 16 | `clk` chains of 545 or 546, one `axi_clk` chain of 370; longest 546 against 534.8; the AXI reset synchronizer's two stages off the chains (O9) | as frozen | `clk` chains 545 to 557 (2.2%), `axi_clk` 382; longest 557 against 536.3 (O9) |
| Static IR drop | 3% per rail | 1.69% (S52) | 1.76% (S53) | 1.76% (S54) |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (S52) | pass (S53) | pass (S54) |
| Clock-path slew | 80 ps at SS (SDC), 60 ps at TT (sign-off) | 62.0 ps at SS (O9), 42.1 ps at TT (S52) | 66.4 ps at SS (O9), 43.9 ps at TT (S53) | 73.4 ps at SS (O9), 50.8 ps at TT (S54) |
| SRAM clocks | with the receive registers, before the rest of their domain (specification) | bank SRAMs' mean 23.8 ps and the latest SRAM 13.0 ps before the `clk` register mean at SS, receive registers 21.3 ps before it (O9; `make port_register_groups` on R22) | latest SRAM 11.7 ps before the mean at SS (O9) | latest SRAM 12.3 ps before the mean at SS (O9) |
| Registers on port paths | within 44.55 ps of their clock's mean at every corner (sign-off) | 29.3 ps on `clk` and 35.9 ps on `axi_clk` (window 89.1 ps) at SS; in `shift`, where `scan_enable` puts every scan flip-flop on a port path, 73.2 ps against 500 ps (S52) | 30.6 ps on `clk` and 35.0 ps on `axi_clk` at SS; 70.9 ps in `shift` (S53) | 30.2 ps on `clk` and 35.3 ps on `axi_clk` at SS; 70.4 ps in `shift` (S54) |
| `axi_clk` against `clk` at the crossing registers | 20 ps | -7.2 ps at SS (O9) | -10.2 ps at SS (O9) | -5.5 ps at SS (O9) |
| Scan shift through every chain | all 16 chains | 16 of 16 on the routed netlist (O9) | 16 of 16 (O9) | 16 of 16 (O9) |
| DRC, LVS | no class beyond a stock block's | pass (S52) | pass (S53) | pass (S54) |
| Kit update | no banned cell, equivalent to the frozen RTL, no macro moved, under 5% of cells moved | | 0 banned cells; equivalence proved (S53); no macro and 26 of 47,884 cells moved or removed (O9) | no banned cell (O9) |
| Sector enable | equivalent to the patched RTL, no macro moved, under 5% of cells moved, ports, pins and outline kept, clock tree changed only by the 24 new flip-flops; at most 200 gates added besides the flip-flops and repair buffers | | | equivalence proved (`make sector_enable_equivalence`, O9; S54); no macro and 0 pins moved, 9 of 47,890 cells moved (O9); 181 gates added (O9) |
| Hold buffers, frozen layout | at most 5,000 (`make hold_report`) | 2,430, 200.5 um2 (R22, O9; R19: 3,557) | 2,436 (sign-off's power table) | 2,439 (sign-off's power table) |
| Flow's hold against sign-off's | within 1 ps on each mode's worst 100 ends | 0.71 ps at most (`make flow_slacks` against S52) | 0.45 ps at most (against S53) | 0.49 ps at most (against S54; 2.70 ps against S48 before the SRAMs' macro flag) |

## Closed and open

Closed: the specification and interface description, with SECTOR_ENABLE;
the integration notes; the reference model and its sector-enable patch; the
RTL, with the AXI reset's asynchronous entry and the valid check on every
transfer, and its sector-enable patch; the testbench and its sector-enable
patch (12 runs, coverage 100% of lines and 99.4% of branches on the patched
RTL, all 30 and 20 drawn mutants caught, one of them set aside by sign-off's
scan-mode rule); the AXI reset bench, which fails on the RTL before the mend
and on the synchronizer without its asynchronous entry; constraints for
`func`, `shift` and `capture`, with `scan_enable` timed in `shift`, and the
own check that every load of `scan_enable` is timed, with its fault cases;
synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill,
GDS and the ECO stage, with hold repaired in all three modes; the hand-off
views, with a timing model per mode and corner and their read-back check;
the kit-update ECO; the sector-enable ECO with its own check, equivalence and
scan shift; the rebuilt layouts R22, E15 and SE14, with the kit update's
ECO stage keeping the frozen clock tree, the tree's leaf drivers held to
BUFx4 and BUFx6f, every SRAM's clock above the lead's delay cells and the
own clock-tree check failing on an SRAM that arrives after its domain's
register mean (with its fault case); power at TT under release 1.1's in all
three; the sector-enable ECO at 181 gates; the whole sign-offs of
the frozen, kit-update and sector-enable layouts in all three modes at every
corner (S52, S53, S54, each SIGNOFF PASS and recorded); the claim loop's
endpoint clock pins timed with the clock's 8 ps of hold uncertainty beside
their raised setup uncertainty, by sign-off's timer as by the router's
sessions; the SRAMs left out
of a clock's registers in every session of the flow, the ECOs and the own
checks that reads the libraries, by the macro flag in the flow's copies of
the SRAM views, with the flow's hold within 1 ps of sign-off's on each
mode's worst 100 ends in all three configurations and a fault case that
stops the flow on an SRAM view without the flag; the design review's release 1.1 findings R16 to R19
and release 1.2 findings R20 to R24, each with its test or run; the table
reload bench after scan test; the sector-enable bench's cases around slot 0
and the model's link-word cycle; the comparison of the flow's hold figure
with sign-off's on each mode's worst 100 ends (`make flow_slacks`) and its
fault case; the clock-tree check's planted balance fault; the hold report's
and that comparison's refusal of a SPEF that is not of the layout, with its
fault case; release 1.2 (commit `2327156`), with its three layouts rebuilt
bit for bit and signed off under the release bars from a clean checkout
(S36, S37, S38).

Open: no item is pending. The flow's hold against sign-off's, missed on
SE12 (2.70 ps against S48), is met on SE14 (0.49 ps against S54); SE14 is
SE12 byte for byte.

Not yet run: the release run (`--release`) of these layouts.

Known weaknesses, each with its figure and cause:

- The cone search's step that drives layout nets anew has no fault case of
  its own: the search's fault cases (a missing or failing solver, a claimed
  proof without its file, a solution without values, a library without a
  function) stop it in the first search for equal nets, before that step.
  Its moves are proved register by register, and sign-off's equivalence check
  and `make sector_enable_equivalence` judge the routed netlist as a whole.
- The staging register's arrival after the bank SRAMs' (47.8 ps at FF in
  `capture`, R20) was read by a scratch script; no own check holds it, and
  only sign-off's hold check in `capture` judges the paths it serves.
- The sector-enable patch keeps three nets (`read_data_next`,
  `compare_number`, `compare_enable`) with `keep` attributes so that its
  synthesis has nets that the layout's logic can be kept with; the patched
  RTL is shaped by the ECO there, not only by the function.
- The input ports' bits still carry 2,037 hold buffers (R22, as R20 and
  R21; 2,410 in R19, 2,143 in R18, 4,957 in R6). The receive registers sit
  10.1 ps before the mean at FF (`make port_register_groups`, R22): the
  window for registers on port paths (44.55 ps around the mean at SS) and the
  spread of the leaves after routing (the farthest `clk` register on a port
  path 29.3 ps from the mean at SS in S52) leave no room for more lead.
- Setup at SS in `func` moves between rebuilds: +10.0 ps on R17 (S31),
  +37.2 ps on R18 (S32), +14.8 ps on R19 (S40) and +3.7 ps on R20 (S46), on
  R21 (S49) and on R22 (S52), all with the claim-loop margin. On R22 the
  worst path runs from the aligner's
  slot counter into the road-select SRAM, whose clock now arrives before the
  register mean; the SRAMs' earlier clocks take period from every path into
  their pins. On E15 (+10.4 ps, S53) it runs from the claim's live mask into
  a tile's winner register, and on SE14 (+6.9 ps, S54) from a SECTOR_ENABLE
  bit, which the ECO added, into the aligner's link-error flags. The paths of
  R17 and R19 were not read.
- The flow's sessions stop where the Liberty cell of either SRAM master
  that the settings name lacks the macro flag; a macro of another master
  would not be checked, and no such macro is in the design.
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
- The AXI reset bench drops the pin at one place in each case (50 ps after
  the edge that raised the ready, or just after the middle `clk` edge for a
  standing response), with no core traffic and no table access in flight.
  No test separates the valid check from the reset's asynchronous entry: a
  master withdraws a valid signal only in reset, and the entry alone keeps
  every case of the bench right.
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
  that the scoreboard holds as never loaded; both fail alike before and
  after the AXI reset change. Every run uses seed 1.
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
    make sim_axi_reset_entry      # the AXI reset against transfers in their ready cycle and standing responses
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
    make check_scan_enable        # every load of scan_enable timed for setup and hold in shift
    make port_register_groups     # where the tree put the receive, output and other registers
    make picture picture_routed   # layout pictures
    make signoff     # rebuilds everything, then the three sign-offs and the own checks

`make ci` runs the reference model's unit tests, the four-state check, every
testbench test in the simulator (with a fault case), the AXI reset bench on
the frozen and the patched RTL (with a fault case), the table reload after
scan test (with fault cases that leave out one table or the reset), every
testbench test again at BANKS_READ 6 and 7 against the model's cases for those
values (with a fault case), `signoff run --only
lock,design,bench,coverage,mutants`, the patched model's unit tests, every
bench test of the sector-enable design on the patched RTL and sign-off's same
function checks on it, the flow through global and detailed placement with
scan (which stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro, an unconnected supply or an SRAM view without the
macro flag), the equivalence proof of
the placed netlist against the RTL, the table reload after scan test on the
placed netlist, `signoff run --early` on the placed design, the floorplan
and scan check, the check that every load of `scan_enable` is timed in the
shift mode on the placed design, and the fault cases of these checks. It ends
with a line that counts the steps that passed and failed. `.ci/run` with an
empty HOME passed 24 of 24 steps in a clean clone of commit `5ce6811` in 14
minutes with nothing else running (run C6), and of commit `167f54d` in 20
minutes beside a sign-off and the own checks (run C7), and of commit
`6b8e758` in 16 minutes with nothing else running (run C8), and of commit
`9429fd0` in 8 minutes beside S51 (run C9), and of commit `ae2ef21` in 8
minutes with nothing else running (run C10), and of commit `201960c` in
10 minutes beside S54 (run C11).

`make signoff` builds the three layouts and their views from the sources, then
runs `signoff run` on each configuration in turn
(`signoff/station_correlator.toml`, `_eco.toml` and `_sector_enable.toml`,
about an hour each with 7 to 14 jobs in release 1.2 (S32, S33, S35; 64, 61 and 58 minutes with 8 in S36, S37, S38) and 81 to 95 minutes on R19, E12 and SE11 (S40, S44, S45), 152 minutes on R20 with 6 jobs (S46, whose third constraint audit waited for the first two), 69 minutes on E13 and 72 on SE12 with 14 (S47, S48), 36 minutes each on R21, E14 and SE13 with 8, 10 and 8 (S49, S50, S51), 39, 40 and 44 minutes on R22, E15 and SE14 with 8, 10 and 8 (S52, S53, S54), most of it in the constraint audits; the whole release run of release 1.2 took 3 hours 40 minutes with `THREADS=8`;
`SIGNOFF_ARGS=--record` or `--release` is passed to each), and the own checks
on each layout: slew at every clock-tree pin at SS, TT and FF in all three
modes (failing over the constraints' 80 ps), insertion delay and skew of both
trees, each SRAM's clock against its domain's register mean (failing where one
arrives after it) and the balance of `axi_clk` against `clk`, the timing of every load
of `scan_enable` in the shift mode at SS and FF, the SLVT share, the scan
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
