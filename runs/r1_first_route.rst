R1: first routed layout
=======================

The clock tree, global route, detailed route, fill and GDS stages ran for the
first time on commit ``cc35dff``. The trees were built from the SS libraries
with clock wires priced on M5, the SRAM clock pins were hung on register
leaves after the tree, and ``axi_clk`` got three buffers at its pin to meet
``clk`` at the crossing registers (from 70.6 ps early to 6.3 ps late).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Overflow
   * - clock tree, placement estimate
     - 0.0 / 0
     - +4.4
     -
   * - global route, adjustment 0.25
     -
     -
     - 29
   * - global route, 0.15 and 0.10
     -
     -
     - 1
   * - global route, 0 on M2 and 0.05 above, before repair
     - -58.1 / -1,056
     - -32.3
     - 0
   * - the same after repair and a second global route
     - -9.1 / -21.7
     - -11.4
     - 0
   * - detailed route and repair on extracted wires
     - +5.9 / 0
     - +5.1
     -
   * - fill
     - +5.8 / 0
     - +5.1
     -

The router reported no violations. The remaining global-route overflow sat
where the west strip meets the first tile column (x of 96 to 100 um), which
cleared only with the lowest adjustments and a second route after repair.

Sign-off's layout and timing checks on this database (``--only
slack,electrical,routing,placement,macros,grid``) passed placement, grid,
macros, routing and electrical, and failed hold in the shift mode only::

   fail hold/shift/SS: -0.052647 ns, rst_n to u_reset_sync.first_stage_n$_DFF_P_/D
   fail hold/shift/TT: -0.040281 ns, rst_n to u_reset_sync.first_stage_n$_DFF_P_/D
   fail hold/shift/FF: -0.034364 ns, 10 of 21476 endpoints miss

The clocks check did not end within 23 minutes and was stopped.

Diagnosis
---------

The layout holds 23,910 hold buffers, counted by the endpoint each chain ends
at: 8,467 before the aligner's receive-buffer registers, 6,911 on input nets
before their fan-out, 2,992 on other logic, 2,017 in the tiles, 1,819 on the
SRAM write-data pins and the rest small. The receive-buffer registers sit
behind clock gates and are clocked at 228 ps at FF, while the register that
the port budgets count from is clocked at 186.6 ps, so an input with its
minimum delay of 0 needs about 53 ps of delay. The repair then overshot (one
such path ends at +54.8 ps of hold slack). The SRAM clocks of tiles 5 to 7
arrive 40 to 85 ps after the registers, because their pins hang on leaves 38
to 55 um away.

In shift mode, ``shift.sdc`` timed ``rst_n`` as an ordinary input, and the
``axi_clk`` balancing buffers stood ahead of the clock mux, so the AXI tree
was early on ``scan_clk`` and STAGING to the SRAM write data failed hold.

Fixes that followed: the hold check from STAGING to the SRAM write data is
dropped in both modes, with an assertion in every bank tile
(commit ``09489a3``); the tree balance, the SRAM clock hook-up, the place of
the ``axi_clk`` delay and hold repair in shift mode are worked on next.

Not run on this database: DRC, LVS, IR drop, power, equivalence of the
routed netlist, gate-level simulation, crossings and the clocks check.
