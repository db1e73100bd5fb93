R3: scripted ECO on the routed database
=======================================

Sign-off's electrical check failed on R2 with four pins on one net over the
320 ps slew limit at SS. The net is on the ``scan_enable`` tree, driven by an
INVx1 that setup repair placed at the clock tree stage, about 100 um long on
M5 to M7. The layout tool read 41 ps there, because both constraint files
hold ``scan_enable`` by case analysis and the timer then treats the
inverter's arc as constant; with the case analysis lifted it reads 327.8 ps,
as sign-off does (330 ps).

The new ECO stage (``flow/eco.tcl``, run after ``flow/finish.tcl`` on commit
``31f8b8e``) lifts the scan controls, finds every net with a standard-cell
pin over the Liberty limit, and upsizes each driver to the smallest cell that
meets 90% of it. It keeps every other cell locked, reroutes only the touched
nets and refills. It found two nets::

   eco: _35055_ AND4x1_ASAP7_75t_L -> AND4x2_ASAP7_75t_L, 181.6 ps
   eco: rebuffer11523 INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L, 175.6 ps
   eco: 2 cells resized, 0 moved, 7 nets to reroute
   eco: 0 routing violations
   eco: 0 nets over 320 ps after the edit

Sign-off on R3 (``--only electrical,slack,routing,placement,equiv,drc,lvs``)::

   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed

S2 ran sign-off's constraint and clock checks on the layout of R2 (the same
as R3 but for the two resized cells) in 45 minutes::

   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       11 of 13 items passed
         fail slew/func/TT: 60.404 ps (at most 60), u_aligner.event_theta_number[7][0]$_DFF_P_/CLK; 4 of 8558 pins over
         fail slew/shift/TT: 60.404 ps (at most 60), u_aligner.event_theta_number[7][0]$_DFF_P_/CLK; 4 of 8558 pins over
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed

The exceptions check notes the hold false path from STAGING to the SRAM
write data in shift mode as one inside one clock that needs the project's
proof. The proof is by construction: both SRAM wrappers AND chip enable and
write enable with the inverse of ``scan_enable``, so no bank SRAM writes in
shift mode.

The own checks on R3: SLVT 1.91% of 58,357 standard cells; the scan shift
passes in all 16 chains; ``axi_clk`` meets ``clk`` at the crossing registers
within 5.4 ps at SS, 5.1 ps at TT and 3.2 ps at FF; the clock-path slew is
86.8 ps at SS on 101 register clock pins of the aligner's leaf nets, over
the 80 ps of the constraints, and 61.1 ps at TT against sign-off's 60 ps.

A first try at the clock slew, with leaf clusters of at most 25 um and a
72 ps aim at the sinks, left an overflow of 1 in global routing at the
crossing from the west strip to the first tile column (95.8, 65.0 um), the
spot that was already the tightest in R1, and was not carried on.
