SE1, S13 and S14: the sector-enable ECO on the kit-update layout
=================================================================

SE1 adds the SECTOR_ENABLE register (specification, Sector enable) to the
layout of E3, under the updated kit, as the functional ECO
``eco/sector_enable.tcl``. The RTL, bench and model changes are the patches
in ``eco/sector_enable/``, which make applies to copies under
``build/sector_enable/src``; ``rtl/`` and the two released configurations are
untouched.

Method
------

The patched RTL is synthesized with the update kit (``make
sector_enable_synth``). An equivalence run compares that netlist with the
start layout's netlist register by register (``make sector_enable_cones``,
through the equivalence checker):
2 registers differ (``u_axi_port.read_error``, ``write_error``), 24 are new,
and 69 read a new register and so cannot be compared
(``s_axi_rdata[11:0]``, the bank read and vote enables ``u_road_select.s2_read``
and ``s2_vote``, two presence bits of the delay line, the aligner's
``count_link``, ``link_error_flag``, ``crossing_loaded`` and
``crossing_number``). ``scripts/sector_enable_cones.py`` finds the 69 again
structurally and fails if the two counts disagree or a point is undecided.
The 95 registers' fan-in cones are copied from the patched synthesis into the
database and the gates left dead are swept. The new cells are placed at the
mean of the placed pins they meet, legalized with every other cell locked,
and routed incrementally. The 24 new flip-flops are the SDFHx3 scan twins:
the 12 ``axi_clk`` ones join chain 9 (the ``axi_clk`` chain) and the 12
``clk`` ones chain 7, each group with a scan_enable buffer of its own, and
their clock pins join the nearest leaf of their own tree.

Timing closure
--------------

The first build missed setup in ``func`` at SS by 251 ps on 36 ends in
sign-off's slack check (``--only slack,electrical,frozen,equiv``):

::

   u_axi_port.sector_enable[10]  SDFHx1 QN   158 ps, 16 fF, 207 ps slew
   ... 8 levels of OA331 and OA332 (the priority of the reference load)
   ... AO22 with a fanout of 25, into the link-error logic
   u_aligner.link_error_flag[11][0]/D   arrival 1.400 ns, required 1.148 ns, slack -0.251 ns

Synthesis had met this path by 1 ps on its estimate, with ideal clocks and no
wires. In the layout the ``axi_clk`` leaves by the AXI port are about 70 ps
later than the ``clk`` leaves at the aligner, the weak flop drives a long
wire, and the in-place repair set the ends apart as too far behind to take
on. Placing the cells at net centres made it worse (-421 ps), and a second
repair pass only resized cells. The fix has three parts: the sector-enable
synthesis alone reads ``eco/sector_enable_synth.sdc``, which raises the setup
uncertainty from ``axi_clk`` to ``clk`` by 250 ps so that it builds a shallow
cone for these paths; the new flip-flops take the SDFHx3 twin; and the ECO's
in-place hold repair pads ends that miss 5 ps, because sign-off's parasitics
read the capture write-data ends about 3 ps worse than the flow's extraction.
On global-route estimates the worst path from SECTOR_ENABLE went from -384.5
ps (old cones, SDFHx3) to -81.7 ps (new cones, SDFHx3), and the routed and
repaired layout met.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - E3 (start)
     - SE1
   * - cells without fill (``make area``)
     - 55,978
     - 56,893
   * - cells added, removed, resized, moved (own check)
     -
     - 1,358 (784 cone gates, 24 flip-flops, 2 scan_enable buffers, 3 from
       slew repair, 545 hold buffers), 443, 9, 3 of 55,978 (0.01%)
   * - macros moved, pins changed, banned cells (own check)
     -
     - 0, 0 of 2,141, 0
   * - hold buffers
     - 10,052, 825.8 um2
     - 10,594, 857.3 um2
   * - utilization, routed
     - 59.3%
     - 59.4%
   * - SLVT share (own check)
     - 2.94%
     - 2.91%
   * - scan chains
     - ``clk`` 545 or 546, ``axi_clk`` 372
     - ``clk`` 545 to 557 (2.2%), ``axi_clk`` 384; longest 557 against 536.4
   * - setup at SS, ``func`` (sign-off)
     - see S12
     - +7.8 ps (``sector_enable_closure_2``), without the claim-loop margin
   * - hold at FF, every mode (sign-off)
     - see S12
     - +2.5 ps (``sector_enable_closure_2``)

The worst setup path of SE1 is not a new one: it runs from the slot counter to
a road-select SRAM address, as in the start layout. The paths from
SECTOR_ENABLE read +15 ps in the flow.

Checks
------

``make sector_enable_equivalence`` proves the routed netlist equal to the
patched RTL (the equivalence checker ends with exit 0). ``make sector_enable_scan_shift`` shifts through
all 16 chains of the routed netlist. ``make check_sector_enable`` passes, and
``make check_sector_enable_faults`` shows it failing on a moved macro, a
banned cell, a moved pin, a grown outline, cells moved over 5% and a cut DEF.
The clock-tree check passes at every corner and mode (65.6 ps worst at SS,
``axi_clk`` +2.0 ps against ``clk``), and the views read back (19 of 19).
Sign-off's frozen check passes with the 24 new flip-flops as the clock tree's
only exceptions (design review R18).

Own checks
----------

O1 ran every own check of ``make signoff`` on the three layouts at commit
``e504c86`` (``bash scripts/run_steps.sh`` with the steps of
``SIGNOFF_STEPS`` less the three sign-offs): 18 of 18 steps passed.

::

   === check_clock_tree ... ok          === eco_check_clock_tree ... ok
   === scan_shift: 16 passed, 0 failed  === eco_scan_shift: 16 passed, 0 failed
   === check_floorplan_built: 8 passed  === check_kit_update ... ok
   === check_views: 19 passed           === sector_enable_check_views: 19 passed
   === sector_enable_scan_shift: 16 passed, 0 failed
   === check_sector_enable ... ok       === sector_enable_equivalence ... ok
   18 passed, 0 failed

Whole sign-off
--------------

S13, the first whole sign-off of the sector-enable configuration with
``--record`` (``-j 8``), failed one check and was stopped in the constraint
audit. Every other check that had reported passed (slack, electrical,
corners, crossings, bench, routing, coverage, power, ir, drc, mutants).

::

   FAIL  gatesim      22 of 24 items passed
         fail synth/test=sector_switch: fails from seed1, seed2, seed3, ones: BENCH FAIL sector_switch:
         28 errors, after: ERROR cycle 29437: stuck theta_valid of disabled sector 5, after a core
         reset: crossing of cycle 29343 gave results 000000000000 by sector 0 to 11, expected two for
         each sector of fdf
         fail final/test=sector_switch: the same

The RTL failed the same way in Verilator from a random start and passed from
a zero start, so the cause was in the bench. Its stuck-theta case read the
link frame of every cycle with ``frame.exists(t) && frame[t][...]``.
Verilator evaluates the read before the test and creates the missing entry,
with the random start value of the array's default, so from a random start
the case drove frames of ones and random bits onto the links. The design
then loaded the reference from enabled sector 0's junk word and counted link
errors in every enabled sector, as the specification asks. The fix (commit
``86376c6``) reads a frame only after its test; the run then passes from
zero, all-ones and random starts on the RTL and on the routed netlist. The
bench's other reads of ``frame`` stand only on frames that exist today, a
weakness for a later caller.

S14 is the whole sign-off again at commit ``86376c6`` with ``--record`` and
``-j 10``: SIGNOFF PASS, 29 checks, in 39 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - S12 (kit-update ECO)
     - S14 (sector-enable ECO)
   * - setup at SS, ``func``
     - +12.3 ps
     - +7.8 ps
   * - hold at FF, every mode
     - +1.5 ps
     - +2.5 ps
   * - setup at SS, ``shift`` and ``capture``
     - +843.7 ps
     - +843.9 ps
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.68%, 1.43%
     - 1.68%, 1.43%
   * - clock-pin slew at TT
     - 39.0 ps
     - 47.1 ps
   * - power at TT on the workload (estimate)
     - 130.7 mW
     - 130.7 mW
   * - results per crossing, latency
     - 24, 8 cycles
     - 24, 8 cycles

Its equivalence check proves all 8,582 registers' next states and all 90
outputs equal to the patched synthesis, its rtl check compares with the
patched RTL, gatesim passes 24 of 24 runs, and the frozen check against E3
passes with 1,358 cells added, 443 removed, 9 resized and 3 moved, ports,
pins, pin order, outline and clock tree unchanged but for the 24 listed
flip-flops. The crossings check passes in ``func`` and ``capture``.

Rebuild from a clean checkout
-----------------------------

B1 ran ``make gds kit_update sector_enable_gds`` in a clean checkout of
commit ``6fb53b2`` with an empty build folder (11.9 minutes, beside S14).
The frozen synthesis, the sector-enable synthesis and the final DEF and
netlist of R6, E3 and SE1 came out bit for bit as the ones signed off
(SHA-1 ``690b4323``, ``1010929e``; ``0facc31c``/``f51d06f3``,
``ac21b04a``/``38f984fa``, ``b1155aeb``/``d7668e33``). The sign-offs
themselves were not run in that checkout.
