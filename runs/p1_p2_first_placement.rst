P1 and P2: first synthesis and placement
========================================

The first full synthesis of the RTL (``make synth``) gave 30,502 standard
cells, 8,558 of them flip-flops, 4,793 um2 of cell area and 4.9% SLVT cells,
beside 24,967 um2 of SRAM macros. The planned size of about 50,000 cells was
an estimate. With matchers in the tiles the cell count hardly moves with
BANKS_READ (design review R13), so BANKS_READ stays at 8 and the planned size
is corrected to the measured one: about 30,500 cells after synthesis and
36,400 placed instances with taps, scan flops and repair buffers. The core
(332.5 x 166.3 um) follows from this area and the macros at 56%.

P1 placed the design through detailed placement with ideal clocks at SS. The
worst path ran from the S3 tap of the delay line through the hit-mask fetch
in the west strip to the live mask register in the centre::

   u_sequencer.stage_data[3][27]  ->  ... 110 ps, 95 ps, 126 ps of wire ...
   -> u_claim.live_mask[31]/D        arrival 793.0  required 781.3  slack -11.7

The S4 vote path (live mask to the bank winners) had +15.7 ps beyond the
40 ps margin. The fix registers the fetched mask at the end of S2, so that
the long wire from the buffers gets a cycle of its own; the issue buffer
does not change before the swap, so S3 still sees the same word.

P2, after the fix, met every endpoint:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - P1 worst slack (ps)
     - P2 worst slack (ps)
   * - live mask (claim loop, S5 side)
     - -11.7
     - +67.5
   * - bank winners (claim loop, S4 side)
     - +15.7
     - +1.2
   * - aligner
     - +122.9
     - +121.0
   * - AXI port (axi_clk)
     - +292.9
     - +392.2

Not checked in these runs: the clock tree (clocks are ideal), hold, routing
congestion beyond the placer's overflow, and every sign-off check. The scan
chains of P2 are 15 chains of 545 to 546 flip-flops in the ``clk`` domain and
one of 372 in the ``axi_clk`` domain, a spread of 32% (see the README).
