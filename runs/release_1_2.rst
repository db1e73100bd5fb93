Release 1.2: hold recovery (in progress)
========================================

Release 1.2 rebuilds release 1.1's three layouts from the same frozen RTL,
floorplan, constraints and locked limits, to remove hold buffers at their
causes and to bring the flow's hold figure to sign-off's. This record is
written while the release is being built: the release run from a clean
checkout (``make signoff SIGNOFF_ARGS=--release``) has not been made, and
only the frozen configuration has a recorded whole sign-off (S22, SIGNOFF
PASS).

Contents
--------

- Clock tree (``flow/cts.tcl``): the input receive registers of each clock
  are built a lead before its mean (30 ps asked at SS) and the output
  registers at the mean; the staging register 16 ps (SS) after the rest of
  ``axi_clk``; ``scan_clk``'s branch into the earlier clock mux matched to
  the functional clocks' difference; no tree in front of the clock muxes;
  the crossing balance counted over flip-flops alone. The scan flops between
  each chain's ends are ordered again by leaf and arrival, and the chain
  summary is written again (design review R22, R24).
- Hold repair: a gate's inputs timed one by one, as sign-off's timer does;
  the routed repair on the router's extraction aims at 0; the ECO stage
  extracts the layout with OpenROAD as sign-off does, balances ``axi_clk``
  against ``clk`` again on those parasitics, takes out the hold buffers that
  the routes made spare, and a last session at FF alone repairs hold to 1 ps
  (``flow/eco.tcl``, ``flow/hold.tcl``). The kit-update ECO and the
  sector-enable ECO end with the same last session.
- The sector-enable ECO adds only the logic that differs from the layout,
  with every reused net or kept gate proved (run SE2).
- Bench: the table reload after scan test (R20), the SECTOR_ENABLE cases
  around slot 0 and the model's link-word cycle.
- Checks: ``make flow_slacks`` compares the flow's hold slack with
  sign-off's on each mode's worst 100 ends and fails over 1 ps; the
  clock-tree check's ``tight_balance`` case plants its fault.

Runs
----

All three layouts are built from commit ``0c41a35``. The frozen layout's last
hold session was run by hand with that commit's ``flow/hold.tcl`` on the ECO
stage's output of the same flow, and the kit-update and sector-enable layouts
by their make rules.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - R12
     - frozen layout
     - 3,114 hold buffers (H2)
   * - E8
     - kit-update ECO on R12
     - 27 majority cells replaced, 1 cell added, 21 moved or removed
       (0.04%); 3,115 hold buffers, no hold buffer added by its last
       session
   * - SE6
     - sector-enable ECO on E8
     - 369 cells added (24 flip-flops, 224 logic gates, 94 inverters, 2
       scan_enable buffers, 3 hold buffers, 22 repair buffers), 189 removed,
       17 resized, none moved; equivalent to the patched RTL; 16 of 16 chains
       shift
   * - S19
     - ``signoff run signoff/station_correlator.toml --record`` on R11
     - SIGNOFF FAIL on electrical alone (one pin at 361 ps against 320 ps
       at SS); its figures went to the record and are replaced by S22's
   * - S22
     - the same on R12
     - SIGNOFF PASS, 28 checks, clocks included (receive registers inside
       the port-register window at every corner); figures written to the
       record: cell area 6,439.8 um2, power 131.4 mW at TT
   * - S23
     - ``--only slack,electrical,frozen,equiv`` of the kit-update
       configuration on E8
     - all four pass: setup +24.0 ps at SS in ``func``, hold +1.2 ps at FF
       in every mode
   * - S24
     - the same of the sector-enable configuration on SE6
     - all four pass: setup +14.6 ps at SS in ``func``, hold +1.2 ps at FF
       in every mode; the frozen table's exceptions are the 24 new
       flip-flops

Targets
-------

Figures at SS for setup and FF for hold, from sign-off; every timing and
power figure rests on the typical-only SRAM views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
     - Release 1.2 build
   * - hold buffers, frozen layout
     - at most 5,000
     - 10,052 (825.7 um2)
     - 3,114 (254.6 um2), R12
   * - hold at FF, ``func`` / ``shift`` / ``capture``
     - met
     - +0.5 / +0.5 / +0.5 (S15); +1.5 (S16); +2.5 (S17)
     - +1.3 / +0.8 / +0.8 (S22); +1.2 in every mode (S23, E8); +1.2 in every mode
       (S24, SE6)
   * - flow's hold against sign-off's, worst 100 ends of each mode
     - within 1 ps
     - 2.5 ps apart (H1)
     - +0.73 / -0.29 / -0.29 ps largest (R12 on S22)
   * - setup at SS, ``func``
     - positive, claim-loop margin kept in the frozen one
     - +19.9 (S15), +12.3 (S16), +7.8 (S17)
     - +30.1 (S22, with the margin); +24.0 (S23, E8, without it); +14.6 (S24,
       SE6, without it)
   * - sector-enable ECO gates besides its flip-flops and repair buffers
     - at most 200
     - 784
     - 318 (SE6): missed, listed in ``signoff/pending``
   * - cell area and power at TT
     - lower than release 1.1
     - 7,015.9 um2, 130.5 mW (S15)
     - 6,439.8 um2, lower; 131.4 mW, 0.9 mW higher and so missed, cause not
       yet traced (S22, frozen); the ECO configurations' power not run

Not run yet
-----------

Whole recorded sign-offs of the kit-update and sector-enable configurations,
and the release run from a clean checkout (``make signoff
SIGNOFF_ARGS=--release``), which also rebuilds the three layouts and checks
that they come out as built here.
