Release 1.1
===========

Release 1.1 of the station correlator is commit ``423bffa``. It adds the
SECTOR_ENABLE register by a functional ECO on the kit-update layout, times
the scan capture cycle as a third mode in every configuration, and hands off
a timing model for each mode and corner. Like release 1.0, it is named by
its commit; the repository keeps no tags.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - State
   * - RTL
     - ``rtl/``
     - frozen at commit ``09489a3``, unchanged since
   * - Sector-enable change
     - ``eco/sector_enable/`` (RTL, model and testbench patches),
       ``eco/sector_enable.mk``, ``eco/sector_enable.tcl``
     - applied by make to copies under ``build/``; 12 testbench runs,
       coverage 100% of lines and 99.4% of branches on the patched RTL
   * - Testbench, reference model and replay cases
     - ``tb/``, ``model/``, ``tests/cases/``
     - every test passes at BANKS_READ 8, 6 and 7
   * - Constraints
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``
     - three modes, each timed at SS, TT and FF
   * - Flow
     - ``flow/``, ``scripts/``, ``tools/``, ``Makefile``
     - synthesis to GDS with hold repaired in all three modes, the ECO
       stage, the hand-off views with one timing model a mode and corner;
       synthesis and layout pinned to 4 and 6 threads
   * - ECOs
     - ``eco/kit_update.tcl``, ``eco/sector_enable.tcl``
     - the kit update on the frozen routed database, and the sector enable
       on the kit-update routed database, both under the updated kit
   * - Sign-off configurations
     - ``signoff/station_correlator.toml``, ``_eco.toml``,
       ``_sector_enable.toml``, with the locked limits and the common part
     - ``signoff/pending`` empty
   * - Run records
     - ``runs/``
     - from P1 to S17, and this release

Release runs
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a fresh clone of
commit ``423bffa`` with an empty build folder. A first attempt gave sign-off
``--release --record`` together; the build and every own check passed in it,
but each of the three sign-offs stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``. The
record had been written already, by S11, S12 and S14 on the same layouts, so
the release was run again with ``--release`` alone.

The first attempt rebuilt the kit views, both syntheses and the three
layouts with their views in 14 minutes. Both netlists and the final DEFs of
R6, E3 and SE1 came out bit for bit as signed off (SHA-1 ``690b4323``,
``1010929e``, ``0facc31c``, ``ac21b04a``, ``b1155aeb``), and the 18 own
checks passed. The second run found everything built and ran the 21 steps
at ``-j 8`` in 145 minutes:

::

   SIGNOFF PASS station_correlator: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults
   ok signoff_full (2702 s)
   ... 8 own checks of the frozen layout, each ok
   SIGNOFF PASS station_correlator_eco: 30 passed; not applicable: antenna,
   rebuilt, levels, faults
   ok signoff_eco (2855 s)
   ... 5 own checks of the kit-update layout, each ok
   SIGNOFF PASS station_correlator_sector_enable: 30 passed; not applicable:
   antenna, rebuilt, levels, faults
   ok signoff_sector_enable (2873 s)
   ok sector_enable_check_clock_tree (36 s)
   ok sector_enable_check_slvt (5 s)
   ok sector_enable_scan_shift (5 s)     16 passed, 0 failed
   ok sector_enable_check_views (25 s)   19 passed, 0 failed
   ok check_sector_enable (5 s)
   ok sector_enable_equivalence (12 s)
   21 passed, 0 failed

All three reports carry ``release: true`` and nothing not run, and under the
release bars nothing may be open. The record checks of all three runs passed
18 of 18 against ``runs/signoff.csv``, and every figure of the three runs
equals that of S11, S12 and S14 to the digits given here. These runs are S15
(frozen), S16 (kit-update ECO) and S17 (sector-enable ECO) in the table of
runs.

Targets
-------

Every timing, power and IR figure rests on the typical-only SRAM views, so it
is an estimate. Hold is given as sign-off's parasitics read it.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Frozen design (S15)
     - Kit-update ECO (S16)
     - Sector-enable ECO (S17)
   * - Setup at SS, ``func``
     - 891 ps
     - +19.9 ps, with the 40 ps claim-loop margin inside it
     - +12.3 ps, timed without the claim-loop margin
     - +7.8 ps, timed without the claim-loop margin
   * - Hold at FF, ``func``, ``shift`` and ``capture``
     - 0 ps slack
     - +0.5 ps
     - +1.5 ps
     - +2.5 ps
   * - Capture cycle: ``scan_clk`` 10 ns, test ports 3 ns
     - met, crossings pass
     - setup +844.0 ps, crossings pass
     - +843.7 ps, crossings pass
     - setup +843.9 ps, crossings pass
   * - Throughput and latency
     - 24 results per crossing, fixed, at most 9 cycles
     - 24, 8 cycles
     - 24, 8 cycles
     - 24 with every sector enabled, 8 cycles
   * - Die area
     - at most 57,600 um2, about 2:1
     - 337.12 x 170.64 um, 57,526.5 um2
     - unchanged
     - unchanged
   * - Cells
     - at most 100,000
     - 55,978 without fill, 7,015.9 um2
     - 55,978, 7,017.3 um2
     - 56,893, 7,080.8 um2
   * - Clock-pin slew at TT
     - 60 ps
     - 36.8 ps
     - 39.0 ps
     - 47.1 ps
   * - Static IR drop
     - 3% per rail
     - 1.68%
     - 1.68%
     - 1.68%
   * - Power at TT on the workload
     - SRAMs at most 4 and 1 mW each
     - 130.5 mW, 122.8 mW in the SRAMs
     - 130.7 mW, 122.8 mW in the SRAMs
     - 130.7 mW, 122.8 mW in the SRAMs
   * - Routing, DRC, LVS, equivalence, scan
     - signals on M1 to M7; clean; 16 chains within the plan's bounds
     - pass; own floorplan and scan checks pass
     - pass; 27 majority cells replaced, 0 left; no macro and 21 cells moved;
       equivalent to the frozen synthesis
     - pass; no macro, no pin and 3 cells moved, no banned cell; clock tree
       changed only by the 24 new flip-flops; equivalent to the patched
       synthesis and, by ``make sector_enable_equivalence``, to the patched
       RTL

The sector-enable ECO
---------------------

The before and after of the functional ECO, from E3 to SE1, with the frozen
layout for reference. Cell counts are without fill, from ``make area`` and
the ECO's own check; slack, hold, power and utilization come from the
release sign-offs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6, frozen (S15)
     - E3, before (S16)
     - SE1, after (S17)
   * - cells without fill
     - 55,978
     - 55,978
     - 56,893
   * - cells added, removed, resized, moved
     -
     - 0, 0, 38 (27 majority cells among them), 21
     - 1,358, 443, 9, 3 of 55,978 (0.01%)
   * - of the added: cone gates, flip-flops, scan_enable buffers, slew
       repair, hold buffers
     -
     -
     - 784, 24, 2, 3, 545
   * - hold buffers
     - 10,052
     - 10,052
     - 10,594
   * - setup at SS, ``func``
     - +19.9 ps (with the claim-loop margin)
     - +12.3 ps
     - +7.8 ps
   * - hold at FF, worst mode
     - +0.5 ps
     - +1.5 ps
     - +2.5 ps
   * - power at TT (estimate)
     - 130.5 mW
     - 130.7 mW
     - 130.7 mW
   * - cell area, sign-off
     - 7,015.9 um2
     - 7,017.3 um2
     - 7,080.8 um2
   * - utilization, routed
     - 59.3%
     - 59.3%
     - 59.4%
   * - scan chains
     - ``clk`` 545 or 546, ``axi_clk`` 372
     - as R6
     - ``clk`` 545 to 557, ``axi_clk`` 384

Open
----

``signoff/pending`` is empty. The known weaknesses, with figures and causes,
stand in the README. The tightest is hold at FF, met by +0.5 ps in the
frozen layout on the capture cycle's SRAM ends; H1 shows why the flow's own
figure for those ends, +3.0 ps, is higher.
