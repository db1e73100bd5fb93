R5, E2, S7 and S8: hold repaired at its cause, both sign-offs again
===================================================================

The layout of R4 carried 19,933 hold buffers (1,570 um2, a third of its
instances) against the roughly 150 that the plan foresaw, and its routed
stages read the constraints before extraction. R5 is the frozen layout rebuilt
from the frozen RTL with the flow of commit ``a1bd5f3``, E2 the kit-update ECO
on it (commit ``52d94ca``), and S7 and S8 the two whole sign-offs with
``--record``, run by ``make signoff SIGNOFF_ARGS=--record THREADS=8``.

Hold buffers by class
---------------------

``make hold_report`` (``scripts/hold_classes.tcl``) follows every hold buffer
to the endpoints that it pads and back to its source, extracts the routed
layout, reads the constraints after extraction, and times one corner and mode
a run. Its classes are port bits into registers behind a clock gate (the
aligner's link words), port bits into other registers, scan hops (SI pins),
SRAM pins, and the rest. At FF in ``func``:

.. list-table::
   :header-rows: 1

   * - Class
     - R4 buffers
     - R4 um2
     - R4 per endpoint
     - R5 buffers
     - R5 um2
     - R5 per endpoint
     - R5 worst hold (ps)
   * - port into gated register
     - 2,666
     - 211.6
     - 1.90
     - 2,721
     - 225.5
     - 1.50
     - +8.9
   * - port into other register
     - 7,540
     - 590.7
     - 4.85
     - 2,211
     - 184.4
     - 2.04
     - +9.8
   * - scan hop
     - 8,257
     - 647.9
     - 1.26
     - 2,161
     - 153.1
     - 1.05
     - +8.5
   * - SRAM pin
     - 282
     - 22.7
     - 3.20
     - 88
     - 7.4
     - 0.82
     - +5.3
   * - other
     - 1,188
     - 97.0
     - 2.42
     - 374
     - 32.3
     - 1.79
     - +4.4
   * - total
     - 19,933
     - 1,570.0
     -
     - 7,555
     - 602.8
     -
     -

The requirement behind each class, read from the worst paths of the report:

- Port bits. The minimum input delay is 0 at the reference register, the one
  nearest the mean clock arrival. At FF in R4 the worst link word was clocked
  38.3 ps after the reference register's early arrival (its gate and the
  branch below it, with the 5% late derate), and needed 8 ps of uncertainty
  and 6.9 ps of library hold time on top, 53.2 ps in all, of which the port
  buffer gave 20.9 ps. The capture registers stay where the tree puts them,
  about 21 ps after the mean at FF.
- Scan hops. QN to the next SI has only the flip-flop's own delay, against 8
  ps of uncertainty and 6.7 ps of SI hold time, less the common clock path.
  Most hops lie within a few ps of 0 without a buffer, so the repair margin
  decides how many get one.
- SRAM pins. 50 ps of hold time, 55 ps with its 10% derate, against a short
  path from a register beside the SRAM.

The causes fixed:

- The flow repaired hold to 5 ps at the tree, global-route and routed stages,
  and the router's hold repair also padded ends that met the margin narrowly
  (in R4 it added 2,634 buffers on extracted routes for one failing end). Hold
  is now repaired to 0 ps on estimates and to 3 ps on extracted routes, and
  only at the ends that miss.
- Every hold buffer was a BUFx2 or BUFx4. The kit's HB1 to HB4 delay cells,
  which the kit's list of barred cells holds back, are freed for hold repair
  alone: HB4xp67 gives about 30 ps at FF in 0.102 um2, where BUFx2 gives about
  13 ps in 0.073 um2.
- The constraints are read again after every extraction and estimate, and
  after every change to the trees, so the reference register is the one
  nearest the mean as timed.

Tried and not kept: bypassing the buffer that feeds the aligner's clock gates
(a trial from the placed design of R4) clocked three branches from the level
above, but the gates' input wires grew and the link words came out 11 ps
later, not earlier, so the port bits needed more buffers (11,400 against
8,948 at the tree stage).

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Hold buffers
     - 19,933, 1,570 um2
     - 7,555, 602.8 um2 (62% fewer, 62% less area)
   * - Standard cells without taps and fill
     - 58,357
     - 46,286
   * - Utilization, placed and routed
     - 57.1% and 60.5%
     - 57.1% and 58.8%

Constraints read after extraction
---------------------------------

R4's routed stages chose the port budgets' reference register before
extraction, and the flow's own timing read its worst setup path -12.5 ps where
sign-off read +10.9 ps. ``make flow_slacks`` times the routed R5 layout in the
flow's own session (SS, FF and both modes loaded together), once on the
flow's extraction and once on the parasitics that sign-off S7 extracted, and
reports the worst slack of each scene::

   parasitics: the flow's extraction
   slack: scene ss setup 8.7 ps hold 11.4 ps
   slack: scene ff setup 204.3 ps hold 3.0 ps
   slack: scene shift_ss setup 844.0 ps hold 11.4 ps
   slack: scene shift_ff setup 866.4 ps hold 3.0 ps
   parasitics: build/signoff/station_correlator/parasitics/SS.spef, build/signoff/station_correlator/parasitics/FF.spef
   slack: scene ss setup 14.3 ps hold 9.7 ps
   slack: scene ff setup 206.9 ps hold 1.3 ps
   slack: scene shift_ss setup 844.3 ps hold 9.7 ps
   slack: scene shift_ff setup 866.5 ps hold 1.3 ps

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Flow, own extraction
     - Flow, sign-off's parasitics
     - Sign-off S7
   * - setup, ``func`` at SS
     - +8.7
     - +14.3
     - +13.0
   * - setup, ``shift`` at SS
     - +844.0
     - +844.3
     - +844.3
   * - hold, ``func`` at FF
     - +3.0
     - +1.3
     - +1.3
   * - hold, ``shift`` at FF
     - +3.0
     - +1.3
     - +1.3

On the same parasitics the flow and sign-off agree within 1.3 ps. The rest
comes from the two extractions, which differ by up to 4.3 ps on the worst
setup path and 1.7 ps on the worst hold path. Because of the latter, the
routed hold margin is 3 ps: a trial with 2 ps met hold at sign-off by 0.9 ps.

First rebuild
-------------

The first rebuild with the new hold repair (commit ``cd83ef4``) failed one
item of sign-off's clocks check (run S7a)::

   fail slew/func/TT 60.21 ps (at most 60), u_sequencer.stage_data[6][25]$_DFF_P_/CLK; 1 of 8558 pins over

The registers on that leaf shared it with an SRAM clock pin, whose 25 fF load
equals some 50 registers', and its driver was already a BUFx24 after the ECO
stage's upsizing. The own check read 59.1 ps there, about 1 ps under sign-off.
Since commit ``a1bd5f3`` every SRAM clock pin gets a buffer of its own, fed
from the level above the nearest leaf of its tile, as 12 of the 18 already
had. The worst clock-pin slew at TT then fell to 35.5 ps in sign-off, and no
clock net needed the ECO stage's upsizing.

The kit-update ECO's hold repair also padded ends that met its 1 ps margin: on
the first rebuild it added 2,644 buffers although its worst hold slack was
+2.8 ps before the repair. Since commit ``52d94ca`` it repairs only the ends
that miss, and E2 added no cell.

Sign-off
--------

S7, the frozen configuration, took 2,348 s::

   PASS  lock         2 of 2      PASS  rtl          6 of 6
   PASS  placement    4 of 4      PASS  macros      11 of 11
   PASS  size         2 of 2      PASS  routing      6 of 6
   PASS  structure    7 of 7      PASS  power        4 of 4
   PASS  design      14 of 14     PASS  gatesim     20 of 20
   PASS  grid         7 of 7      PASS  ir           2 of 2
   PASS  equiv        6 of 6      PASS  drc          3 of 3
   PASS  crossings    3 of 3      PASS  mutants      2 of 2
   PASS  lvs          7 of 7      PASS  exceptions   3 of 3
   PASS  coverage     3 of 3      PASS  clocks      13 of 13
   PASS  bench       15 of 15     PASS  constrained 19 of 19
   PASS  parasitics   3 of 3      PASS  sdc         22 of 22
   PASS  electrical  13 of 13     PASS  goals        4 of 4
   PASS  slack       36 of 36     N/A   frozen, antenna, rebuilt, levels,
   PASS  corners     11 of 11           faults, record (figures written)
   SIGNOFF PASS station_correlator: 28 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (layout of R4)
     - S7 (layout of R5)
   * - Setup at SS, ``func``
     - +7.1 ps
     - +13.0 ps
   * - Hold at FF, both modes
     - +7.2 ps
     - +1.3 ps
   * - Clock-pin slew at TT
     - 52.0 ps
     - 35.5 ps
   * - Standard cell area
     - 7,711 um2
     - 6,773 um2
   * - Wire length
     - 770,428 um
     - 745,793 um
   * - Power at TT on the workload (estimate)
     - 130.4 mW
     - 130.5 mW
   * - Static drop, VDD
     - 1.68%
     - 1.68%
   * - Die area goal (at most 57,600 um2)
     - 57,526.5 um2
     - 57,526.5 um2, passed

S8, the ECO's configuration on E2, took 2,137 s and gave SIGNOFF PASS with 29
checks passed (frozen 5 of 5: ports, pins, pin order, outline and clock tree
held to R5; corners 14 of 14 with the update's extraction rules), and N/A for
antenna, rebuilt, levels, faults and record (figures written). Setup at SS is
+8.5 ps without the claim-loop margin, hold at FF +1.2 ps in both modes, the
clock-pin slew at TT 37.6 ps and the static drop 1.68% on VDD. E2 replaced
the 27 majority cells in place, resized one cell, added none and moved 17 of
52,858 (0.03%); no macro moved.

The own checks of ``make signoff``::

   ok signoff_full (2348 s)
   ok check_clock_tree (27 s)      SS 59.3 ps, TT 52.5 ps at any clock pin; axi_clk +3.2 ps at SS
   ok check_slvt (2 s)             2.73%
   ok scan_shift (3 s)             16 passed, 0 failed
   ok check_floorplan_built (9 s)  8 passed, 0 failed, 0 open
   ok area (2 s)
   ok hold_report (19 s)
   ok check_views (17 s)           12 passed, 0 failed
   ok signoff_eco (2137 s)
   ok eco_check_clock_tree (27 s)  SS 63.5 ps, TT 56.4 ps; axi_clk -0.8 ps at SS
   ok eco_check_slvt (4 s)         2.73%
   ok eco_scan_shift (5 s)         16 passed, 0 failed
   not ok eco_check_views (18 s)   11 passed, 1 failed
   ok check_kit_update (3 s)       0 banned cells, 17 of 52858 moved, 0 added
   13 passed, 1 failed

The read-back check of the ECO's views failed on the SPEF, whose nets no
longer matched the netlist view: the views were older than the rebuilt ECO
layout and had not been written again. The ECO's checks and views ran in a
sub-make that named the ECO's layout files as old (``make -o``), which also
kept every view that depends on them from being redone. The layout stages are
now rules only for the layout that the flow builds, so the ECO's layout files
are plain sources in that sub-make. ``make eco_views`` then wrote the ECO's
views again, and ``make eco_check_views`` passed 12 of 12.

The hold report after the ECO is unchanged, because E2 added no cell. Power
at TT on the workload is 130.5 mW in S7 and 130.6 mW in S8, 122.8 mW of it in
the SRAMs as their views state it (estimate); the hold buffers' share does not
show at that resolution.

Repeatability
-------------

R5 and E2 were built at 6 threads for the layout and 4 for synthesis. Commit
``78c506c`` pins these counts in the Makefile, because the layout repeats
exactly only at a fixed thread count, and the rebuild from synthesis to both
GDS (4 minutes 41 seconds) gave the same netlist and final DEFs::

   690b43238f620bd0bfe79d1509e8ae8597b6a5ab  build/synth/station_correlator.v
   0da764a5119f04a161bd520af0ecda2494e0b951  build/pnr/final.def
   36ee680d82023fd9d36d769d54d08047fc9f35f0  build/pnr_update/final.def

Not run here: a clean checkout of the whole ``make signoff``; that is the
release run.
