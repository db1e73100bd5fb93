Release 1.2: hold recovery (in progress)
========================================

Release 1.2 rebuilds release 1.1's three layouts from the same frozen RTL,
floorplan, constraints and locked limits, to remove hold buffers at their
causes and to bring the flow's hold figure to sign-off's. This record is
written while the release is being built: the release run from a clean
checkout (``make signoff SIGNOFF_ARGS=--release``) has not been made.

Contents
--------

- Clock tree (``flow/cts.tcl``): the input receive registers of each clock
  sit a lead before its mean (24 ps asked at SS) and the output registers at
  the mean. The tree is built balanced; the lead comes from delay cells in
  front of each subtree that holds no receive register, and every leaf more
  than 5 ps early against its group's place gets delay cells too (run H3: as
  latency targets for the tree builder the lead cost 0.9 mW at TT). The
  SRAMs' clock buffers hang above those cells, so the SRAMs arrive with the
  receive registers and the staging register after the bank SRAMs.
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
  flip-flop on a leaf of its own register group.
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

Hold buffers by class
---------------------

``make hold_report`` at FF, each layout on its own final SPEF (sign-off's
extraction), timed by the flow; the worst hold is given for ``func`` /
``shift`` / ``capture``. R6 is release 1.1's frozen layout (H2, on the
router's extraction), R16 the last one built by make.

.. list-table::
   :header-rows: 1

   * - Class
     - R6: buffers, um2, ends, per end
     - R6: worst hold (ps)
     - R16: buffers, um2, ends, per end
     - R16: worst hold (ps)
   * - port_gated (link words behind clock gates)
     - 2,966, 251.6, 2,117, 1.40
     - 10.9 / 3.8 / 3.8
     - 1,319, 108.9, 2,648, 0.50
     - 4.4 / 5.7 / 5.7
   * - port_free (other input ports)
     - 1,991, 171.8, 1,003, 1.99
     - 11.3 / 4.2 / 4.2
     - 780, 69.6, 673, 1.16
     - 2.6 / 3.8 / 3.8
   * - scan_hop
     - 2,134, 149.2, 2,068, 1.03
     - 7.1 / 7.1 / 7.1
     - 114, 8.2, 112, 1.02
     - 9.2 / 9.2 / 9.2
   * - sram_pin
     - 1,360, 115.6, 645, 2.11
     - 4.5 / 4.5 / 4.5
     - 103, 8.4, 104, 0.99
     - 8.9 / 8.9 / 8.9
   * - other
     - 1,601, 137.5, 539, 2.97
     - 7.0 / 10.4 / 3.2
     - 162, 14.0, 125, 1.30
     - 9.1 / 9.1 / 9.1
   * - total
     - 10,052, 825.7
     -
     - 2,478, 209.1
     -

Targets
-------

Figures at SS for setup and FF for hold, from sign-off unless marked; every
timing and power figure rests on the typical-only SRAM views, so it is an
estimate. Only the frozen configuration has a layout of the final flow yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
     - Release 1.2 so far
   * - hold buffers, frozen layout
     - at most 5,000
     - 10,052 (825.7 um2)
     - 2,478 (209.1 um2), R16
   * - hold at FF, ``func`` / ``shift`` / ``capture``
     - met
     - +0.5 / +0.5 / +0.5 (S15); +1.5 (S16); +2.5 (S17)
     - R16: FF met, SS missed by 0.002 ps (S30); R17: +1.15 / +1.15 /
       +1.15 at FF, +7.1 / +3.0 / +3.0 at SS (S31, slack check alone)
   * - flow's hold against sign-off's, worst 100 ends of each mode
     - within 1 ps
     - 2.5 ps apart (H1)
     - R16 against S30: largest +0.55 / +0.10 / +0.10 ps at FF, on R16's
       final SPEF (``make flow_slacks``); R12's figure was read on a stale
       SPEF (H2). At SS, where the check does not look, the flow read one
       input end at +0.46 ps that sign-off found at -0.002 ps
   * - setup at SS, ``func``
     - positive, claim-loop margin kept in the frozen one
     - +19.9 (S15), +12.3 (S16), +7.8 (S17)
     - R13 +32.4 (S27); R17 +10.0 (S31), so above zero but under release
       1.1's +19.9 (R23 asks it reported, not kept)
   * - sector-enable ECO gates besides its flip-flops and repair buffers
     - at most 200
     - 784
     - 323 (SE7, SE8): missed, listed in ``signoff/pending``
   * - cell area and power at TT
     - lower than release 1.1
     - 7,015.9 um2, 130.5 mW (S15)
     - frozen: 6,397.8 um2 and 130.3 mW (R13, S27); R16 130.3 mW from
       S30's per-instance table (0.23 mW under R6's); the ECO
       configurations not yet built on the final tree

Not run yet
-----------

A fix for the late port register of the rest group (S30), which the
evening does not touch since it only delays early leaves; the make rebuild
of R17 with the kit-update and sector-enable ECOs on it,
their whole recorded sign-offs, ``make flow_slacks`` against them, and the
release run from a clean checkout (``make signoff SIGNOFF_ARGS=--release``).
