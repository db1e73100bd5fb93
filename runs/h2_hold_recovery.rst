H2, R7 to R12: hold recovery on the frozen layout
=================================================

Release 1.1's frozen layout (R6) carries 10,052 hold buffers, 825.7 um2 of
its 7,015.9 um2 of cells. R12 rebuilds it from the same RTL, floorplan and
constraints with a changed clock tree, scan order and hold repair, and ends
with 3,114 hold buffers (254.6 um2). Every count below is from
``scripts/hold_classes.tcl`` (``make hold_report``) at FF, and every timing
figure rests on the typical-only SRAM views, so it is an estimate.

Before
------

The class of a hold buffer is the same in every mode; its slack is taken in
each. R6 at commit ``423bffa``, on the router's own extraction:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - um2
     - Ends
     - Per end
     - Worst hold, ``func`` / ``shift`` / ``capture`` (ps)
   * - port_gated (link words behind clock gates)
     - 2,966
     - 251.6
     - 2,117
     - 1.40
     - 10.9 / 3.8 / 3.8
   * - port_free (other input ports)
     - 1,991
     - 171.8
     - 1,003
     - 1.99
     - 11.3 / 4.2 / 4.2
   * - scan_hop
     - 2,134
     - 149.2
     - 2,068
     - 1.03
     - 7.1 / 7.1 / 7.1
   * - sram_pin
     - 1,360
     - 115.6
     - 645
     - 2.11
     - 4.5 / 4.5 / 4.5
   * - other
     - 1,601
     - 137.5
     - 539
     - 2.97
     - 7.0 / 10.4 / 3.2
   * - total
     - 10,052
     - 825.7
     -
     -
     -

Of the SRAM class, 1,268 buffers sit on the bank SRAMs' write-data pins. The
kit-update layout E3 has the same 10,052 buffers (825.8 um2) and the
sector-enable layout SE1 10,594 (857.3 um2), 2,667 of them on scan hops.

Causes and fixes
----------------

- Input ports. At FF the port budgets' reference register launches on its
  early clock and the receive register captures on its late one, so the
  derates of the two paths take about 25 ps, and with 8 ps of uncertainty
  and about 5 ps of hold time a receive register at the mean was about 22 ps
  short of the 16 ps that the pin and port buffer give. The tree now builds
  the receive registers of each clock a lead before its mean and the output
  registers at the mean (``flow/cts.tcl``, ``receive_lead`` 30 ps at SS).
  Measured on R7's tree, whose leads R8 to R12 keep: receive registers 16.6 ps before
  the ``clk`` mean at FF and 26.7 ps at SS (p5 to p95 of 20.0 to 33.3 ps at
  SS, inside sign-off's 44.6 ps window), output registers 1.6 ps after it at
  FF, the rest 19.2 ps after it.
- No tree in front of the clock muxes. The tree had put a mux's two clock
  pins on different branches in front of it, which the port budgets saw as
  about 6 ps more skew.
- The capture cycle's write-data pins. The staging register's clock is asked
  16 ps at SS after the rest of ``axi_clk``, and ``scan_clk``'s branch into
  the earlier mux is matched to the functional clocks' difference at the
  muxes.
- Scan hops. After the tree the flops between each chain's ends are ordered
  again: hops within one leaf went from 2,767 to 7,026 of 8,542, and hops
  towards a later leaf from 5,122 to 1,454. The summary written afterwards
  equals the stitched one, which the stage checks.
- The repair margin. The router's extraction has no couplings and read
  sign-off's worst hold ends up to 8.35 ps better than sign-off's parasitics
  on R6, and its timer takes the two clock pins of a mux as switching
  together, about 2 ps on each mux in ``capture``. The ECO stage now
  extracts the written DEF with OpenROAD as sign-off does (the SPEF equals
  sign-off's but for its date line), times a gate's inputs one by one, and
  repairs hold last to 1 ps there, in a session of its own at FF alone
  (``flow/hold.tcl``). With SS loaded beside FF, the port budgets' reference
  register is the one nearest the mean over both corners: on the kit-update
  layout built after R8 the flow read +1.1 ps where sign-off found -0.27 ps
  on a link input, and R9's last repair, at FF alone, began at -17.7 ps. The
  routed repair on the router's extraction aims at 0.
- Spare buffers. Repairs on estimates padded many paths that the routes then
  made faster: on R7 the SRAM class kept 44.5 ps of hold on average at FF and
  the other class 67.2 ps, with chains of up to 12 buffers before the
  road-select SRAM's write data. The ECO stage removes, on sign-off's
  parasitics, every hold buffer whose worst slack covers twice its delay and
  the margin, one of each chain a round, then routes again and repairs.

Trials and runs
---------------

Each was judged by its class counts before the next. T1 to T6 ran in a scratch
folder from the placement named; R7 to R12 are rebuilds from the floorplan
(R12 from R11's ECO stage on).

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Hold buffers
     - Result
   * - T1
     - lead 24 ps, staging delay, scan re-order; R6's placement, counted
       after the tree stage's repair on placement estimates
     - 3,510 (R6 at the same stage: 6,413)
     - scan hops 1,387 to 167, ports 4,372 to 2,242, SRAM pins 219 to 500
   * - T2
     - trees built only from the mux outputs
     - not counted
     - stopped: branches behind the clock gates got no tree, 2.5 ns slews
   * - T3
     - lead 30 ps, no tree in front of the muxes; through routing, routed
       margin 3 ps on the router's extraction
     - 5,206
     - setup +11.9 ps at SS
   * - T4
     - inputs timed one by one, routed margin 0, last repair on sign-off's
       parasitics
     - 4,332
     - the last repair added 49 buffers where the router's extraction had
       left -6.2 ps
   * - R7
     - rebuild from the floorplan with T4's flow
     - 5,095
     - sign-off slack check passed (``func`` setup +20.8 ps at SS, hold
       +1.1 ps at FF, ``shift`` and ``capture`` +0.24 ps)
   * - T5
     - every hold buffer of the placement estimate removed at global route
     - 5,779
     - worse, dropped
   * - T6
     - T5 with the spare buffers removed in the ECO stage
     - 3,736
     -
   * - R8
     - R7's flow with the spare buffers removed in the ECO stage
     - 3,435
     - 1,665 removed, 57 put back by the last repair; sign-off slack and
       electrical checks passed
   * - R9
     - R8 with the last hold repair at FF alone
     - 3,437
     - 1,665 removed, 59 put back; the last repair began at -17.7 ps; the
       clock-tree check failed: axi_clk 26.9 ps ahead of clk at SS, limit
       20 ps, because the tree's crossing balance had counted the SRAMs as
       clk registers and so the staging register as crossing
   * - R10
     - R9 with the crossing balance over flip-flops alone
     - not counted
     - the tree stage ended at axi_clk 10.2 ps late on placement estimates,
       and the routed check read it 26.2 ps late at SS
   * - R11
     - R10 with the balance made again on sign-off's parasitics of the
       routes, one delay buffer out
     - 3,102
     - balance -0.2 ps in the flow, +2.1 / -4.5 / -9.6 ps at SS / TT / FF in
       the clock-tree check; 1,831 spare buffers removed, 46 put back;
       sign-off (S19) failed one pin's slew at SS, 361 ps against 320 ps,
       a buffer that the last repair had sized to a delay cell
   * - R12
     - R11 with such sizes kept as they were, the end padded instead
     - 3,114
     - 14 cells kept; hold +1.3 ps at FF in ``func`` and +0.8 ps in
       ``shift`` and ``capture``, setup +30.1 ps at SS (S22)

After
-----

R12 at commit ``0c41a35``, on the SPEF of its last hold repair:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - um2
     - Ends
     - Per end
     - Worst hold, ``func`` / ``shift`` / ``capture`` (ps)
   * - port_gated
     - 916
     - 69.5
     - 1,565
     - 0.59
     - 3.7 / 1.2 / 1.2
   * - port_free
     - 893
     - 72.4
     - 773
     - 1.16
     - 3.5 / 1.0 / 1.0
   * - scan_hop
     - 114
     - 8.9
     - 95
     - 1.20
     - 9.4 / 9.4 / 9.4
   * - sram_pin
     - 660
     - 55.8
     - 489
     - 1.35
     - 3.2 / 3.2 / 3.2
   * - other
     - 531
     - 48.0
     - 360
     - 1.48
     - 2.8 / 2.8 / 2.8
   * - total
     - 3,114
     - 254.6
     -
     -
     -

The kit-update layout E8 built on it has 3,115 hold buffers (254.6 um2) and
the sector-enable layout SE6 3,117 (254.7 um2).

Found later (H3): the last hold session wrote its final SPEF under a hold
buffer's name, because a loop in it reused the stage's name, so
``11_eco.spef``, which this table and ``make flow_slacks`` read, was an
earlier extraction and not R12's final one. The counts above are of R12's
database and stand; the worst-hold column and the flow-against-sign-off
figures below are therefore not of R12's final parasitics. Both reports now
refuse a SPEF that is not of the layout, and the release record gives R13's
on its own final SPEF.

Of the SRAM class, 514 buffers remain on the bank SRAMs' write-data pins,
against 1,268 in R6. The staging register's lead on those pins is not
cured: with the launch and capture clocks on different trees, the derates of
both still stand against the 55 ps of the SRAM's hold. The lead costs 207
hold buffers on paths launched by receive registers; the road-select SRAM's
address pins keep 31.8 ps of hold at FF, and the input paths 58.1 ps of
setup at SS (R7).

The flow's figure against sign-off's
------------------------------------

``make flow_slacks`` compares the flow's hold slack at FF with sign-off's on
each mode's worst 100 hold ends. On R7 and its sign-off slack check, on the
flow's own SPEF: largest difference +0.84 ps in ``func`` and +0.34 ps in
``shift`` and ``capture``, all 300 ends within 1 ps. On R12 and S22's
tables: +0.73 ps in ``func`` and -0.29 ps in ``shift`` and ``capture``. On R6
and S15's tables,
with the router's extraction (``make flow_slacks_faults``), 39 and 43 of 100
ends in ``shift`` and ``capture`` were over 1 ps apart, up to +8.35 ps, and
the check fails as it should.

Not done here
-------------

The sign-off figures of R12 and of the ECOs rebuilt on it are in the release
1.2 record. The staging register's delay was tried at one value only.
