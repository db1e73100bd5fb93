RTL freeze: measured area and outline
=====================================

The RTL is frozen at commit ``09489a3``, the last change to ``rtl/``. The
routed runs and the review rows ask for no further change: R9 (S5 from a
corner tile) and R10 (40 ps on the claim loop) are met in the sign-off of R4,
where setup slack is +7.1 ps at SS with the claim loop's 40 ps margin counted
as uncertainty, and the testbench reaches 100% of lines and 99.4% of
branches. Coverage is judged in CI on every landing.

The outline follows from the cell and macro area of the synthesized netlist.
The floorplan stage counts each cell at its LEF footprint and each flip-flop
as its scan twin, and sizes the core for 56% (run R4, ``make area`` and
``1_floorplan.log``):

.. list-table::
   :header-rows: 1

   * - Area
     - um2
     - Source
   * - standard cells, synthesized, Liberty areas
     - 4,792.5
     - synthesis report, 30,502 cells
   * - standard cells, synthesized, LEF footprints with scan flip-flops
     - 5,416
     - floorplan stage
   * - macros, 16 x fakeram7_64x256 and 2 x fakeram7_256x32
     - 25,599.8
     - LEF
   * - core at 56%: (5,416 + 25,600) / 0.56
     - 55,386
     - laid as 332.80 x 166.32 um, 55,351.6 um2
   * - die, with a 2.16 um margin
     - 57,526.5
     - 337.12 x 170.64 um

The cells then grow with the layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Cell area (um2)
     - Utilization
   * - placed, with scan and taps
     - 42,988
     - 6,015.7
     - 57.1%
   * - routed, after the ECO stage
     - 64,929
     - 7,903.0
     - 60.5%

Of the 1,887 um2 added between placement and the routed layout, 1,570.0 um2
are 19,933 hold buffers, 117.3 um2 are 552 clock-tree and port buffers, and
200 um2 come from timing repair. The registers take 3,143.3 um2 throughout.
The macro area counts from the LEF; the SRAM views are typical only, so the
timing and power that rest on them are estimates, while these areas are not.
