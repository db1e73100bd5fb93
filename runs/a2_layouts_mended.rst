A2: clock-tree leaves, SRAM clocks and the sector-enable ECO's size, layouts rebuilt
=====================================================================================

The layouts rebuilt for the AXI reset (R19, E12, SE11, record ``a1_axi_reset.rst``)
had lost three things that release 1.2 had: power at TT under release 1.1's,
the sector-enable ECO's gate count (379 against 323 on SE9), and the SRAMs'
clocks where the specification puts them. Two changes of the flow and one of
the sector-enable patch and its cone search mend them, and make rebuilt all
three layouts from the sources of commit ``167f54d``: the frozen layout R20,
the kit-update ECO E13 on it and the sector-enable ECO SE12 on E13. No ECO
script or patch became unneeded, so none was set aside.

Clock tree: leaf drivers and SRAM clocks
----------------------------------------

Cause of the power rise (record ``h4_power_rebuilt.rst``): the tree builder
chose the leaf drivers itself, and on R19's placement it hung the 2,030
free-running flip-flops on fewer, larger leaves (21.1 a leaf against 14.6 in
R18) and drove them with 108 BUFx12f (20 in R18). The clock tree drew
3.225 mW in S40's per-instance table against 2.759 mW in R18's.

Cause of the late SRAM clocks: the tree stage hung each SRAM's clock buffer
above the lead's delay cells only where they stood directly in front of the
leaf's driver; in R19 most of them stood one or two levels higher, so 15 of
the 18 SRAMs hung below one or two of them (up to 70 ps at SS), arriving
35.5 ps after the ``clk`` register mean at SS.

The mends (commits ``c6b708e`` and ``167f54d``, ``flow/cts.tcl`` and
``flow/settings.tcl``):

- the tree builder's leaf drivers are the settings' ``clock_leaf_buffers``,
  BUFx4 and BUFx6f (trial Q10 of ``h4_power_rebuilt.rst``);
- each SRAM's clock buffer hangs above the highest delay cell on the path
  from the root to its leaf, and the buffers between that cell and the leaf
  are copied for the SRAM alone, so that it keeps the leaf's depth without the
  lead (trial Q9). The first build named a copied buffer and its net alike,
  which sign-off's netlist reader refused; ``167f54d`` renames the net.

The own clock-tree check (``scripts/check_clock_tree.tcl``, commit
``32baeee``) now fails where an SRAM's clock arrives after its domain's
register mean in ``func`` at any corner. Its new fault case puts eight
buffers in front of one bank SRAM's clock pin and fails (180.7 ps late at SS);
``make check_clock_tree_faults`` passes 9 of 9 on R20.

.. list-table:: Clock tree, R19 (record ``a1_axi_reset.rst``) against R20
   :header-rows: 1

   * - Figure
     - R18
     - R19
     - R20
   * - free-running ``clk`` flip-flops a leaf
     - 14.6
     - 21.1
     - 19.3 (105 leaves)
   * - free-running BUFx12f
     - 20
     - 108
     - 25
   * - clock tree at TT, sign-off's per-instance table
     - 2.759 mW
     - 3.225 mW
     - 2.659 mW
   * - hold buffers
     - 2,588
     - 3,557
     - 2,430
   * - SRAMs against the ``clk`` register mean at SS (own check)
     -
     - +35.5 ps (mean)
     - -23.8 ps (mean), latest -13.0 ps
   * - the same at FF
     -
     -
     - -11.3 ps (mean), latest -3.6 ps

The leaf counts come from a scratch script over the routed database (free
and gated leaves by walking each clock buffer up to an ICG); the clock-tree
figures from sign-off's power table of each layout, grouped by instance
name. On R20 the staging register's clock arrives 47.8 ps after the bank
SRAMs' mean at FF in ``capture`` (clock arrivals without derates, scratch
script), on the side of hold at the write-data pins as design review R21
asks.

Sector-enable ECO: the cause of the 56 gates
---------------------------------------------

The gates of each edit list, counted by the changed registers that each gate
feeds (through the layout's logic where it feeds a kept gate or a net driven
anew; a gate that feeds the aligner counts there first, then the read data,
then the new registers), by a scratch script over the edit list and the start
layout's netlist, against SE2's count in ``se2_sector_enable_reuse.rst``
(SE9's edit list was not kept):

.. list-table::
   :header-rows: 1

   * - Registers fed
     - SE2 (322)
     - SE11 (379)
     - SE12 (181)
   * - ``count_link``, ``link_error_flag``, ``crossing_number``,
       ``crossing_loaded`` (aligner)
     - 175
     - 174
     - 98
   * - ``s_axi_rdata[11:0]``
     - 92
     - 133
     - 27
   * - ``sector_enable``, ``crossing_sectors``
     - 41
     - 40
     - 40
   * - ``read_error``, ``write_error``, ``s2_read``, ``s2_vote``,
       ``stage_control``
     - 14
     - 32
     - 16

The growth is in the read data (+41) and in ``read_error`` and the others
(+18). The AXI reset's mend made the read-data register's enable
``read_accept & s_axi_arvalid & ~axi_reset``; the patched synthesis built the
read multiplexer of the 12 low bits anew around SECTOR_ENABLE's term with
that enable folded in, and none of its nets has a counterpart in the layout.

The mend (commit ``d4c67f6``):

- The patched RTL keeps the read data without SECTOR_ENABLE as a net of its
  own (``read_data_next``, which equals the frozen register's next value,
  since address 6 reads 0 there) and loads the register with it ORed with
  SECTOR_ENABLE's term, under the same enable. A first form without the
  enable renamed the register's kind (``$_DFF_P_`` for ``$_DFFE_PP_``), so
  its output was another cut point than the layout's and the read data grew
  to 176 gates; the form with the enable keeps the name.
- It keeps ``compare_number`` and ``compare_enable`` as nets, so that the
  layout's per-sector compares can be kept with their number and enable
  inputs moved to the new nets (100 layout gates kept on E12, against 40).
- The cone search drives a layout net anew: a layout net whose fanout ends
  only at the data pins of changed registers, and that equals a changed net
  of the synthesis with the new registers held at one value, is moved to that
  net where the layout's logic behind it then makes those registers' new data.
  Each such register is proved with all moves made together, the nets behind
  a moved net are neither taken nor kept elsewhere, and the moves are kept
  only where they lower the count of gates to copy. On E13 one net is driven
  anew and its logic makes 18 registers.

On E12's netlist the edit list went from 379 to 339 gates with the read data
kept (first form), 281 with the enable form, 262 with nets driven anew and
180 with the compares' nets kept. SE12 on E13, from commit ``167f54d``:

::

   registers changed 95
   gates in the whole cones 806
   layout nets taken 90
   gates of the layout kept with moved inputs 99
   gates copied 153
   inverters 16
   gates joining an old net with another 12
   layout nets driven anew 1, registers made by the layout's logic behind them 18

``make check_sector_enable`` counts 212 cells added: 24 flip-flops, 131 logic
gates, 50 inverters, 2 ``scan_enable`` buffers, 4 hold buffers and 1 repair
buffer; 181 gates besides the flip-flops and buffers, against at most 200.
76 cells were removed, 21 resized and 9 of 47,890 moved. ``make
sector_enable_equivalence`` proves the routed netlist equal to the patched
RTL. Every bench test of the patched design passes on the patched RTL (``make
sim_sector_enable``, 12 of 12), and ``make signoff_function_sector_enable``
(lock, design, bench, coverage, mutants) passes.

Power at TT
-----------

Sign-off's power check alone (``--only power``) on each layout before the
whole runs: R20 130.17 mW, E13 130.30 mW, SE12 130.34 mW, against release
1.1's 130.52, 130.65 and 130.71 mW. By group of sign-off's per-instance table:

::

   group          R18                  R20                  E13                  SE12
   clock   1092  2.759 mW      972  2.659 mW      972  2.720 mW      972  2.731 mW
   flop    8558  3.625 mW     8558  3.607 mW     8558  3.619 mW     8582  3.646 mW
   hold    2588  0.020 mW     2430  0.017 mW     2436  0.017 mW     2439  0.017 mW
   logic  29291  1.165 mW    29352  1.110 mW    29352  1.156 mW    29461  1.160 mW
   sram      18 56.772 mW       18 56.775 mW       18 56.784 mW       18 56.784 mW

Sign-off
--------

S46 is ``make signoff_full THREADS=6 SIGNOFF_ARGS=--record`` (``signoff run
signoff/station_correlator.toml -j 6 --record``) on R20 at commit
``167f54d``: SIGNOFF PASS, 28 checks passed, 152 minutes. The three
constraint audits at SS take about an hour each on one core, and at ``-j 6``
the third started only when the first two had ended; S47 and S48 ran with
``-j 14``.

::

   PASS  slack        63 of 63 items passed, 1442 s
   PASS  power        4 of 4 items passed, 962 s
   figures: ... cell_area_um2=6329.6 ... power_mw=130.17 period_ns=0.891
            setup_slack_ns=0.003657 hold_slack_ns=0.000472 ...
   SIGNOFF PASS station_correlator: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Setup at SS in ``func`` is +3.7 ps with the claim-loop margin (R19: +14.8 ps
in S40). The worst path runs from ``u_aligner.slot_count[1]`` into the
road-select SRAM ``u_road_select.u_sram.u_ram``; the next ones are claim-loop
paths from ``g_tile[0].u_tile.road`` into ``winner_clear`` (+7.0 ps, inside
the 40 ps margin). With the SRAMs' clocks now before the register mean, paths
into SRAM pins have less of the period than in R19. Hold at FF is +1.20 ps
in ``func`` and +0.47 ps in ``shift`` and ``capture``, power 130.17 mW at TT,
cell area 6,329.6 um2, IR drop 1.69%, clock-pin slew 42.1 ps at TT, and the
registers on port paths sit within 29.3 ps of the mean on ``clk`` and
35.9 ps on ``axi_clk`` at SS (73.3 ps in ``shift`` against 500 ps). ``make
flow_slacks`` puts the flow's hold within 0.71 ps of S46's on each mode's
worst 100 ends.

S47 is ``make signoff_eco THREADS=14 SIGNOFF_ARGS=--record`` (``signoff run
signoff/station_correlator_eco.toml -j 14 --record``) on E13 at commit
``167f54d``: SIGNOFF PASS, 29 checks passed, 69 minutes, with the three
constraint audits side by side.

::

   figures: ... cell_area_um2=6332.1 ... power_mw=130.3 period_ns=0.891
            setup_slack_ns=0.010431 hold_slack_ns=0.000874 ...
   SIGNOFF PASS station_correlator_eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

Setup at SS in ``func`` is +10.4 ps without the claim-loop margin, hold at FF
+1.17 ps in ``func`` and +0.87 ps in ``shift`` and ``capture``, power 130.30 mW
at TT, cell area 6,332.1 um2, IR drop 1.76%, clock-pin slew 43.9 ps at TT, and
the registers on port paths within 30.6 ps of the mean on ``clk`` and 35.1 ps
on ``axi_clk`` at SS (70.9 ps in ``shift``). The frozen check holds ports,
pins, outline and clock tree to R20. ``make flow_slacks`` against S47 puts the
flow's hold within 0.44 ps of sign-off's on each mode's worst 100 ends.

S48 is ``make signoff_sector_enable THREADS=14 SIGNOFF_ARGS=--record``
(``signoff run signoff/station_correlator_sector_enable.toml -j 14 --record``)
on SE12, started at commit ``f24d44a``, whose sources are those of
``167f54d``: SIGNOFF PASS, 29 checks passed, 72 minutes.

::

   figures: ... synth_cells=29746 ... cell_area_um2=6353.1 ... power_mw=130.34
            period_ns=0.891 setup_slack_ns=0.006932 hold_slack_ns=0.00108 ...
   SIGNOFF PASS station_correlator_sector_enable: 29 passed; not applicable:
   antenna, rebuilt, levels, faults, record

Setup at SS in ``func`` is +6.9 ps without the claim-loop margin, from
``u_axi_port.sector_enable[8]``, a flip-flop that the ECO added, into
``u_aligner.link_error_flag[10][0]``. Hold at FF is +1.36 ps in ``func`` and
+1.08 ps in ``shift`` and ``capture``, power 130.34 mW at TT, cell area
6,353.1 um2, IR drop 1.76%, clock-pin slew 50.8 ps at TT (at
``u_axi_port.sector_enable[2]``, against 60), and the registers on port paths
within 30.2 ps of the mean on ``clk`` and 35.3 ps on ``axi_clk`` at SS
(70.4 ps in ``shift``). The frozen check holds ports, pins, outline and clock
tree to E13, with the 24 new flip-flops as the only exceptions.

``make flow_slacks`` against S48 (``LAYOUT_DIR=build/pnr_sector_enable``, the
update kit, no claim-loop margin) fails in ``func``: 17 of sign-off's worst
100 hold ends at FF are more than 1 ps apart, the largest +2.70 ps at
``u_aligner.g_sector[10].g_buffer[1].theta_word[89]`` (flow 6.09 ps,
sign-off 3.40 ps), all on theta and phi inputs; ``shift`` and ``capture``
pass within 0.18 ps. A scratch script in the router, with one corner loaded
as the check loads it, printed the reference pin that the constraints'
``at_mean_arrival`` takes for each clock on the three layouts at SS and FF.
On SE12 at FF it is the clock pin of ``g_tile[7].u_tile.u_sram_b.u_ram``
(midway arrival 229.82 ps against a mean of 229.80 ps over 8,216 pins, the
SRAMs among them); sign-off's timing of S48 takes
``u_aligner.event_theta_number[9][0]``. The SRAM pin's early arrival is
213.9 ps, the register's 211.7 ps, so the flow launches the input data later
and reads more hold slack. In every other case printed the reference is a
register. The router reports the SRAM instances as no macro (the Liberty
views carry no macro flag), and the helper's branch for the router leaves out
macros by that flag, where its branch for sign-off's timer uses the LEF
class. The item is in ``signoff/pending`` as a tool item.

Own checks and CI
-----------------

O7 is ``bash scripts/run_steps.sh`` with the 27 own checks of ``make
signoff`` besides its sign-offs, with the sector-enable ECO's fault cases, on
R20, E13 and SE12 at commit ``167f54d``: 27 of 27 pass. Among its figures:
SLVT 6.43% / 6.43% / 6.48%; clock-pin slew at SS 62.0 / 66.4 / 73.4 ps; the
latest SRAM 13.0 / 11.7 / 12.3 ps before the ``clk`` register mean at SS;
``axi_clk`` -7.2 / -10.2 / -5.5 ps against ``clk`` at SS; ``scan_enable``'s
8,672 / 8,672 / 8,696 loads timed, hold at FF +37.0 / +41.6 / +39.6 ps; 16 of 16
chains shifted on each routed netlist; the kit update replaced 44 majority
cells and moved or removed 26 of 47,884 cells (6 added: 1 repair and 5 hold
buffers). ``make port_register_groups`` on R20 puts the ``clk`` receive
registers 21.3 ps before the mean at SS and 10.1 ps before it at FF, and the
output registers 3.5 ps and 3.1 ps before it.

C7 is ``.ci/run`` with an empty HOME in a clean clone of commit ``167f54d``:
24 of 24 steps pass in 20 minutes (1,221 s), beside S46 and the own checks.
C8 is the same in a clean clone of commit ``6b8e758``, which adds the
records of S48, the integration notes and the ``flow_slacks`` row: 24 of 24
steps pass in 16 minutes with nothing else running.
