E1 and S5: kit-update ECO
=========================

The kit update bars the full-adder, half-adder and majority cells in every
flavour and raises the wire capacitance of M1 to M7 by 10%.
``scripts/kit_views.py --variant update`` makes both changes in run-time
copies of the kit (15 cells added to the barred list, 2,005 rows of the
extraction rules scaled). The frozen layout of R4 holds 27 majority cells
(25 MAJx2 in LVT and 2 in SLVT; 21 from synthesis and 6 that timing repair
made when it rebuilt logic) and no full or half adder.

``make kit_update`` runs ``eco/kit_update.tcl`` on the frozen
``build/pnr/11_eco.odb`` with the update views and without the claim-loop
margin, then the ECO stage of the frozen flow for slew, then the GDS merge.
In the layout tool's view (which reads input paths about 20 ps more
pessimistically than sign-off, see R4)::

   kit_update: start, raised capacitance      setup -20.2 ps   hold -3.3 ps
   kit_update: banned cells replaced          setup -20.2 ps   hold -3.3 ps
   kit_update: after sizing                   setup -12.4 ps
   kit_update: after setup repair             setup  +4.4 ps
   kit_update: after hold repair              setup  +4.4 ps   hold +1.1 ps
   kit_update: 65 unchanged cells put back in their start places
   kit_update: changed cells resized 184 replaced 27 new 702
   kit_update: 33 of 64929 standard cells moved (0.05%)
   kit_update: 0 routing violations
   kit_update: routed                          setup +4.6 ps   hold +0.6 ps
   eco: 0 nets over 320 ps, or over 72.0 ps on the clock trees

Each MAJx2 became an AO222x2 of its own flavour on the same site, with each
input on two pins. Sizing alone left the road-select SRAM's enable paths at
-12.4 ps, so the second repair also buffered (702 new cells, hold buffers
included) while moving no cell.

A first run of the ECO let the layout tool's sizing shift the neighbours of
grown cells: 73 cells moved, among them the clock buffer
``clkbuf_6_3__f__12812_`` by one site, and sign-off's frozen check failed on
the clock tree (``--only slack,electrical,frozen``, which read setup
+11.8 ps and hold +7.5 ps). The script now puts every unchanged cell back in
its start place and holds it there while the changed cells are legalized, and
stops if an unchanged cell still moves.

The own checks on the ECO layout (``make eco_check_clock_tree eco_check_slvt
eco_scan_shift check_kit_update``): clock-path slew 71.6 ps at SS and
55.6 ps at TT, ``axi_clk`` within 2.2 ps of ``clk`` at the crossing registers
at SS, SLVT 1.92% of 59,059 cells, the scan shift passes in all 16 chains, and::

   kit update: 0 banned cells, 33 of 64929 standard cells moved or removed (0.05%), 702 cells added
   PASS kit update

The check's fault cases (``make check_kit_update_faults``) fail as they
must: the frozen layout itself (27 banned cells), the placement before the
tree (55% moved), one bank SRAM shifted by a row, and a truncated DEF.

S5 is ``signoff run signoff/station_correlator_eco.toml --record`` from
commit ``32ca4fc``, with the update's extraction rules at SS, TT and FF:

   PASS  frozen       5 of 5 items passed
         cells_added 702, cells_removed 0, cells_resized 211, cells_moved 33,
         nets_rerouted 3013; ports, pins, pin_order, outline, clock_tree:
         0 changes
   PASS  equiv        6 of 6 items passed (8558 registers, 4326 macro inputs)
   PASS  rtl          6 of 6 items passed
   PASS  slack       36 of 36 items passed
         setup/func/SS: 0.010763 ns, u_aligner.slot_count[0] to
         u_road_select.u_sram.u_ram/addr_in[1]
         hold/func/FF: 0.007351 ns, theta_word[13] to theta_word[62]/SI
   PASS  clocks      13 of 13 items passed (slew at TT 52.7 ps, at most 60)
   PASS  routing      6 of 6 items passed (0 nets above M7)
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed (1.68%)
   SIGNOFF PASS station_correlator_eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The run took 1,905 s. Every other check passed as well (lock, design, bench,
coverage, mutants, gatesim, size, structure, crossings, placement, macros,
grid, power, lvs, corners, parasitics, electrical, sdc, constrained,
exceptions, goals).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (S4)
     - ECO (S5)
   * - Setup slack at SS
     - +7.1 ps with the 40 ps claim-loop margin
     - +10.8 ps without it, at the raised capacitance
   * - Hold slack at FF
     - +7.2 ps
     - +7.4 ps
   * - Cell area
     - 7,711.4 um2
     - 7,766.4 um2
   * - Wire length
     - 770,428 um
     - 773,084 um
   * - Power at TT on the workload (estimate)
     - 130.4 mW
     - 130.6 mW
   * - Static IR drop (estimate)
     - 1.68%
     - 1.68%

The figures that rest on the SRAM arcs, the worst setup path among them, are
estimates, because the SRAM views are typical only.
