R4 and S3: clean rebuild and the whole sign-off
===============================================

R3 left the clock-path slew open: 101 register clock pins of the aligner at
86.8 ps at SS against the 80 ps of the constraints, and four at 60.4 ps at TT
against sign-off's 60 ps. All of them hang on four leaf nets of the gated
aligner tree, each a BUFx8 or BUFx12f driving 31 to 36 flip-flops over 34 to
74 um of wire, whose own output slew was already 82 to 85 ps at SS.

The ECO stage (``flow/eco.tcl``) now also takes every clock net whose worst
pin is over 72 ps at SS (the 80 ps limit less the stage's 10% margin) and
upsizes its driver, because the typical corner's 60 ps binds at about 76 ps at
SS on these long leaf wires. On the R3 layout it resized five leaf drivers::

   eco: clkbuf_leaf_27__12812_ BUFx8_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L, 62.1 ps
   eco: clkbuf_leaf_46__12812_ BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_L, 71.0 ps
   eco: clkbuf_leaf_67__12812_ BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_L, 70.1 ps
   eco: clkbuf_leaf_73__12812_ BUFx16f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L, 67.5 ps
   eco: clkbuf_leaf_79__12812_ BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L, 62.7 ps
   eco: 7 cells resized, 4 moved, 17 nets to reroute
   eco: 0 routing violations

R4 is ``make signoff THREADS=8`` in a clean clone of commit ``269b4a1``. The
flow reproduced the synthesis netlist of the earlier runs exactly, and took
about three minutes from synthesis to GDS. Sign-off (S3) took 2,509 s::

   PASS  placement    4 of 4     PASS  lvs          7 of 7
   PASS  size         2 of 2     PASS  parasitics   3 of 3
   PASS  structure    7 of 7     PASS  electrical  13 of 13
   PASS  grid         7 of 7     PASS  slack       36 of 36
   PASS  design      14 of 14    PASS  corners     11 of 11
   PASS  equiv        6 of 6     PASS  power        4 of 4
   PASS  crossings    3 of 3     PASS  gatesim     20 of 20
   PASS  bench       15 of 15    PASS  routing      6 of 6
   PASS  rtl          6 of 6     PASS  ir           2 of 2
   PASS  macros      11 of 11    PASS  mutants      2 of 2
   PASS  coverage     3 of 3     PASS  drc          3 of 3
   PASS  constrained 19 of 19    PASS  exceptions   3 of 3
   PASS  sdc         22 of 22    PASS  goals        3 of 3
   FAIL  clocks      13 of 14
         fail pending/slew/*: nothing fails under the pending row
         station_correlator:clocks:slew/*: remove the row
   ERROR record       runs/signoff.csv has no row for station_correlator
   N/A   frozen, antenna, rebuilt, levels, faults

Every clocks item passed (slew at TT 52.0 ps against 60, port skew at most
19.7 ps against 44.6); the check failed only on the pending row that R3 had
needed, which was then removed. The record check asks for a run with
``--record``, which followed on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - Clock-path slew at SS, own check
     - 86.8 ps, 101 pins over 80
     - 70.7 ps
   * - Clock-pin slew at TT, sign-off
     - 60.4 ps, 4 pins over 60
     - 52.0 ps
   * - Setup slack at SS (sign-off)
     - +22.3 ps
     - +7.1 ps
   * - Hold slack at FF (sign-off)
     - +7.2 ps
     - +7.2 ps
   * - Power at TT on the workload
     - 130 mW
     - 130.4 mW (estimate)
   * - Static IR drop
     - 1.68%
     - 1.68% (estimate)

Setup slack fell because the faster leaf 27 also clocks the road-select SRAM,
which now captures earlier: the worst path runs from the aligner's slot
counter to that SRAM's address (+7.1 ps), and the next from ``bx_start`` to its
chip enable (+10.9 ps). Both end on the typical-only SRAM view, so they are
estimates. The claim loop keeps its 40 ps margin inside these figures.

The own checks of ``make signoff`` passed on R4: clock trees at SS, TT and FF
in both modes (slew, insertion delay, ``axi_clk`` within 5.9 ps of ``clk`` at
the crossing registers), SLVT 1.91%, the scan shift through all 16 chains and
the floorplan check, whose chain balance stays open (31.9%).

The layout tool's own timing reads this layout worse than sign-off: -12.5 ps
setup at the road-select SRAM's write enable (sign-off +10.9 ps on that path)
and -3.9 ps on shift-mode hold. The input delays are placed at the mean clock
arrival, and the helper picks its reference register when the constraints are
read, which the routed stages do before extraction. On this path the
reference then arrives at 382.7 ps; with the constraints read again after
extraction it arrives at 364.4 ps (sign-off 365.6 ps), and the path reads
+5.8 ps. The flow therefore repairs the input paths against a pessimistic
view, which is safe but adds cells; reading the constraints again after each
extraction is the next change to the flow.

S4 ran the whole sign-off again on the same layout with ``--record``, from
commit ``32ca4fc``, where the configuration's parts shared with the ECO's
moved into ``signoff/station_correlator.common.toml`` and the two clock-slew
rows had left ``signoff/pending``. It took 2,079 s::

   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
         note: not proved here, and so in need of the project's proof or
         assertion: the multicycle paths, or false paths inside one clock,
         at constraints/shift.sdc:68
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS station_correlator: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The false path at ``constraints/shift.sdc:68`` is the hold check from the
STAGING register to the bank SRAMs' write data (the same stands in
``func.sdc``). In shift mode both SRAM wrappers hold chip enable and write
enable low while ``scan_enable`` is high, so the write data is never sampled.
In the functional mode the assertion ``staging_still_after_write`` in every
bank tile holds each simulation to STAGING being unchanged in the cycle after
a road commit, because the AXI port takes no STAGING write while a table
access is outstanding (run R1).
