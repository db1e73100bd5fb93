SE2 and S18: the sector-enable ECO adds only the logic that differs
===================================================================

SE2 redoes the sector-enable ECO of SE1 on the same start, the kit-update
layout of E3, with commit ``ac15c36``. The patched RTL, its synthesis
(``1010929e``, as in B1) and the register comparison are unchanged: 2
registers differ, 24 are new and 69 read a new register. What changed is
how their 95 cones reach the database and how hold is repaired afterwards.

Method
------

SE1 copied the whole fan-in cone of each of the 95 registers from the
patched synthesis, 784 gates. Most of those nets already exist in the
layout, under other names and behind buffers, hold buffers and resized or
remapped cells, so ``scripts/sector_enable_cones.py`` now matches the cones
against the start layout's netlist by function and adds only the rest.

1. Every net of both netlists gets a simulation signature over the shared
   cut points (registers by name, macro outputs, ports, ``scan_enable`` held
   at 0): 512 random bits in dense and sparse blocks, so that wide decodes
   turn over too. A cone net whose signature equals that of a layout net,
   or its complement, is a candidate.
2. Each candidate that the walk from the registers reaches gets a SAT call
   on its two cones through the equivalence checker's solver
   (``SAT_SOLVE``). A counterexample becomes one more signature bit, and the
   walk is redone until every candidate left is proved. On this layout that
   took 15 rounds and 458 calls, and 190 layout nets were taken (41 of them
   complemented through a new inverter).
3. The layout's own logic for the changed registers would be swept, so its
   gates are reused where they can make a changed net. With the new
   registers' outputs held at one value, a changed net of the synthesis that
   equals such a layout gate's output keeps that gate, and the gate's
   inputs that equal changed nets under the same hold are moved to them. A
   changed net that is its old layout net joined with one cheap net of its
   cone (``and``, ``or``, either one inverted) gets one new gate. Each kept
   or joining gate is proved on its own, and a failed proof feeds its
   counterexample back into the search (3 rounds here). A layout net read by
   these gates is kept out of reach of every moved gate, so the proofs
   compose, and a moved input only reads nets of the changed net's own cone,
   so no loop forms.
4. Nets of the clock network, and the nets that steer its muxes and clock
   gates, are never taken. An earlier build took the inverted ``test_mode``
   net at the ``clk`` mux and failed sign-off's slew limit there (330.4 ps
   against 320 ps at SS).

The edit list then places, stitches and routes as before. The one change in
placement is that a layout cell which only drives a new cell counts for that
cell's position only where the cell meets nothing else. With every input's
driver counted, the chains of new cells from SECTOR_ENABLE spread towards
the drivers taken from the layout and the path into ``count_link`` missed
setup by 11.8 ps in the flow (a 12-level chain of new cells, 746 ps from
the new flip-flop's clock pin). Placed by the new cells and loads they meet,
the chain stays between the AXI port and the aligner, as in SE1.

Hold is repaired with ``routed_hold_margin`` (3 ps), only at the ends that
miss it. SE1 padded the ends that missed 5 ps.

Before and after
----------------

Cells counted by the own check (``make check_sector_enable``) against E3:

.. list-table::
   :header-rows: 1

   * - Figure
     - SE1
     - SE2
   * - logic gates added (copied, joining and kept-gate logic, inverters)
     - 784 (443 logic, 341 inverters)
     - 322 (226 logic, 96 inverters)
   * - flip-flops, scan_enable buffers added
     - 24, 2
     - 24, 2
   * - hold buffers added
     - 545
     - 33
   * - other repair buffers added
     - 3
     - 18
   * - cells added, removed, resized, moved
     - 1,358, 443, 9, 3
     - 399, 186, 34, 6 of 55,978
   * - layout gates kept with inputs moved
     -
     - 69
   * - design area (the router's report)
     - 32,872 um2
     - 32,834 um2
   * - setup at SS, ``func`` (flow, routed)
     - +2.7 ps
     - +1.9 ps
   * - hold at FF, every mode (flow, routed)
     - +4.6 ps
     - +2.9 ps
   * - SLVT share (own check)
     - 2.91%
     - 2.95% (1,464 of 49,619)
   * - clock-pin slew at SS, ``axi_clk`` against ``clk`` (own check)
     - 65.6 ps, +2.0 ps
     - 67.7 ps (a new flip-flop), +1.2 ps

The 322 gates miss the target of 200. What is left, counted from the edit
list by the changed registers that each gate feeds (a gate that feeds the
aligner counts there, then one that feeds the read data):

.. list-table::
   :header-rows: 1

   * - Registers fed
     - Gates
   * - ``count_link``, ``link_error_flag``, ``crossing_number``,
       ``crossing_loaded`` (aligner)
     - 175
   * - ``s_axi_rdata[11:0]`` (AXI read data)
     - 92
   * - ``sector_enable``, ``crossing_sectors`` (the new registers' data)
     - 41
   * - ``read_error``, ``write_error``, ``s2_read``, ``s2_vote``,
       ``stage_control``
     - 14

The aligner's load priority now reads ``event_theta & sector_enable``, so
the reference number and every per-sector compare behind it are new
functions. The layout's gates for them were built by another synthesis run
and group the terms differently, so few of them can be kept with moved
inputs. The read data of the 12 new register bits is folded by the patched
synthesis into the middle of the read multiplexer of the link counters, so
its new nets again have no layout counterpart. Getting to a few dozen gates
needs a patch built against the layout's own structure (the new term joined
once in front of the old multiplexer), which this method does not find: its
joins cover one gate, and the read multiplexer needs the decode of address 6
and the read strobe together.

Sign-off
--------

S18 is ``signoff run signoff/station_correlator_sector_enable.toml --only
slack,electrical,frozen,equiv`` on SE2 (8.5 minutes, ``-j 4``): all four
pass.

::

   PASS  frozen       6 of 6 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  electrical   19 of 19 items passed, 508 s
   PASS  slack        54 of 54 items passed, 509 s
   figures: period_ns=0.891 setup_slack_ns=0.009348 hold_slack_ns=2.5e-05

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, S14 (SE1)
     - Setup at SS, S18 (SE2)
     - Hold at FF, S14 (SE1)
     - Hold at FF, S18 (SE2)
   * - ``func``
     - +7.8 ps
     - +9.3 ps
     - +2.5 ps
     - +1.5 ps
   * - ``shift``
     - +843.9 ps
     - +843.7 ps
     - +2.5 ps
     - +1.5 ps
   * - ``capture``
     - +843.9 ps
     - +843.7 ps
     - +2.5 ps
     - +0.025 ps

The worst setup path runs from the ``bx_start`` port to the road-select
SRAM's write enable, and no path from SECTOR_ENABLE is among the worst. The worst hold end in ``capture`` is a staging word's write data
into a bank SRAM (``gen_word[2].word_data[18]`` to ``u_sram_b`` pin
``wd_in[82]`` of tile 5). The ECO does not touch that path, but the gates
swept from the old read multiplexer took load off a net on it, so it got
2.3 ps faster. The flow reads this end at +4.7 ps (+7.1 ps in E3), sign-off
at +0.025 ps. The gap is the one of H1 and is wider than the 3 ps margin
here. An earlier
build of SE2 that kept gates but took the clock mux net read this end at
-0.6 ps in sign-off, so this end passes by luck of placement, not by margin.

Checks
------

``make sector_enable_equivalence`` proves the routed netlist equal to the
patched RTL (exit 0, 14 s). ``make check_sector_enable`` passes and its fault
cases fail as they should (7 of 7). ``make sector_enable_scan_shift`` shifts
through all 16 chains (chain 7 of ``clk`` is 557 long and chain 9 of
``axi_clk`` is 384, as in SE1). ``make sector_enable_views`` and the
read-back check pass (19 of 19), and so do the SLVT check and the
clock-tree check at every corner and mode. The new fault cases of the search
(``make sector_enable_cones_faults``) fail on a missing solver, a solver
that exits 0, a claimed proof without its file, a solution without values
and a library without the function of ``AO32x1``, 6 of 6 with the as-built
case.

Run times on this machine: the search for equal nets and kept gates 42 s,
the ECO stage from the database to the final DEF and GDS about 2 minutes,
equivalence 14 s, the sign-off groups 8.5 minutes, the views 2.2 minutes.

Not run: the whole sign-off, the power and IR checks and the bench on the
routed netlist, so no power figure is given. The solver's proofs are taken
by its exit code and a proof file that exists; the proof file itself is not
checked. Of the 26 ends that the hold repair took on, up to 10 are ends that
E3 already left under 3 ps in the flow (9 or 10 in each FF mode), which met
sign-off's hold there.
