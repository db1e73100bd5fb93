H4, Q7 to Q10: power at TT of the layouts rebuilt after the AXI reset change
=============================================================================

The frozen layout R19 draws 130.75 mW at TT on the simulated workload (S40),
0.41 mW more than R18 of release 1.2 (130.34 mW, S36) and 0.23 mW over
release 1.1's 130.52 mW, which the frozen design must stay under. The
kit-update and sector-enable layouts built on it carry the same rise. This
record places the rise and gives the attempts at the tree stage so far. Every
figure includes the SRAMs' typical-only views, so it is an estimate. None of
the attempts below is in the flow: the layouts of the README are R19, E12
and SE11.

Cause
-----

Q7 rebuilt R18 by ``make gds`` in a clean checkout of commit ``2327156``
(release 1.2) and ran sign-off's power check alone on it (``signoff run
signoff/station_correlator.toml --only power``): 130.34 mW, as S36, so the
rebuild is R18's. Its per-instance table and S40's, summed by kind of cell
(the SRAMs' stated power, the same in both, comes on top):

.. list-table::
   :header-rows: 1

   * - Kind
     - R18: cells, mW
     - R19: cells, mW
     - Change (mW)
   * - SRAMs
     - 18, 56.772
     - 18, 56.775
     - +0.003
   * - clock tree (buffers, delay cells, clock gates, SRAM clock buffers)
     - 1,092, 2.759
     - 970, 3.225
     - +0.466
   * - flip-flops
     - 8,558, 3.625
     - 8,558, 3.579
     - -0.046
   * - hold buffers
     - 2,588, 0.020
     - 3,557, 0.035
     - +0.015
   * - other logic
     - 29,291, 1.165
     - 29,455, 1.131
     - -0.034
   * - total of the table
     - 64.341
     - 64.745
     - +0.404

The rise is in the clock tree, and in it the free-running part of ``clk``
(the buffers and delay cells that no clock gate follows): 354 cells drawing
2.074 mW in R18, 326 drawing 2.494 mW in R19. Walking the trees of the tree
stage's databases (a probe over the database, outside the flow): in R18
the 2,030 free-running flip-flops hang on 139 leaves (14.6 a leaf) and the
free-running buffers are 133 BUFx4, 51 BUFx6f, 12 BUFx8, 20 BUFx12f and 24
BUFx16f; in R19 they hang on 96 leaves (21.1 a leaf) and the buffers are 74
BUFx4, 51 BUFx6f, 17 BUFx8, 108 BUFx12f and 25 BUFx16f; 79 of R19's
BUFx12f are the tree builder's leaf buffers. The tree builder picks the leaf drivers by the load
of each cluster, and on R19's placement it made fewer, larger clusters and
drove them with BUFx12f. The same counts stand in the routed databases, so
routing and the later stages do not make the difference. The 969 hold
buffers more of R19 draw 0.015 mW, since they sit on data nets with little
activity.

The SRAMs' clocks
-----------------

In R19 the bank SRAMs' clocks arrive up to 65 ps after the mean of the
``clk`` flip-flops at SS on placement estimates at the tree stage (the own
clock-tree check gives 35.5 ps on the routed layout), against the
specification's aim that they arrive with the receive registers. The tree
stage hangs each SRAM's own clock buffer on the net above its leaf's
driver and skips the lead's delay cells that stand directly in front of
that driver, but in R19 most of the lead's delay cells stand higher up,
in front of subtree roots: the path of ``g_tile[5].u_tile.u_sram_a`` passes
an HB1 and an HB2 of the lead (70.4 ps at SS) two levels above its leaf.
Every leaf of the tiles has one or two such cells above it. At the tree
stage 934 of its 2,923 hold buffers sit in front of SRAM input pins, 568 of
them at the two SRAMs of tile 3, but as the table shows, hold buffers cost
almost no power.

Attempts
--------

Each attempt ran the tree stage (``flow/cts.tcl`` in a scratch copy) from
R19's placement at 4 threads, and was judged by the clock network's power
from ``report_power`` at TT on placement estimates (clocks at their period,
other nets at the default activity), by the hold buffers that the stage
inserted and by the stage's slack. On this measure R19's own tree stage
gives 3.21 mW and 2,923 hold buffers, and R18's 3.02 mW.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Clock network (mW)
     - Hold buffers at the tree stage
     - Result
   * - Q8
     - each SRAM's own clock buffer placed at its leaf's driver instead of at
       its pin
     - not read
     - 3,486
     - the SRAMs come later still (up to 80.6 ps after the mean at SS): the
       long wire is then behind the buffer
   * - Q9
     - the buffers between the highest delay cell of the lead and the leaf
       copied for each SRAM alone (19 copies), so that the SRAM keeps its
       leaf's depth without the lead
     - not read at the stage
     - 2,205
     - carried through routing and the ECO stage: 3,195 hold buffers (R19:
       3,557), hold +1.3 ps at FF and setup +207.8 ps at FF in the flow;
       sign-off's power check alone (``--only power``): 130.79 mW, the
       clock tree 0.09 mW up by the copies and the hold buffers 0.014 mW
       down. It mends the SRAMs' arrival, not the power.
   * - Q10
     - the tree builder's leaf drivers limited to BUFx4 and BUFx6f
       (``-sink_clustering_buffer``)
     - 2.79
     - 2,328
     - free-running ``clk`` flip-flops on 105 leaves (19.3 a leaf), free-running
       buffers 31 BUFx4, 119 BUFx6f, 1 BUFx8, 19 BUFx12f, 21 BUFx16f; the
       lead's misses as R18's (-16.7 ps), stage slack met; carried on in
       the scratch copy (below)

Q10 went on through global routing (no overflow), detailed routing, the
finishing stage, the ECO stage and the last hold sessions in the scratch
copy, at 4 threads, with the committed scripts of those stages:

- setup +17.4 ps at SS in ``func`` after the finishing stage in the flow
  (R19: +7.9), setup +217.6 ps at FF and hold +1.1 ps at FF in every mode
  after the last hold session (flow figures on sign-off's parasitics);
- 2,577 hold buffers (R19: 3,557; R18: 2,588);
- sign-off's power check alone (``--only power``): 130.11 mW at TT, under
  release 1.1's 130.52 mW and R18's 130.34 mW; the clock tree 2.581 mW in
  the per-instance table (R19: 3.225, R18: 2.759), 966 cells;
- on its final parasitics (a probe at SS, outside the flow) the ``clk``
  receive registers sit 20.1 ps before the mean and the rest 23.6 ps after
  it (R19 by the same probe: 22.5 ps before and 26.2 ps after); the
  ``axi_clk`` receive registers 35.2 ps before their mean (R19: 40.3 ps).
  Sign-off's window for each register on a port path is 44.55 ps around the
  mean on ``clk`` and 89.1 ps on ``axi_clk``, and only its clocks check
  judges each register.

A partial sign-off of Q10's layout (``--only clocks,slack,electrical``,
with the frozen configuration pointed at the scratch copy) passed all three:
setup +35.5 ps at SS in ``func`` with the claim-loop margin (R19: +14.8 ps in
S40), hold +0.96 ps at FF, registers on port paths within 29.0 ps of the mean
on ``clk`` and 35.0 ps on ``axi_clk`` at SS, clock-pin slew at TT 42.6 ps.

Q10 is not in the flow. Taking it in changes the tree stage of the frozen
layout, so R19, E12 and SE11 would all be rebuilt and signed off again, which
this record does not do. Its other checks, the kit update and the
sector-enable ECO on top of it are not run.

Taken into the flow
-------------------

Q9 and Q10 went into the clock-tree stage together (commits ``c6b708e`` and
``167f54d``), and all three layouts were rebuilt and signed off again on them;
record ``a2_layouts_mended.rst``.
