A1: the AXI reset's entry and scan_enable in the shift mode, layouts rebuilt
=============================================================================

Two faults of release 1.2 changed the RTL and the constraints of the laid-out
design, so the three layouts were rebuilt by make from the mended sources,
once for both: the frozen layout R19, the kit-update ECO E11 on it and the
sector-enable ECO SE10 on E11. No ECO script or patch became unneeded, so
none was set aside.

AXI reset
---------

A write offered to ROAD_SELECT[183] (0x6DC, holding 0xE9308DEE) with
0x16CF7211 got its ready cycle, and ``axi_rst_n`` fell in the first ``clk``
cycle of it while the master withdrew its valid signals. No edge saw valid
and ready high together, yet the entry read 0x16CF7211 after the reset.
STAGING, ROAD_ADDR, OUTPUT_TABLE, ROAD_COMMIT, the clear and resynchronize
commands and reads behaved alike, and a standing BVALID or RVALID fell only
at the third ``axi_clk`` edge that sampled the pin low.

The AXI synchronizer passed the reset's assertion through its two
flip-flops, and the ``axi_clk`` domain has only synchronous resets, so the
port ran on for two edges after the pin fell. The port took an access at the
edge after its registered ready without looking at the valid signals, and
BVALID and RVALID cleared only on the synchronized reset.

The mend (commit ``2d3084a``): the AXI synchronizer clears both stages
asynchronously at the pin and still releases through both, so the ready
outputs fall at once and every register of the domain takes its reset at
the first edge that samples the pin low; a write is taken only with
``awvalid`` and ``wvalid`` and a read only with ``arvalid`` at the edge after
its ready. The core's synchronizer is unchanged. The two stages map to
DFFASRHQNx1, which has no scan twin, so they stay off the chains: the
``axi_clk`` chain has 370 flip-flops instead of 372, and 8,556 scan
flip-flops instead of 8,558. Sign-off's crossing check takes
``axi_rst_n`` as a reset into the clear of both stages in every mode (the
test modes got entries of their own, since the shift mode now searches the
reset pins' paths as well).

The new bench ``tb/axi_reset_entry_tb.sv`` (``make sim_axi_reset_entry``,
in CI on the frozen and the patched RTL) puts the reset into the first
``clk`` cycle of a ready cycle for every kind of write and for two reads,
and under a standing BVALID and RVALID:

.. list-table::
   :header-rows: 1

   * - RTL
     - Checks
     - Result
   * - before the mend (commit ``70ecd4e``)
     - 82
     - 49 fail: ``read of 6dc returned 16cf7211 ... expected e9308dee``,
       ``BVALID fell after edge 3``, ``RVALID fell after edge 3``, readies
       high with the pin low
   * - mended synchronizer, its entry turned off again
       (``make sim_axi_reset_entry_faults``)
     - 82
     - 34 fail, among them ``BVALID fell after edge 3``
   * - mended
     - 82
     - all pass, also on the sector-enable patched RTL

Every test of the released bench passes on the mended RTL with seed 1
(``make sim``, ``make sim_sector_enable``). ``+test=axi_reset`` still fails
with ``+seed=2`` and ``+seed=4``, as before the mend (both run again on both
RTLs for this record).

scan_enable in the shift mode
-----------------------------

Every mode held ``scan_enable`` by case analysis, so the 3 ns budget written
for it timed nothing: the path from the pin through its buffer tree to the
scan flip-flops' SE pins, the clock gates' test pins and the SRAM enable
gates had neither a setup nor a hold check, and sign-off passed because the
delay was written. The shift mode now leaves ``scan_enable`` free (commit
``0727d3d``). Its functional paths are then timed in ``shift`` as in
``capture``, so the shift mode's hold exception from the staging register to
the bank SRAMs' write data, whose reason was ``scan_enable`` held at 1, was
dropped.

The own check ``scripts/check_scan_enable.tcl`` walks the tree to its loads
and fails where one has no setup or no hold path from the pin. On R19 all
8,672 loads are timed (8,556 SE pins, 88 clock gates, 28 gates into the 36
SRAM enables), the worst setup slack is 6,047 ps at SS and the worst hold
slack +34.3 ps at FF, on a STAGING register's SE pin (O5). With the case
analysis put back, as the released constraints had it, none is timed and the
check fails (``make check_scan_enable_faults``). The shift timing model now
carries one setup and one hold arc more than the capture model (1,945 and
1,943 against 1,944 and 1,942).

Layouts
-------

``make gds``, ``make kit_update`` and ``make sector_enable_gds`` built
R19, E11 and SE10 from the sources of commit ``0727d3d`` (the patched
sector-enable patch as regenerated in ``4fef61f`` gives the same files; later commits change only
comments of the layout scripts). Global routing ended with no overflow
(setup -2.4 ps and hold -7.5 ps there in the flow's estimate), and the
router with no violation. Figures of the own checks (O5) and of sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 (release 1.2)
     - R19
   * - cells after synthesis
     - 30,502
     - 30,408
   * - cells routed without fill
     - 48,101
     - 49,112
   * - hold buffers
     - 2,588 (222.0 um2)
     - 3,557 (299.4 um2)
   * - SLVT share
     - 3.72%
     - 5.74%
   * - utilization routed
     - 58.2%
     - 58.3%
   * - clock-pin slew at SS
     - 68.2 ps
     - 67.4 ps
   * - ``axi_clk`` against ``clk`` at the crossing registers, SS
     - +7.4 ps
     - +0.2 ps
   * - setup at SS in ``func`` (with the claim-loop margin)
     - +37.2 ps (S36)
     - +14.8 ps (S40)
   * - hold at FF
     - +1.16 ps (S36)
     - +1.30 ps (S40)
   * - cell area
     - 6,406.6 um2 (S36)
     - 6,484.7 um2 (S40)
   * - power at TT
     - 130.34 mW (S36)
     - 130.75 mW (S40)

The power at TT is over release 1.1's 130.52 mW, which the frozen design
must stay under. S40's per-instance table gives the SRAMs 56.78 mW, the 730
clock-tree cells 3.04 mW, the 8,558 flip-flops 3.58 mW, the 3,557 hold
buffers 0.04 mW and the other logic 1.28 mW. Release 1.2's per-instance
table was not kept, so the difference of 0.41 mW against R18 was not
placed; no attempt to recover it has been made.

The kit-update ECO moved or removed 24 of 49,112 cells and added none, with
no banned cell. The sector-enable ECO added 436 cells (24 flip-flops, 284
logic gates, 95 inverters, 2 ``scan_enable`` buffers, 7 hold and 24 repair
buffers), removed 241, resized 23 and moved 2, so 379 gates against at most
200 (323 on SE9), and its equivalence with the patched RTL was proved. Where
the clock tree puts the output registers: ``make port_register_groups`` on
R19 gives the ``clk`` output registers 2.2 ps after the mean at SS and 0.5
ps at FF; every ``axi_clk`` register that drives an AXI output also takes an
AXI input now, so that clock has none outside its receive registers.

Sign-off
--------

S39, the first whole sign-off of R19 (``--record``), passed 24 checks and
failed four: ``sdc``, ``exceptions``, ``constrained`` and ``clocks``, each
with ``openroad had not finished after 60 minutes (patience = 3 triples
every time-out)``. The constraint audit takes every port in turn in each
mode, and in S39 it had reached 1,539 of 2,042 ports of its second pass at
SS in ``func`` when it was stopped, while layout, views and own checks ran
beside it. The configurations now set ``patience = 6``, and the record that
S39 wrote was not kept.

S40, the whole sign-off of R19 again with ``--record`` at commit
``dfc7c5e``, with nothing else running beside its constraint audit, took 95
minutes:

::

   PASS  clocks       18 of 18 items passed, 5709 s
   PASS  constrained  26 of 26 items passed, 5710 s
   PASS  sdc          31 of 31 items passed, 5714 s
   figures: ... cell_area_um2=6484.7 ... power_mw=130.75 period_ns=0.891
     setup_slack_ns=0.014793 hold_slack_ns=0.001298 ...
   SIGNOFF PASS station_correlator: 28 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

Setup at SS is +14.8 ps in ``func`` with the claim-loop margin and +839.3 ps
in ``shift`` and ``capture``; hold at FF is +1.30 ps in every mode. The
registers on port paths lie within 34.8 ps of the mean on ``clk`` and 41.4
ps on ``axi_clk`` at SS; in ``shift`` every scan flip-flop is now on
``scan_enable``'s path, 84.1 ps from the mean against the 500 ps window of
``scan_clk``. Static IR drop 1.69%, clock-pin slew at TT 36.4 ps. ``make
flow_slacks`` puts the flow's hold figure within 0.59 ps of S40's on each
mode's worst 100 ends.

S42 ran 19 checks of the sector-enable configuration on SE10 with
``--only`` beside S40: all 19 passed (among them ``slack``, ``electrical``,
``equiv``, ``rtl``, ``crossings``, ``frozen``, ``routing``, ``power`` and
``ir``), and ``goals`` failed because the bench that gives its figures was
left out. Setup at SS +0.4 ps in ``func``, hold at FF +0.88 ps, power 130.92
mW at TT against release 1.1's 130.71 mW, cell area 6,510.9 um2, IR drop
1.69%. The whole sign-off of SE10 has not been run.

S41, the whole sign-off of E11 with ``--record``, took 90 minutes and failed
one item of ``frozen``:

::

   FAIL  frozen       4 of 5 items passed, 273 s
           fail clock_tree: 1 changes: clkbuf_7_17__f__12812_ (was
           BUFx4_ASAP7_75t_L ... is BUFx5_ASAP7_75t_L ...)
   figures: ... cell_area_um2=6486.7 ... power_mw=130.87 period_ns=0.891
     setup_slack_ns=0.00521 hold_slack_ns=0.001084 ...
   SIGNOFF FAIL station_correlator_eco (not signed off): 28 passed; failed:
     frozen; not applicable: antenna, rebuilt, levels, faults, record

The ECO stage of the kit update found ``clknet_7_17__f__12812_`` at 75.8 ps
of clock slew at SS with the update's capacitance, over its 72 ps target
(80 ps less 10%) though under the constraints' 80 ps, and upsized its
driver; on E10 no clock net crossed the target. The kit-update
configuration holds the clock tree to the frozen layout's, so the item
fails. It stands in ``signoff/pending``. Either the stage leaves the tree
alone below the limit in the kit update, or the configuration lists the
buffer with that reason; neither has been done yet. The other figures:
setup at SS +5.2 ps in ``func`` without the claim-loop margin and +838.5 ps
in the test modes, hold at FF +1.08 ps in every mode, registers on port
paths within 36.0 ps (``clk``) and 41.1 ps (``axi_clk``) of the mean at SS,
IR drop 1.69%, clock-pin slew at TT 38.2 ps, power 130.87 mW at TT against
release 1.1's 130.65 mW, and the flow's hold figure within 0.21 ps of
S41's. S42's figures on SE10 are given above; the whole sign-off of SE10 is
the next run to make, with ``--record``, since ``runs/signoff.csv`` still
holds SE9's figures for that configuration.

The kit update without the clock-tree change: E12 and SE11
----------------------------------------------------------

The ECO stage now mends a clock net only once it is over the constraints'
80 ps limit where the clock tree is held to the start layout's, as in the
kit update (commit ``f46c1bd``, ``FLOW_ECO_CLOCK_TREE_HELD=1`` in the kit
update's rule); the frozen flow's own ECO stage keeps its 72 ps target.
Make then redid the frozen layout's ECO stage, whose script had changed,
and R19 came out bit for bit (final DEF and netlist unchanged). It built
E12 on it, whose ECO stage found no net over the limits and changed
nothing: its clocks' worst slew is 71.1 ps at SS and 52.4 ps at TT (own
clock-tree check, O6), against 80 ps and sign-off's 60 ps at TT, and no cell
of its clock tree differs from R19's. The kit update replaced the 44
majority cells, added no cell and moved or removed 23 of 49,112. SE11 is the
sector-enable ECO on E12: 437 cells added (24 flip-flops, 284 logic gates,
95 inverters, 2 ``scan_enable`` buffers, 8 hold and 24 repair buffers), 241
removed, 22 resized and 1 moved, so 379 gates against at most 200, as on
SE10.

S43, the whole sign-off of E12, was stopped after 13 minutes: its frozen
check passed the clock-tree item and failed the pending row that had
listed it, with ``nothing fails under the pending row``. The row was
removed (commit ``c5e574f``). S44, the whole sign-off of E12 with
``--record``, took 81 minutes:

::

   PASS  frozen       5 of 5 items passed
   PASS  sdc          31 of 31 items passed, 4854 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS station_correlator_eco: 29 passed; not applicable:
     antenna, rebuilt, levels, faults, record

Setup at SS +5.2 ps in ``func`` without the claim-loop margin and +838.5
ps in the test modes, hold at FF +1.08 ps in every mode, 130.87 mW at TT
(release 1.1: 130.65 mW), 6,486.7 um2 of cells, 46 cells resized and 23
moved, registers on port paths within 36.0 ps (``clk``) and 41.1 ps
(``axi_clk``) of the mean at SS, clock-pin slew at TT 38.2 ps, IR drop 1.69%.

S45, the whole sign-off of SE11 with ``--record``, at commit ``c5e574f``
(S44's record written but not yet committed), took 81 minutes:

::

   PASS  frozen       6 of 6 items passed, 366 s
   PASS  sdc          31 of 31 items passed, 4829 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS station_correlator_sector_enable: 29 passed; not
     applicable: antenna, rebuilt, levels, faults, record

Setup at SS +0.2 ps in ``func`` without the claim-loop margin and +838.5 ps
in the test modes, hold at FF +1.25 ps in every mode, 130.92 mW at TT
(release 1.1: 130.71 mW), 6,510.9 um2 of cells, 437 cells added, 241
removed, 22 resized and 1 moved, registers on port paths within 36.1 ps
(``clk``) and 41.3 ps (``axi_clk``) of the mean at SS and 81.7 ps in
``shift``, clock-pin slew at TT 52.3 ps, IR drop 1.69%; its frozen check
holds the clock tree to E12's with the 24 new flip-flops as the only
exceptions. ``runs/signoff.csv`` now holds SE11's figures in place of
SE9's. ``make flow_slacks`` puts the flow's hold figure within 0.21 ps of
S44's on E12 and 0.26 ps of S45's on SE11, on each mode's worst 100 ends.

O6 ran the 27 own checks of ``make signoff`` besides its sign-offs, with the
sector-enable ECO's fault cases, at commit ``c5e574f`` on R19, E12 and
SE11: 27 of 27 pass. ``scan_enable``'s 8,672 loads are timed on E12 (worst
hold +40.6 ps at FF) and its 8,696 on SE11 (+41.0 ps); ``axi_clk`` stands
-3.3 ps against ``clk`` at the crossing registers at SS on E12 and -0.1 ps
on SE11; SLVT 5.74% and 5.75%; all 16 chains shift on both routed
netlists. C5: CI's test command in a clean clone of ``c5e574f`` with an
empty HOME passed 24 of 24 steps in 15 minutes, beside S44; C6, the same in
a clean clone of ``5ce6811``, in 14 minutes with nothing else running.

The power at TT of all three layouts stays over release 1.1's. Its cause
and the attempts so far are in ``h4_power_rebuilt.rst``.

Not checked
-----------

- The whole sign-off of SE10 (SE11 replaced it).
- No test separates the AXI port's valid check from the reset's
  asynchronous entry, and the AXI reset bench drops the pin at one place in
  each case.
