Runs
====

One row for each run that decided something. Slack is setup slack at SS in
``func``, in ps, including the 40 ps claim-loop margin of the constraints.
Placement runs time with ideal clocks and estimated parasitics, and every
figure that includes an SRAM arc rests on the typical-only SRAM views, so
these are estimates. ``signoff.csv`` is written by ``signoff run
signoff/station_correlator.toml --record`` (and the ECO's configuration); the
sign-off's record check compares later runs with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - 568b995 (RTL), flow as 012f5f6
     - detailed placement
     - -11.7
     - -38.8
     - not timed
     - 0.099 (placer)
     - not run
     - 31,595 (57%)
     - ``p1_p2_first_placement.rst``
   * - P2
     - 012f5f6
     - detailed placement
     - 0.0
     - 0.0
     - not timed
     - 0.099 (placer)
     - not run
     - 31,616 (57%)
     - ``p1_p2_first_placement.rst``
   * - R1
     - cc35dff
     - GDS, filled
     - +5.8 (func)
     - 0.0
     - +5.1 at FF (func); -52.6 at SS (shift)
     - 0 (global route C)
     - 0 (router)
     - 57% before the tree, 23,910 hold buffers added
     - ``r1_first_route.rst``
   * - S1
     - 09489a3 (layout of R1)
     - sign-off, all but clocks
     - +1.3 (func)
     -
     - -52.6 (shift, SS)
     - 0
     - 0 (deck)
     - 8,166 cells, 61.3%
     - ``s1_r2_signoff.rst``
   * - R2
     - 5ef30fa
     - GDS, filled
     - +22.3 (sign-off)
     - 0.0
     - +7.2 at FF, both modes (sign-off)
     - 0
     - 0 (router)
     - 7,711 cells, 19,933 hold buffers
     - ``s1_r2_signoff.rst``
   * - R3
     - 31f8b8e
     - GDS after the ECO stage
     - +22.3 (sign-off)
     - 0.0
     - +7.2 at FF, both modes (sign-off)
     - 0
     - 0 (router)
     - 7,711 cells, 2 cells resized
     - ``r3_eco.rst``
   * - S2
     - 5ef30fa (layout of R2)
     - sign-off: exceptions, sdc, constrained, clocks
     -
     -
     -
     -
     -
     -
     - ``r3_eco.rst``
   * - R4
     - 269b4a1
     - GDS after the ECO stage, rebuilt from a clean clone
     - +7.1 (sign-off)
     - 0.0
     - +7.2 at FF, both modes (sign-off)
     - 0
     - 0 (router)
     - 7,711 cells, 5 clock drivers resized
     - ``r4_rebuild_signoff.rst``
   * - S3
     - 269b4a1 (layout of R4)
     - whole sign-off
     - +7.1
     - 0.0
     - +7.2
     - 0
     - 0 (deck)
     - 57.1% placed, 60.5% routed
     - ``r4_rebuild_signoff.rst``
   * - S4
     - 32ca4fc (layout of R4)
     - whole sign-off with ``--record``: SIGNOFF PASS
     - +7.1
     - 0.0
     - +7.2
     - 0
     - 0 (deck)
     - 7,711 cells
     - ``r4_rebuild_signoff.rst``, ``freeze_area.rst``
   * - E1
     - 32ca4fc
     - kit-update ECO on the layout of R4, GDS
     - +4.6 (layout tool, without the claim-loop margin)
     - 0.0
     - +0.6 (layout tool)
     - 0
     - 0 (router)
     - 27 cells replaced, 211 resized, 702 added, 33 moved
     - ``e1_kit_update.rst``
   * - S5
     - 32ca4fc (layout of E1)
     - whole sign-off of the ECO with ``--record``: SIGNOFF PASS
     - +10.8 (without the claim-loop margin)
     - 0.0
     - +7.4
     - 0
     - 0 (deck)
     - 7,766 cells
     - ``e1_kit_update.rst``
   * - S6
     - 4a2360e
     - ``make signoff`` from a clean checkout: both sign-offs SIGNOFF PASS,
       11 of 11 steps
     - +7.1 frozen, +10.8 ECO
     - 0.0
     - +7.2 frozen, +7.4 ECO
     - 0
     - 0 (deck)
     - as S4 and S5
     - ``s6_make_signoff.rst``
   * - S7a
     - cd83ef4
     - whole sign-off of a first rebuild with the new hold repair: SIGNOFF
       FAIL, clock-pin slew 60.2 ps at TT on one leaf that carried an SRAM
       clock pin
     - +21.6
     - 0.0
     - +1.1
     - 0
     - 0 (deck)
     - not recorded
     - ``r5_closure.rst``
   * - R5
     - a1bd5f3
     - GDS, frozen layout with the constraints read after every extraction,
       hold repaired at the ends that miss, HB delay cells, SRAM clock
       buffers of their own
     - +8.7 (layout tool)
     - 0.0
     - +3.0 (layout tool)
     - 0
     - 0 (router)
     - 7,555 hold buffers, 602.8 um2; 58.8% routed
     - ``r5_closure.rst``
   * - E2
     - 52d94ca
     - kit-update ECO on the layout of R5, GDS
     - +7.9 (layout tool, without the claim-loop margin)
     - 0.0
     - +2.8 (layout tool)
     - 0
     - 0 (router)
     - 27 cells replaced, 1 resized, 0 added, 17 moved
     - ``r5_closure.rst``
   * - S7
     - 52d94ca (layout of R5)
     - whole sign-off with ``--record`` in ``make signoff``: SIGNOFF PASS
     - +13.0
     - 0.0
     - +1.3
     - 0
     - 0 (deck)
     - 6,773 cells
     - ``r5_closure.rst``
   * - S8
     - 52d94ca (layout of E2)
     - whole sign-off of the ECO with ``--record`` in ``make signoff``:
       SIGNOFF PASS
     - +8.5 (without the claim-loop margin)
     - 0.0
     - +1.2
     - 0
     - 0 (deck)
     - 6,774 cells
     - ``r5_closure.rst``
   * - S9
     - 63f80b9 (release 1.0)
     - ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout: whole
       sign-off under the release bars, SIGNOFF PASS, record check passed
     - +13.0
     - 0.0
     - +1.3
     - 0
     - 0 (deck)
     - as S7
     - ``release_1_0.rst``
   * - S10
     - 63f80b9 (release 1.0)
     - the ECO's whole sign-off in the same run: SIGNOFF PASS under the
       release bars, record check passed; 14 of 14 steps
     - +8.5 (without the claim-loop margin)
     - 0.0
     - +1.2
     - 0
     - 0 (deck)
     - as S8
     - ``release_1_0.rst``
   * - R6
     - 32085cd
     - frozen layout rebuilt with hold repaired in ``func``, ``shift`` and
       ``capture``, GDS
     - +15.7 (layout tool)
     - 0.0
     - +3.0 (layout tool, every mode)
     - 0
     - 0 (router)
     - 55,978 cells, 10,052 hold buffers, 59.3% routed
     - ``r6_capture.rst``
   * - E3
     - 32085cd
     - kit-update ECO on the layout of R6, GDS
     - +5.5 (layout tool, without the claim-loop margin)
     - 0.0
     - +2.6 (layout tool)
     - 0
     - 0 (router)
     - 27 cells replaced, 11 resized, 0 added, 21 moved
     - ``r6_capture.rst``
   * - S11
     - 32085cd (layout of R6)
     - whole sign-off with ``--record``, three modes: SIGNOFF PASS
     - +19.9
     - 0.0
     - +0.5
     - 0
     - 0 (deck)
     - 7,015.9 um2 of cells
     - ``r6_capture.rst``
   * - S12
     - 95e4314 (layout of E3)
     - whole sign-off of the kit-update ECO with ``--record``, three modes:
       SIGNOFF PASS
     - +12.3 (without the claim-loop margin)
     - 0.0
     - +1.5
     - 0
     - 0 (deck)
     - 7,017.3 um2 of cells
     - ``r6_capture.rst``
   * - SE1
     - 9418612
     - sector-enable ECO on the layout of E3, GDS
     - +2.7 (layout tool, without the claim-loop margin)
     - 0.0
     - +4.6 (layout tool)
     - 0
     - 0 (router)
     - 1,358 cells added, 443 removed, 9 resized, 3 moved; 59.4% routed
     - ``se1_sector_enable.rst``
   * - S13
     - 9418612 (layout of SE1)
     - whole sign-off of the sector-enable ECO with ``--record``: gatesim
       failed ``sector_switch`` from every random start (a bench fault),
       stopped in the constraint audit
     - +7.8 (without the claim-loop margin)
     - 0.0
     - +2.5
     - 0
     - 0 (deck)
     - not recorded
     - ``se1_sector_enable.rst``
   * - S14
     - 86376c6 (layout of SE1)
     - whole sign-off of the sector-enable ECO with ``--record``, three
       modes: SIGNOFF PASS
     - +7.8 (without the claim-loop margin)
     - 0.0
     - +2.5
     - 0
     - 0 (deck)
     - 7,080.8 um2 of cells
     - ``se1_sector_enable.rst``
   * - O1
     - e504c86 (layouts of R6, E3 and SE1)
     - own checks of ``make signoff`` on the three layouts: 18 of 18 steps
       passed
     -
     -
     -
     -
     -
     -
     - ``se1_sector_enable.rst``
   * - B1
     - 6fb53b2
     - ``make gds kit_update sector_enable_gds`` in a clean checkout: both
       netlists and the three layouts' final DEFs and netlists bit for bit
       as R6, E3 and SE1, in 11.9 minutes
     -
     -
     -
     -
     -
     -
     - ``se1_sector_enable.rst``
   * - H1
     - 423bffa (layout of R6)
     - the flow's timing of the routed layout with its own extraction, with
       the fast corner alone, and with sign-off's parasitics of S11: where
       the flow's hold figure and sign-off's part
     -
     -
     - +3.0 own extraction, -3.5 on sign-off's parasitics (``capture``)
     -
     -
     -
     - ``h1_hold_correlation.rst``
   * - S15
     - 423bffa (layout of R6, rebuilt in a clean checkout)
     - release 1.1: ``make signoff SIGNOFF_ARGS=--release`` in a clean
       checkout, frozen configuration: SIGNOFF PASS; an attempt with
       ``--release --record`` together stopped at the start of each sign-off
     - +19.9
     - 0.0
     - +0.5
     - 0
     - 0 (deck)
     - 7,015.9 um2 of cells
     - ``release_1_1.rst``
   * - S16
     - 423bffa (layout of E3, rebuilt in a clean checkout)
     - release 1.1, kit-update configuration: SIGNOFF PASS
     - +12.3 (without the claim-loop margin)
     - 0.0
     - +1.5
     - 0
     - 0 (deck)
     - 7,017.3 um2 of cells
     - ``release_1_1.rst``
   * - S17
     - 423bffa (layout of SE1, rebuilt in a clean checkout)
     - release 1.1, sector-enable configuration: SIGNOFF PASS
     - +7.8 (without the claim-loop margin)
     - 0.0
     - +2.5
     - 0
     - 0 (deck)
     - 7,080.8 um2 of cells
     - ``release_1_1.rst``
   * - C1
     - e11c361
     - clean-up of the ECO scripts, the ECO checks and the fault cases into
       shared steps, rebuilt from the build of R6: the frozen ECO stage, E3
       and SE1 final DEFs and netlists bit for bit, the ECO checks and their
       fault cases as before, ``make ci`` 17 of 17 in 12 minutes
     -
     -
     -
     -
     -
     -
     - this table
   * - SE2
     - ac15c36
     - sector-enable ECO on the layout of E3 with only the logic that differs
       from it, GDS
     - +1.9 (layout tool, without the claim-loop margin)
     - 0.0
     - +2.9 (layout tool)
     - 0
     - 0 (router)
     - 399 cells added (322 logic gates, 33 hold buffers), 186 removed, 34
       resized, 6 moved; 32,834 um2 (layout tool)
     - ``se2_sector_enable_reuse.rst``
   * - S18
     - ac15c36 (layout of SE2)
     - sign-off of the sector-enable ECO, ``--only
       slack,electrical,frozen,equiv``: all four pass
     - +9.3 (without the claim-loop margin)
     - 0.0
     - +0.025 (``capture``), +1.5 (``func``, ``shift``)
     - 0
     - not run
     - not recorded
     - ``se2_sector_enable_reuse.rst``
   * - H2, R7 to R12
     - 47a8206 to 0c41a35
     - hold recovery: trials T1 to T6 of the tree, scan order and hold repair,
       then rebuilds of the frozen layout to GDS; R12 is release 1.2's
     - +30.1 (S22)
     - 0.0
     - +0.8 (``shift``, ``capture``, S22)
     - 0
     - 0 (router)
     - 3,114 hold buffers (254.6 um2) against 10,052 in R6
     - ``h2_hold_recovery.rst``
   * - S19
     - 5457d6d (layout of R11)
     - ``signoff run signoff/station_correlator.toml --record``: SIGNOFF
       FAIL, electrical only (one pin 361 ps at SS against 320 ps)
     - +30.1
     -
     - +1.2
     - 0
     - 0 (deck)
     - replaced by S22 in the record
     - ``release_1_2.rst``
   * - E8, SE6
     - 0c41a35
     - kit-update ECO on R12, and the sector-enable ECO on E8 with only the
       logic that differs
     - see S23, S24
     -
     - +1.2 in the flow's last session (both)
     - 0
     - 0 (router)
     - E8: 3,115 hold buffers; SE6: 318 gates, 3 hold buffers added
     - ``release_1_2.rst``
   * - S23
     - 0c41a35 (layout of E8)
     - kit-update configuration, ``--only slack,electrical,frozen,equiv``:
       all four pass
     - +24.0 (without the claim-loop margin)
     -
     - +1.2
     - 0
     - not run
     - not recorded
     - ``release_1_2.rst``
   * - S24
     - 0c41a35 (layout of SE6)
     - sector-enable configuration, ``--only slack,electrical,frozen,equiv``:
       all four pass
     - +14.6 (without the claim-loop margin)
     -
     - +1.2
     - 0
     - not run
     - not recorded
     - ``release_1_2.rst``
   * - S22
     - 0c41a35 (layout of R12)
     - ``signoff run signoff/station_correlator.toml --record``: SIGNOFF PASS,
       28 checks
     - +30.1
     - 0.0
     - +0.8 (``shift``, ``capture``), +1.3 (``func``)
     - 0
     - 0 (deck)
     - 6,439.8 um2 of cells; 131.4 mW at TT
     - ``release_1_2.rst``
   * - S25
     - 0c41a35 (layout of E8)
     - ``signoff run signoff/station_correlator_eco.toml --record``: SIGNOFF
       PASS, 29 checks
     - +24.0 (without the claim-loop margin)
     - 0.0
     - +1.2
     - 0
     - 0 (deck)
     - 6,441.1 um2 of cells; 131.5 mW at TT
     - ``release_1_2.rst``
   * - S26
     - 0c41a35 (layout of SE6)
     - ``signoff run signoff/station_correlator_sector_enable.toml
       --record``: SIGNOFF FAIL on clocks alone: 12 of 4,448 port registers
       outside the window at SS in ``func``, the new receive registers
       ``crossing_sectors`` 48.0 ps after the mean against 44.55 ps
     - +14.6 (without the claim-loop margin)
     - 0.0
     - +1.2
     - 0
     - 0 (deck)
     - 6,464.2 um2 of cells; 131.6 mW at TT; figures replaced in the record
     - ``release_1_2.rst``
   * - H3, Q0 to Q6
     - 29af0b5 to 34c86fa
     - power at TT: sign-off's power check on R6 (Q0), then trials of the
       tree stage from R12's placement, judged by the clock network's power
       on placement estimates and the hold buffers of the stage
     -
     -
     -
     -
     -
     - Q6: clock network 3.00 mW against 3.64 (R12) and 3.09 (R6); 2,060
       hold buffers at the stage against 2,373
     - ``h3_power.rst``
   * - R13, E9, SE7, SE8
     - 3605fc1 (SE8: e3f2bb7)
     - frozen layout with the lead from delay cells, its kit-update ECO and
       two sector-enable ECOs on E9: SE7 put the new receive registers on a
       delayed leaf (65 ps after the mean at SS), SE8 on a leaf of receive
       registers
     - +32.4 (R13, S27)
     - 0.0
     - +1.0 (R13, S27)
     - 0
     - 0 (router)
     - R13: 2,806 hold buffers (232.7 um2); SE7 and SE8: 323 gates
     - ``release_1_2.rst``
   * - S27
     - 3605fc1 (layout of R13)
     - ``signoff run signoff/station_correlator.toml --record``: SIGNOFF
       FAIL on clocks alone, 158 of 4,436 port registers outside the window
       at SS; figures not kept in the record
     - +32.4
     - 0.0
     - +1.0
     - 0
     - 0 (deck)
     - 6,397.8 um2 of cells; 130.3 mW at TT
     - ``h3_power.rst``
   * - R14, R15, R16
     - c6ed864, a547d3f (R15 with the lead at 27 ps)
     - the leaves evened, then smaller leads; probe at SS: the earliest
       receive register 46.0, 45.0 and 38.1 ps before the mean (window
       44.55 ps)
     -
     -
     -
     - 0
     - 0 (router)
     - R16: 2,478 hold buffers (209.1 um2)
     - ``h3_power.rst``
   * - S30
     - a547d3f (layout of R16)
     - ``signoff run signoff/station_correlator.toml --record``: SIGNOFF
       FAIL: hold at SS in ``shift`` and ``capture`` by 0.002 ps on one
       input end, and clocks: one port register 55.9 ps after the mean at SS
       (window 44.55 ps); 130.3 mW at TT; figures not kept in the record
     -
     -
     - -0.002 at SS
     -
     -
     - see ``release_1_2.rst``
     - ``release_1_2.rst``
   * - R17
     - 672d478 (R16's ECO stage, last hold sessions at SS then FF, run by
       hand with the committed scripts)
     - one hold buffer added at SS; S31, sign-off's slack check alone on
       it: 54 of 54 pass
     - +10.0 (S31)
     - 0.0
     - +1.15 at FF, +3.0 at SS (S31)
     -
     -
     -
     - ``release_1_2.rst``
   * - O2
     - 3605fc1 (layouts of R13 and E9; not repeated on R16)
     - the 15 own checks of ``make signoff`` besides its sign-offs (with
       ``make hold_report_faults``), and the clock-tree check's fault
       cases: 16 of 16 pass
     -
     -
     -
     -
     -
     - SLVT 2.96%; utilization 57.1% placed, 58.2% routed; clock slew 68.7
       ps at SS; ``axi_clk`` -8.0 ps against ``clk`` at SS
     - ``release_1_2.rst``
   * - R18, E10, SE9
     - a1703bc (``make gds kit_update sector_enable THREADS=8``; the scan
       chains' ends built at the mean)
     - final GDS of all three; probe on R18: port registers from 38.5 ps
       before to 19.1 ps after the mean at SS
     -
     -
     - +1.17 at FF in the flow (R18)
     - 0
     - 0 (router)
     - hold buffers 2,588 (222.0 um2), 2,591 and 2,593; SE9 adds 323 gates
     - ``release_1_2.rst``
   * - S32
     - 2d7526c records it (layout R18)
     - ``signoff run signoff/station_correlator.toml --record``: SIGNOFF
       PASS, 28 checks
     - +37.2
     - 0.0
     - +1.16 at FF, +8.1 at SS
     - 0
     - 0 (deck)
     - 6,406.6 um2 of cells; 130.34 mW at TT
     - ``release_1_2.rst``
   * - S33
     - 513aa22 records it (layout E10)
     - ``signoff run signoff/station_correlator_eco.toml --record``:
       SIGNOFF PASS, 29 checks
     - +33.9
     - 0.0
     - +1.23 at FF
     - 0
     - 0 (deck)
     - 6,408.1 um2 of cells; 130.47 mW at TT
     - ``release_1_2.rst``
   * - S34
     - 7b6fd3d records it (layout SE9)
     - ``signoff run signoff/station_correlator_sector_enable.toml
       --record``: SIGNOFF PASS, 29 checks
     - +28.3
     - 0.0
     - +1.23 at FF, +10.0 at SS
     - 0
     - 0 (deck)
     - 6,431.7 um2 of cells; 130.52 mW at TT
     - ``release_1_2.rst``
   * - C2
     - 2281e00 in a clean clone (flow as a1703bc)
     - ``make gds kit_update``, ``make sector_enable_gds`` (``THREADS=8``):
       netlist and the final DEFs of R18, E10 and SE9 bit for bit; no
       sign-off
     -
     -
     -
     -
     -
     - as R18, E10, SE9
     - ``release_1_2.rst``
   * - S35
     - 0c5bbfc (layout R18)
     - ``signoff run signoff/station_correlator.toml --release`` as a probe
       of the release bars: SIGNOFF PASS, record 18 of 18 against S32
     - +37.2
     - 0.0
     - +1.16 at FF
     - 0
     - 0 (deck)
     - as S32
     - ``release_1_2.rst``
   * - O3
     - a1703bc (layouts R18, E10, SE9)
     - the own checks of ``make signoff`` besides its sign-offs, with
       ``make hold_report_faults`` and ``make eco_hold_report``: 22 of 22
       pass; ``make flow_slacks``: within 0.12 ps on R18 (S32) and 0.09 ps
       on E10 (S33)
     -
     -
     -
     -
     -
     - SLVT 3.72% / 3.72% / 3.73%; utilization 58.2% routed; clock slew
       68.2 ps at SS (69.9 in the ECOs); ``axi_clk`` +7.4 / +3.1 / +7.9 ps
       against ``clk`` at SS
     - ``release_1_2.rst``
   * - S36
     - 2327156, release 1.2, in a clean clone (layout R18 rebuilt bit for
       bit)
     - ``make signoff SIGNOFF_ARGS=--release THREADS=8``, frozen
       configuration: SIGNOFF PASS, 29 checks, record 18 of 18 against S32
     - +37.2
     - 0.0
     - +1.16 at FF, +8.1 at SS
     - 0
     - 0 (deck)
     - 6,406.6 um2 of cells; 130.34 mW at TT
     - ``release_1_2.rst``
   * - S37
     - 2327156, the same run (layout E10 rebuilt bit for bit)
     - kit-update configuration: SIGNOFF PASS, 30 checks, record 18 of 18
       against S33
     - +33.9
     - 0.0
     - +1.23 at FF, +9.1 at SS
     - 0
     - 0 (deck)
     - 6,408.1 um2 of cells; 130.47 mW at TT
     - ``release_1_2.rst``
   * - S38
     - 2327156, the same run (layout SE9 rebuilt bit for bit)
     - sector-enable configuration: SIGNOFF PASS, 30 checks, record 18 of
       18 against S34
     - +28.3
     - 0.0
     - +1.23 at FF, +10.0 at SS
     - 0
     - 0 (deck)
     - 6,431.7 um2 of cells; 130.52 mW at TT
     - ``release_1_2.rst``
   * - O4
     - 2327156, the same run
     - the 21 own checks of ``make signoff``: all pass ("24 passed, 0
       failed" with the three sign-offs)
     -
     -
     -
     -
     -
     - as O3
     - ``release_1_2.rst``
   * - R19, E11, SE10
     - 0727d3d (``make gds``, ``make kit_update``, ``make
       sector_enable_gds``): the AXI reset's entry mended, ``scan_enable``
       timed in ``shift``
     - final GDS of all three
     - -2.4 at global route (flow)
     -
     - +1.02 at FF in the flow (E11)
     - 0
     - 0 (router)
     - hold buffers 3,557 (299.4 um2), 3,557 and 3,562; SE10 adds 379
       gates
     - ``a1_axi_reset.rst``
   * - S39
     - 92e4dfb (layout R19)
     - ``signoff run signoff/station_correlator.toml --record``: SIGNOFF
       FAIL, 24 checks pass; ``sdc``, ``exceptions``, ``constrained`` and
       ``clocks`` stopped by the constraint audit's 60-minute time-out;
       record not kept
     - +14.8
     - 0.0
     - +1.30 at FF
     - 0
     - 0 (deck)
     - 6,484.7 um2 of cells; 130.75 mW at TT
     - ``a1_axi_reset.rst``
   * - S40
     - dfc7c5e (layout R19)
     - ``signoff run signoff/station_correlator.toml --record`` with
       patience 6: SIGNOFF PASS, 28 checks, 95 minutes
     - +14.8
     - 0.0
     - +1.30 at FF in every mode, +6.6 at SS
     - 0
     - 0 (deck)
     - 6,484.7 um2 of cells; 130.75 mW at TT (over release 1.1's 130.52)
     - ``a1_axi_reset.rst``
   * - S42
     - f829af1 (layout SE10)
     - ``signoff run signoff/station_correlator_sector_enable.toml --only``
       19 checks beside S40: 19 pass, ``goals`` fails for want of the bench
       figures that it left out; no whole run
     - +0.4
     - 0.0
     - +0.88 at FF
     - 0
     - not run
     - 6,510.9 um2 of cells; 130.92 mW at TT (over release 1.1's 130.71)
     - ``a1_axi_reset.rst``
   * - O5
     - 2e65fff (layouts R19, E11, SE10); ``make flow_slacks`` at f829af1
     - the own checks of ``make signoff`` besides its sign-offs, with the
       sector-enable ECO's fault cases: 27 of 27 pass; ``make flow_slacks``
       within 0.59 ps on R19 (S40)
     -
     -
     -
     -
     -
     - SLVT 5.74% / 5.74% / 5.75%; utilization 58.3% routed; clock slew
       67.4 ps at SS (62.5 and 75.3 in the ECOs); ``axi_clk`` +0.2 / -3.2 /
       +0.0 ps against ``clk`` at SS
     - ``a1_axi_reset.rst``
   * - C3
     - f829af1 in a clean clone, empty HOME
     - ``.ci/run``: 24 of 24 steps pass, about 21 minutes beside S40
     -
     -
     -
     -
     -
     -
     - ``a1_axi_reset.rst``
   * - S41
     - f829af1 (layout E11)
     - ``signoff run signoff/station_correlator_eco.toml --record``:
       SIGNOFF FAIL, 28 checks pass, ``frozen`` fails on one clock buffer
       that the ECO stage upsized; 90 minutes
     - +5.2
     - 0.0
     - +1.08 at FF in every mode
     - 0
     - 0 (deck)
     - 6,486.7 um2 of cells; 130.87 mW at TT (over release 1.1's 130.65)
     - ``a1_axi_reset.rst``
   * - C4
     - dae8251 in a clean clone, empty HOME
     - ``.ci/run``: 24 of 24 steps pass in 16 minutes, nothing else running
     -
     -
     -
     -
     -
     -
     - ``a1_axi_reset.rst``
   * - E12, SE11
     - f46c1bd (``make kit_update``, ``make sector_enable_gds``): the kit
       update's ECO stage mends clock nets only over the 80 ps limit; R19
       redone bit for bit
     - final GDS of both
     -
     -
     - +1.0 at FF in the flow (E12)
     - 0
     - 0 (router)
     - E12: 0 cells added, 23 moved or removed, no clock-tree cell changed;
       SE11 adds 379 gates
     - ``a1_axi_reset.rst``
   * - S43
     - f46c1bd (layout E12)
     - ``signoff run signoff/station_correlator_eco.toml --record``, stopped
       after 13 minutes: the frozen check passed the clock tree and failed
       the pending row that listed it
     -
     -
     -
     -
     -
     -
     - ``a1_axi_reset.rst``
   * - S44
     - c5e574f (layout E12)
     - ``signoff run signoff/station_correlator_eco.toml --record``:
       SIGNOFF PASS, 29 checks, 81 minutes
     - +5.2
     - 0.0
     - +1.08 at FF in every mode
     - 0
     - 0 (deck)
     - 6,486.7 um2 of cells; 130.87 mW at TT (over release 1.1's 130.65)
     - ``a1_axi_reset.rst``
   * - O6
     - c5e574f (layouts R19, E12, SE11)
     - the own checks of ``make signoff`` besides its sign-offs, with the
       sector-enable ECO's fault cases: 27 of 27 pass
     -
     -
     -
     -
     -
     - SLVT 5.74% / 5.74% / 5.75%; clock slew 67.4 / 71.1 / 76.0 ps at SS;
       ``axi_clk`` +0.2 / -3.3 / -0.1 ps against ``clk`` at SS
     - ``a1_axi_reset.rst``
   * - C5
     - c5e574f in a clean clone, empty HOME
     - ``.ci/run``: 24 of 24 steps pass in 15 minutes, beside S44
     -
     -
     -
     -
     -
     -
     - ``a1_axi_reset.rst``
   * - H4, Q7 to Q10
     - 2327156 (Q7), tree-stage trials on R19's placement at c5e574f
     - power at TT: R18 rebuilt and sign-off's power check alone (Q7:
       130.34 mW); trials of the tree stage in a scratch copy, Q9 and Q10
       carried to the last hold session and power-checked alone
     -
     -
     - Q10: +1.1 at FF in the flow
     - 0 (Q10)
     -
     - Q9: 130.79 mW; Q10 (leaf drivers BUFx4 and BUFx6f): 130.11 mW, 2,577
       hold buffers; not in the flow
     - ``h4_power_rebuilt.rst``
   * - S45
     - c5e574f (layout SE11)
     - ``signoff run signoff/station_correlator_sector_enable.toml
       --record``: SIGNOFF PASS, 29 checks, 81 minutes
     - +0.2
     - 0.0
     - +1.25 at FF in every mode
     - 0
     - 0 (deck)
     - 6,510.9 um2 of cells; 130.92 mW at TT (over release 1.1's 130.71)
     - ``a1_axi_reset.rst``
   * - C6
     - 5ce6811 in a clean clone, empty HOME
     - ``.ci/run``: 24 of 24 steps pass in 14 minutes, nothing else running
     -
     -
     -
     -
     -
     -
     - ``a1_axi_reset.rst``
   * - R20, E13, SE12
     - 167f54d (``make gds``, ``make kit_update``, ``make
       sector_enable_gds``): leaf drivers BUFx4 and BUFx6f, SRAMs above the
       lead's delay cells; the sector-enable patch keeps the frozen read data
       and the compares' number as nets, and layout nets may be driven anew
     - final GDS of all three
     -
     -
     - +0.89 at FF in the flow (E13)
     - 0
     - 0 (router)
     - hold buffers 2,430 (200.5 um2), 2,436 and 2,439; SE12 adds 181
       gates; power alone 130.17 / 130.30 / 130.34 mW at TT
     - ``a2_layouts_mended.rst``
   * - S46
     - 167f54d (layout R20)
     - ``signoff run signoff/station_correlator.toml -j 6 --record``:
       SIGNOFF PASS, 28 checks, 152 minutes
     - +3.7
     - 0.0
     - +1.20 at FF in ``func``, +0.47 in ``shift`` and ``capture``
     - 0
     - 0 (deck)
     - 6,329.6 um2 of cells; 130.17 mW at TT (release 1.1: 130.52)
     - ``a2_layouts_mended.rst``
   * - S47
     - 167f54d (layout E13)
     - ``signoff run signoff/station_correlator_eco.toml -j 14 --record``:
       SIGNOFF PASS, 29 checks, 69 minutes
     - +10.4
     - 0.0
     - +1.17 at FF in ``func``, +0.87 in ``shift`` and ``capture``
     - 0
     - 0 (deck)
     - 6,332.1 um2 of cells; 130.30 mW at TT (release 1.1: 130.65)
     - ``a2_layouts_mended.rst``
   * - S48
     - 167f54d (layout SE12), started at f24d44a
     - ``signoff run signoff/station_correlator_sector_enable.toml -j 14
       --record``: SIGNOFF PASS, 29 checks, 72 minutes; ``make flow_slacks``
       against it fails in ``func`` (2.70 ps, 17 of 100 ends over 1 ps)
     - +6.9
     - 0.0
     - +1.36 at FF in ``func``, +1.08 in ``shift`` and ``capture``
     - 0
     - 0 (deck)
     - 6,353.1 um2 of cells; 130.34 mW at TT (release 1.1: 130.71)
     - ``a2_layouts_mended.rst``
   * - O7
     - 167f54d (layouts R20, E13, SE12)
     - the own checks of ``make signoff`` besides its sign-offs, with the
       sector-enable ECO's fault cases: 27 of 27 pass
     -
     -
     -
     -
     -
     - SLVT 6.43% / 6.43% / 6.48%; clock slew 62.0 / 66.4 / 73.4 ps at SS;
       latest SRAM 13.0 / 11.7 / 12.3 ps before the ``clk`` mean at SS
     - ``a2_layouts_mended.rst``
   * - C7
     - 167f54d in a clean clone, empty HOME
     - ``.ci/run``: 24 of 24 steps pass in 20 minutes, beside S46
     -
     -
     -
     -
     -
     -
     - ``a2_layouts_mended.rst``
   * - C8
     - 6b8e758 in a clean clone, empty HOME
     - ``.ci/run``: 24 of 24 steps pass in 16 minutes, nothing else running
     -
     -
     -
     -
     -
     -
     - ``a2_layouts_mended.rst``
   * - R21, E14, SE13
     - 9429fd0 (``make gds``, ``make kit_update``, ``make
       sector_enable_gds``): the flow's SRAM views carry the Liberty macro
       flag, so the router's sessions leave the SRAMs out of the port
       budgets' registers
     - final GDS of all three
     -
     -
     - +1.2 at FF in the flow (R21)
     - 0
     - 0 (router)
     - DEFs and netlists byte for byte those of a build of 2a00dde, the
       sources of R20, E13 and SE12
     - ``a3_macro_flag.rst``
   * - S49
     - 9429fd0 (layout R21)
     - ``signoff run signoff/station_correlator.toml -j 8 --record``:
       SIGNOFF PASS, 28 checks, 36 minutes; ``make flow_slacks`` within
       0.71 ps
     - +3.7
     - 0.0
     - +1.20 at FF in ``func``, +0.47 in ``shift`` and ``capture``
     - 0
     - 0 (deck)
     - 6,329.6 um2 of cells; 130.17 mW at TT; record as S46's
     - ``a3_macro_flag.rst``
   * - S50
     - 9429fd0 (layout E14)
     - ``signoff run signoff/station_correlator_eco.toml -j 10 --record``:
       SIGNOFF PASS, 29 checks, 36 minutes; ``make flow_slacks`` within
       0.45 ps
     - +10.4
     - 0.0
     - +1.17 at FF in ``func``, +0.87 in ``shift`` and ``capture``
     - 0
     - 0 (deck)
     - 6,332.1 um2 of cells; 130.30 mW at TT; record as S47's
     - ``a3_macro_flag.rst``
   * - S51
     - 9429fd0 (layout SE13)
     - ``signoff run signoff/station_correlator_sector_enable.toml -j 8
       --record``: SIGNOFF PASS, 29 checks, 36 minutes; ``make flow_slacks``
       within 0.49 ps (2.70 ps against S48)
     - +6.9
     - 0.0
     - +1.36 at FF in ``func``, +1.08 in ``shift`` and ``capture``
     - 0
     - 0 (deck)
     - 6,353.1 um2 of cells; 130.34 mW at TT; record as S48's
     - ``a3_macro_flag.rst``
   * - O8
     - 9429fd0 (layouts R21, E14, SE13)
     - the own checks of ``make signoff`` besides its sign-offs, with the
       sector-enable ECO's fault cases: 27 of 27 pass
     -
     -
     -
     -
     -
     - every figure as O7's
     - ``a3_macro_flag.rst``
   * - C9
     - 9429fd0 in a clean clone, empty HOME
     - ``.ci/run``: 24 of 24 steps pass in 8 minutes, beside S51
     -
     -
     -
     -
     -
     -
     - ``a3_macro_flag.rst``
   * - C10
     - ae2ef21 in a clean clone, empty HOME
     - ``.ci/run``: 24 of 24 steps pass in 8 minutes, nothing else running
     -
     -
     -
     -
     -
     -
     - ``a3_macro_flag.rst``
   * - R22, E15, SE14
     - 201960c (``make gds``, ``make kit_update``, ``make
       sector_enable_gds``): the claim loop's 583 endpoint clock pins carry
       the clock's 8 ps of hold uncertainty beside their setup uncertainty
     - final GDS of all three
     -
     -
     - +1.73 ps at FF in the flow at the claim loop's registers (R22)
     - 0
     - 0 (router)
     - DEFs and netlists byte for byte those of a build of 418be97, the
       sources of R21, E14 and SE13
     - ``a4_claim_hold_uncertainty.rst``
   * - S52
     - 201960c (layout R22)
     - ``signoff run signoff/station_correlator.toml -j 8 --record``:
       SIGNOFF PASS, 28 checks, 39 minutes; ``make flow_slacks`` within
       0.71 ps
     - +3.7
     - 0.0
     - +1.20 at FF in ``func``, +0.47 in ``shift`` and ``capture``; +1.74
       at the claim loop's registers
     - 0
     - 0 (deck)
     - 6,329.6 um2 of cells; 130.17 mW at TT; record as S49's
     - ``a4_claim_hold_uncertainty.rst``
   * - S53
     - 201960c (layout E15)
     - ``signoff run signoff/station_correlator_eco.toml -j 10 --record``:
       SIGNOFF PASS, 29 checks, 40 minutes; ``make flow_slacks`` within
       0.45 ps
     - +10.4
     - 0.0
     - +1.17 at FF in ``func``, +0.87 in ``shift`` and ``capture``; +1.86
       at the claim loop's registers
     - 0
     - 0 (deck)
     - 6,332.1 um2 of cells; 130.30 mW at TT; record as S50's
     - ``a4_claim_hold_uncertainty.rst``
   * - S54
     - 201960c (layout SE14)
     - ``signoff run signoff/station_correlator_sector_enable.toml -j 8
       --record``: SIGNOFF PASS, 29 checks, 44 minutes beside C11; ``make
       flow_slacks`` within 0.49 ps
     - +6.9
     - 0.0
     - +1.36 at FF in ``func``, +1.08 in ``shift`` and ``capture``; +1.86
       at the claim loop's registers
     - 0
     - 0 (deck)
     - 6,353.1 um2 of cells; 130.34 mW at TT; record as S51's
     - ``a4_claim_hold_uncertainty.rst``
   * - O9
     - 201960c (layouts R22, E15, SE14)
     - the own checks of ``make signoff`` besides its sign-offs, with the
       sector-enable ECO's fault cases: 27 of 27 pass
     -
     -
     -
     -
     -
     - every figure as O8's
     - ``a4_claim_hold_uncertainty.rst``
   * - C11
     - 201960c in a clean clone, empty HOME
     - ``.ci/run``: 24 of 24 steps pass in 10 minutes, beside S54
     -
     -
     -
     -
     -
     -
     - ``a4_claim_hold_uncertainty.rst``
