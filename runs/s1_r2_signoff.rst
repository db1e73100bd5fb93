S1 and R2: first sign-off runs on the routed layout
===================================================

S1 ran ``signoff run`` with every check but the function group (run before,
F1) and the clocks check on the layout of R1, with the constraints of
commit ``09489a3``, which drop the hold check from STAGING to the SRAM write
data. It took 56 minutes, most of it in the constraint audit behind the sdc,
constrained and exceptions checks.

.. list-table::
   :header-rows: 1

   * - Check
     - S1 result
   * - lock, size, placement, grid, macros, routing, parasitics, corners, electrical, equiv, rtl, gatesim, power, ir, drc, lvs, sdc, constrained
     - pass
   * - antenna
     - not applicable (the kit has no antenna rules)
   * - structure
     - fail: 88 unread inputs (phi bits 31:25, AXI address bits 1:0) and 2 constant outputs (bit 0 of both AXI responses), all by design and now listed under ``[[allow]]``
   * - crossings
     - fail: the two reset pins into their synchronizers had no ``[[crossing]]`` entry; now listed
   * - slack
     - fail: hold in shift mode only, -52.6 ps at SS, ``rst_n`` to the first synchronizer stage
   * - exceptions
     - fail: one false path of ``shift.sdc`` matched no path (a hold false path on a reset pin in the edit then under way)
   * - goals
     - error: the bench figures come from the function group, which this run left out

Figures of S1: power 130.4 mW (122.8 mW of it in the SRAMs, from their
Liberty and the specification's 4 mW and 1 mW a macro), static IR drop 1.68%
(11.8 mV) against the 3% limit, wire length 813 mm, 0 router and 0 DRC
violations, utilization 61.3% after the tree and repair. Power and IR drop
rest on the typical-only SRAM views and are estimates.

R2 reran the back end from the placement of P2 with both modes repaired
after the tree, the SRAM clocks hung in their own tiles and the ``axi_clk``
delay after the clock mux (commit ``5ef30fa``). Sign-off's ``slack``,
``electrical``, ``routing`` and ``placement`` checks on it::

   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst rebuffer11524/A 0.3296 ns (at most 0.32)
         fail slew/shift/SS: 4 pins over; worst rebuffer11524/A 0.3296 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.022335 hold_slack_ns=0.00716 cell_area_um2=7711

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - hold buffers
     - 23,910
     - 19,933
   * - instances without fill and taps
     - 62,657
     - 58,375
   * - setup slack at SS, sign-off
     - +1.3 ps
     - +22.3 ps
   * - hold slack at FF, sign-off, worst mode
     - -52.6 ps (shift)
     - +7.2 ps
   * - SRAM clock arrival at SS
     - 384 to 456 ps
     - 370 to 393 ps (registers 367 ps)

The slew failure is one net driven by an INVx1 that setup repair placed at
the clock tree stage, about 100 um long on M5 to M7. The layout tool reads
41 ps at its load where sign-off reads 330 ps, with 23.9 fF and 1.9 kOhm in
sign-off's own parasitics. The cause is not found yet.

The hold buffers left sit mostly on the input ports (7,291) and on the
aligner's receive-buffer registers behind their clock gates (7,567). With the
locked minimum input delay of 0, counted from the early arrival at the
reference register, each port path needs the early-late derate gap (about
17 ps), 8 ps of uncertainty and the hold time; the gated registers add up to
12 ps at FF. Three tries on the tree (a tighter skew bound, building without
timing, the aligner's clock gates one level up) did not lower the count.

Not run on R2: the clocks check (stopped after 23 minutes on R1), DRC, LVS,
IR drop, power, equivalence and gate-level simulation of the routed netlist.
