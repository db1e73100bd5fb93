Release 1.2: hold recovery
==========================

Release 1.2 is commit ``2327156``. It rebuilds release 1.1's three layouts
from the same frozen RTL, floorplan, constraints and locked limits, to
remove hold buffers at their causes and to bring the flow's hold figure to
sign-off's. The release run (S36, S37, S38 and O4 below) is ``make signoff
SIGNOFF_ARGS=--release THREADS=8`` in a clean clone of that commit: it
rebuilt both netlists and the three layouts bit for bit as R18, E10 and SE9,
all three configurations gave SIGNOFF PASS under the release bars with
``func``, ``shift`` and ``capture`` timed at every corner, each compared with
the record that S32, S33 and S34 wrote, and every own check of ``make
signoff`` passed. One target stays open in ``signoff/pending``: the
sector-enable ECO's gate count.

Contents
--------

- Clock tree (``flow/cts.tcl``): the input receive registers of each clock
  sit a lead before its mean (24 ps asked at SS) and the output registers at
  the mean. The tree is built balanced; the lead comes from delay cells in
  front of each subtree that holds no receive register, and every leaf more
  than 5 ps early against its group's place gets delay cells too (run H3: as
  latency targets for the tree builder the lead cost 0.9 mW at TT). The
  SRAMs' clock buffers hang above those cells, so the SRAMs arrive with the
  receive registers and the staging register after the bank SRAMs. The
  scan chains' first and last flip-flops, which sign-off counts as
  registers on port paths, are built with the output registers at the mean
  (commit ``a1703bc``).
  ``scan_clk``'s branch into the earlier clock mux is matched to the
  functional clocks' difference; no tree in front of the clock muxes; the
  crossing balance counted over flip-flops alone. The scan flops between each
  chain's ends are ordered again by leaf and arrival, and the chain summary is
  written again (design review R21, R22, R24).
- Hold repair: a gate's inputs timed one by one, as sign-off's timer does;
  the routed repair on the router's extraction aims at 0; the ECO stage
  extracts the layout with OpenROAD as sign-off does, balances ``axi_clk``
  against ``clk`` again on those parasitics, takes out the hold buffers that
  the routes made spare, and last sessions at SS and then at FF, one corner
  each, repair hold to 1 ps (``flow/eco.tcl``, ``flow/hold.tcl``). The
  kit-update ECO and the sector-enable ECO end with the same last sessions.
- The sector-enable ECO adds only the logic that differs from the layout,
  with every reused net or kept gate proved (run SE2), and puts each new
  flip-flop on a leaf of its own register group, grouped as the tree stage
  groups them.
- Bench: the table reload after scan test (R20), the SECTOR_ENABLE cases
  around slot 0 and the model's link-word cycle.
- Checks: ``make flow_slacks`` compares the flow's hold slack with
  sign-off's on each mode's worst 100 ends and fails over 1 ps; it and
  ``make hold_report`` refuse a SPEF that is not of the layout
  (``make hold_report_faults``); the clock-tree check's ``tight_balance``
  case plants its fault.

Runs
----

The netlist of synthesis is release 1.1's (SHA-1 ``690b4323``) in every run.
Floorplan and placement are the same DEFs from R12 on.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - R12, E8, SE6
     - commit ``0c41a35``: the three layouts with the tree's latency targets
     - 3,114 hold buffers in R12 (H2); S22: SIGNOFF PASS; S25 (E8):
       SIGNOFF PASS; S26 (SE6): SIGNOFF FAIL on clocks alone (12 of 4,448
       port registers outside the window, the new receive registers 48.0 ps
       after the mean at SS against 44.55 ps, on a leaf of the rest); power
       131.4, 131.5 and 131.6 mW at TT, over release 1.1 (H3)
   * - R13, E9, SE7
     - commit ``3605fc1``: the lead from delay cells (H3)
     - R13 2,806 hold buffers; S27 (``--record``): SIGNOFF FAIL on clocks
       alone, 158 of 4,436 port registers outside the window at SS, the
       earliest 67 ps before the mean; power 130.3 mW at TT, cell area
       6,397.8 um2, setup +32.4 ps, hold +1.0 ps. SE7: 323 gates, its new
       receive registers on a delayed leaf, 65 ps after the mean (probe)
   * - SE8
     - commit ``e3f2bb7`` on E9: new flip-flops on leaves of their own group
     - 323 gates; the new receive registers 50 ps before the mean on the
       late arrival (probe), not signed off; own check, fault cases,
       equivalence and 16 of 16 chains pass
   * - R14, R15
     - the leaves evened (commit ``c6ed864``), then the lead at 27 ps
     - probe at SS: earliest receive register 46.0 and 45.0 ps before the
       mean, outside the window (H3)
   * - R16
     - commit ``a547d3f``: the lead at 24 ps (final DEF ``a942d996``)
     - 2,478 hold buffers (209.1 um2); probe: receive registers 21.1 ps
       before the mean at SS, the earliest 38.1 ps, 10.6 ps at FF; S30
       (``--record``): SIGNOFF FAIL on slack and clocks: hold at SS in
       ``shift`` and ``capture`` missed by 0.002 ps on one input end
       (``theta_data[94]``), FF met; one of 4,436 port registers
       (``g_tile[0].u_tile.winner_clear[36]``, a register of the rest
       group) 55.9 ps after the mean at SS against 44.55 ps; power 130.3 mW
       at TT, cell area 6,367.7 um2, setup +10.0 ps; its figures are not
       kept in the record
   * - R17
     - commit ``672d478``'s last hold sessions (SS, then FF) on R16's ECO
       stage, run by hand with the committed scripts in a scratch folder
     - one hold buffer more at SS (+3.41 ps in the flow), FF +1.14 ps; S31
       (``--only slack``, ``-D layout`` on the scratch folder): all 54 items
       pass, setup +10.0 ps at SS in ``func`` (claim-loop margin kept), hold
       +1.15 ps at FF in every mode, +7.1 / +3.0 / +3.0 ps at SS
   * - R18, E10, SE9
     - commit ``a1703bc`` (``make gds kit_update sector_enable``,
       ``THREADS=8``): the chain ends built at the mean
     - R18 (final DEF ``23ba5b8d``): 2,588 hold buffers (222.0 um2); the
       last hold session at SS added none (+6.5 ps in the flow), the one at
       FF 35 (+1.17 ps). Probe on R18: the 4,436 port registers from 38.5
       ps before to 19.1 ps after the mean at SS, 22.7 before to 15.0 after
       at FF. E10: 22 of 48,101 cells moved or removed, 2,591 hold buffers.
       SE9: 24 flip-flops, 226 logic gates and 97 inverters added (323
       gates), 2 hold buffers, 2,593 hold buffers in all
   * - S32
     - ``2d7526c`` records it; layout R18
     - ``signoff run signoff/station_correlator.toml --record``: SIGNOFF
       PASS, 28 checks; setup +37.2 ps at SS ``func`` with the claim-loop
       margin, hold +1.16 ps at FF and +8.1 ps at SS; port registers within
       38.5 ps of the mean at SS; power 130.34 mW at TT, cell area 6,406.6
       um2
   * - S33
     - ``513aa22`` records it; layout E10
     - ``signoff run signoff/station_correlator_eco.toml --record``: SIGNOFF
       PASS, 29 checks; setup +33.9 ps at SS ``func``, hold +1.23 ps at FF;
       power 130.47 mW at TT, cell area 6,408.1 um2
   * - S34
     - ``7b6fd3d`` records it; layout SE9
     - ``signoff run signoff/station_correlator_sector_enable.toml
       --record``: SIGNOFF PASS, 29 checks; setup +28.3 ps at SS ``func``,
       hold +1.23 ps at FF; port registers within 39.1 ps of the mean at SS;
       power 130.52 mW at TT, cell area 6,431.7 um2
   * - C2
     - ``2281e00`` in a clean clone (the flow as ``a1703bc``): ``make gds
       kit_update THREADS=8``, then ``make sector_enable_gds THREADS=8``
     - synthesis netlist ``690b4323`` and the final DEFs of R18
       (``23ba5b8d``), E10 (``69f6cefb``) and SE9 (``9e5d4971``) bit for
       bit, in 23 and 5 minutes; no sign-off was run on the clone
   * - S35
     - ``0c5bbfc``; layout R18 in the working build
     - ``signoff run signoff/station_correlator.toml --release`` (own
       ``--out``, 14 jobs, 61 minutes): SIGNOFF PASS, 29 checks, the record
       check 18 of 18 against S32. It is a probe of the release bars, not
       the release run: the two ECO configurations were not run under them
   * - O3
     - ``a1703bc`` (layouts R18, E10, SE9)
     - the 21 own checks of ``make signoff`` besides its sign-offs, with
       ``make hold_report_faults`` and ``make eco_hold_report``: 22 of 22
       pass; ``make flow_slacks`` on R18 against S32, on E10 against S33 and
       on SE9 against S34, all within 0.12 ps (the ECO layouts with their
       configurations' make variables given by hand); ``make
       sector_enable_hold_report`` by hand as well

   * - S36, S37, S38, O4
     - ``2327156`` in a clean clone: ``make signoff SIGNOFF_ARGS=--release
       THREADS=8`` (3 hours 40 minutes)
     - the release run. Synthesis netlist ``690b4323`` and the final DEFs
       of R18 (``23ba5b8d``), E10 (``69f6cefb``) and SE9 (``9e5d4971``) bit
       for bit. S36 (frozen, 64 minutes): SIGNOFF PASS, 29 checks, record 18
       of 18 against S32; S37 (kit update, 61 minutes): SIGNOFF PASS, 30
       checks, record 18 of 18 against S33; S38 (sector enable, 58 minutes):
       SIGNOFF PASS, 30 checks, record 18 of 18 against S34. Their figures
       equal those of S32, S33 and S34. O4, the 21 own checks of the same
       ``make signoff``: all pass, so its 24 steps end "24 passed, 0 failed"

Hold buffers by class
---------------------

``make hold_report`` at FF, each layout on its own final SPEF (sign-off's
extraction), timed by the flow; the worst hold is given for ``func`` /
``shift`` / ``capture``. R6 is release 1.1's frozen layout (H2, on the
router's extraction), R18 release 1.2's frozen layout as built by make
(run O3).

.. list-table::
   :header-rows: 1

   * - Class
     - R6: buffers, um2, ends, per end
     - R6: worst hold (ps)
     - R18: buffers, um2, ends, per end
     - R18: worst hold (ps)
   * - port_gated (link words behind clock gates)
     - 2,966, 251.6, 2,117, 1.40
     - 10.9 / 3.8 / 3.8
     - 1,251, 104.4, 2,575, 0.49
     - 6.0 / 2.4 / 2.4
   * - port_free (other input ports)
     - 1,991, 171.8, 1,003, 1.99
     - 11.3 / 4.2 / 4.2
     - 892, 79.8, 754, 1.18
     - 6.1 / 2.5 / 2.5
   * - scan_hop
     - 2,134, 149.2, 2,068, 1.03
     - 7.1 / 7.1 / 7.1
     - 146, 11.6, 130, 1.12
     - 10.1 / 10.1 / 10.1
   * - sram_pin
     - 1,360, 115.6, 645, 2.11
     - 4.5 / 4.5 / 4.5
     - 113, 9.4, 102, 1.11
     - 8.4 / 8.4 / 8.4
   * - other
     - 1,601, 137.5, 539, 2.97
     - 7.0 / 10.4 / 3.2
     - 186, 16.6, 136, 1.37
     - 9.2 / 6.1 / 6.1
   * - total
     - 10,052, 825.7
     -
     - 2,588, 222.0
     -

The ECO layouts keep the frozen layout's buffers and add few (``make
eco_hold_report`` and ``make sector_enable_hold_report``, run O3): E10 has
2,591 (222.2 um2; scan hops 147, other 188), against release 1.1's E3 with
10,052 (825.8 um2), and SE9 2,593 (222.3 um2; scan hops 149, other 188),
against SE1 with 10,594 (857.3 um2, H2). Worst hold by class at FF in
``func`` lies between 7.9 and 9.8 ps in E10 and between 8.2 and 9.8 ps in
SE9.

Targets
-------

Figures at SS for setup and FF for hold, from sign-off unless marked; every
timing and power figure rests on the typical-only SRAM views, so it is an
estimate. Release 1.2's figures are of R18, E10 and SE9 (commit
``a1703bc``), from the recorded sign-offs S32, S33 and S34; the release run
(S36, S37, S38, commit ``2327156``) rebuilt the same layouts and gave the
same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (frozen / kit update / sector enable)
     - Release 1.2 (frozen / kit update / sector enable)
     - Met
   * - hold buffers, frozen layout (``make hold_report``)
     - at most 5,000
     - 10,052 (825.7 um2)
     - 2,588 (222.0 um2), R18; 2,591 in E10, 2,593 in SE9
     - yes
   * - hold at FF, ``func`` / ``shift`` / ``capture``
     - met
     - +0.5 / +0.5 / +0.5 (S15); +1.5 (S16); +2.5 (S17)
     - +1.16 ps in every mode (S32); +1.23 (S33); +1.23 (S34); at SS
       +8.1 / +9.3 / +9.3 (S32)
     - yes
   * - flow's hold against sign-off's, worst 100 ends of each mode
     - within 1 ps
     - 2.5 ps apart (H1)
     - largest +0.08 / +0.12 / +0.12 ps on R18 against S32, +0.09 in every
       mode on E10 against S33 and on SE9 against S34 (``make flow_slacks``)
     - yes
   * - setup at SS, ``func`` (other modes over +844 ps)
     - positive, claim-loop margin kept in the frozen one; reported against
       release 1.1 (R23)
     - +19.9 (S15), +12.3 (S16), +7.8 (S17)
     - +37.2 with the margin (S32), +33.9 (S33), +28.3 (S34)
     - yes
   * - cell area (sign-off)
     - lower than release 1.1
     - 7,015.9 / 7,017.3 / 7,080.8 um2
     - 6,406.6 / 6,408.1 / 6,431.7 um2
     - yes
   * - power at TT (sign-off)
     - lower than release 1.1
     - 130.52 / 130.65 / 130.71 mW
     - 130.34 / 130.47 / 130.52 mW
     - yes, by 0.18, 0.18 and 0.19 mW (estimate)
   * - utilization, routed (cells and macros over the core)
     - reported
     - 59.3% / 59.3% / 59.4%
     - 58.2% / 58.2% / 58.2% (area report, O3)
     -
   * - sector-enable ECO gates besides its flip-flops and repair buffers
     - at most 200
     - 784
     - 323 (226 logic, 97 inverters; SE9, as SE7 and SE8)
     - no: listed in ``signoff/pending``
   * - every locked limit and own check of release 1.1
     - still met
     - met
     - S32, S33 and S34 SIGNOFF PASS, and S36, S37 and S38 under the
       release bars from a clean checkout; own checks 22 of 22 (O3) and
       21 of 21 in the release run (O4)
     - yes

Release run
-----------

The end of each sign-off in the release run (S36, S37, S38), as ``signoff
run`` printed it (the frozen configuration's record check and figures line
shortened, long lines wrapped), and the last line of ``make signoff``:

::

   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=6406.6 ... power_mw=130.34 period_ns=0.891
     setup_slack_ns=0.037236 hold_slack_ns=0.001164 ...
   SIGNOFF PASS station_correlator: 29 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults
   SIGNOFF PASS station_correlator_eco: 30 passed; not applicable: antenna,
     rebuilt, levels, faults
   SIGNOFF PASS station_correlator_sector_enable: 30 passed; not applicable:
     antenna, rebuilt, levels, faults
   24 passed, 0 failed

Setup at SS in ``func``, with the claim-loop margin in the frozen
configuration: +37.2, +33.9 and +28.3 ps; hold at FF in every mode: +1.16,
+1.23 and +1.23 ps; at SS +8.1, +9.1 and +10.0 ps at the worst mode; power
at TT 130.34, 130.47 and 130.52 mW; cell area 6,406.6, 6,408.1 and 6,431.7
um2; static IR drop 1.68% in all three; clock-pin slew at TT 45.0, 46.1 and
46.1 ps; registers on port paths within 38.5, 39.6 and 39.1 ps of the mean at
SS against a window of 44.55 ps. Every timing and power figure rests on the
typical-only SRAM views and is an estimate.

The own checks of O4, on the layouts that the run built: the clock-tree
check at every corner and mode (clock-pin slew at SS 68.2, 69.9 and 69.9
ps; ``axi_clk`` +7.4, +3.1 and +7.9 ps against ``clk`` at the crossing
registers at SS), the SLVT check (3.72%, 3.72%, 3.73%), scan shift through
all 16 chains on each routed netlist, the table reload after scan test on
the frozen and kit-update netlists, the floorplan check, the area report
(58.2% routed), the hold report with its fault cases, the views' read-back
(19 of 19 on each layout), the kit-update check (0 banned cells, 22 of
48,101 cells moved or removed), the sector-enable check (24 flip-flops, 226
logic gates and 97 inverters added, 0 cells moved) and the sector-enable
ECO's equivalence with the patched RTL.
