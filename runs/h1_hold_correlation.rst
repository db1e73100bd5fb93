H1: where the flow's hold figure and sign-off's part
=====================================================

The flow repairs hold on extracted routes to a margin of 3 ps, and sign-off
reads the frozen layout's tightest hold ends, the bank SRAMs' pins in the
capture cycle, at +0.5 ps (S11). H1 splits that difference on the layout of
R6 (``build/pnr/11_eco.odb``) at commit ``423bffa``, with
``scripts/flow_slacks.tcl``, the script behind ``make flow_slacks``, run
three ways at 4 threads. All figures are at FF and rest on the typical-only
SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run of ``scripts/flow_slacks.tcl``
     - Worst hold, ``func``
     - ``shift``
     - ``capture``
   * - the flow's extraction, SS and FF in one session (as the flow runs)
     - +3.0 ps
     - +3.0 ps
     - +3.0 ps
   * - the flow's extraction, FF alone (``SLACK_CORNERS=FF``)
     - +3.0 ps
     - +3.0 ps
     - +3.0 ps
   * - sign-off's FF parasitics of S11 read with ``read_spef -corner``, FF
       alone
     - +0.6 ps
     - +0.6 ps
     - -3.5 ps
   * - sign-off itself (S11, and S15 on the same layout)
     - +0.5 ps
     - +0.5 ps
     - +0.5 ps

What the runs show:

- Loading the slow corner beside the fast one does not change the flow's
  hold figures: the two first rows agree to 0.1 ps. The trap of a session
  with several corners, in which the fast corner gets slow delays, does not
  reach the flow's extraction here. The hand-off timing models are each
  written in a session of one corner and one mode already (``flow/views.tcl``).
- The extraction is the larger part. On the same timer, the write-data end
  ``g_tile[5].u_tile.u_sram_b.u_ram/wd_in[82]`` reads +4.6 ps on the flow's
  extraction and -3.5 ps on sign-off's parasitics: its data path from the
  staging register takes 130.4 ps on the first and 124.4 ps on the second,
  and the SRAM's clock arrives at 232.2 and 234.7 ps. The flow's extraction
  reports no coupling capacitors (``0 ccs`` in its log); sign-off's
  extraction of the same layout keeps 888,109. How the two extractions come
  to price the data path 6 ps apart was not traced further.
- The session is the smaller part, and of the other sign. On sign-off's own
  parasitics the flow's session agrees with sign-off in ``func`` and ``shift``
  (+0.6 against +0.5 ps), but in ``capture`` it reads that end 4.3 ps worse
  than sign-off (-3.5 against +0.8 ps), its launch clock arriving 2.0 ps
  earlier (167.5 against 169.5 ps) and its SRAM clock 2.4 ps later (234.7
  against 232.3 ps). Two differences between the sessions are known and were
  not taken apart: the flow turns off the clock muxes' inferred gating checks
  in the test modes, and sign-off reads a copy of the sequential Liberty
  without the clock gate's ``when`` conditions.

Net, the flow's figure is about 2.5 ps better than sign-off's on these ends,
which the routed margin of 3 ps covers, as S11 shows. Pricing the wires in the
flow's last repairs as sign-off does (extraction written to SPEF, then
``read_spef -corner`` for each corner) should take the extraction's part away,
which was not tried: it changes every repair and so every layout, so it is
left for the next rebuild of the block, and the released layouts were not
built again for it.
