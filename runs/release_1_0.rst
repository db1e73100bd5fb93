Release 1.0
===========

Release 1.0 of the station correlator is commit ``63f80b9``. An earlier
version of this record said that the commit was tagged ``v1.0``; the
repository keeps no tags, only the branch, so a release is named by its
commit alone.
It is handed to chip integration with the views that ``make views`` (frozen
kit) and ``make eco_views`` (updated kit) write, as the integration notes
describe.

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
   * - Testbench, reference model and replay cases
     - ``tb/``, ``model/``, ``tests/cases/``
     - every test passes at BANKS_READ 8, 6 and 7
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - both modes
   * - Flow
     - ``flow/``, ``scripts/``, ``tools/``, ``Makefile``
     - synthesis to GDS, the ECO stage on the routed database
       (``flow/eco.tcl``) and the hand-off views; synthesis and layout
       pinned to 4 and 6 threads
   * - Kit-update scripts
     - ``scripts/kit_views.py``, ``eco/kit_update.tcl``
     - the update's views and the ECO on the frozen routed database
   * - Sign-off configurations
     - ``signoff/station_correlator.toml``,
       ``signoff/station_correlator_eco.toml``, with the locked limits and
       the common part
     - ``signoff/pending`` empty
   * - Run records
     - ``runs/``
     - from P1 to S8, and this release

Release runs
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a fresh clone of
commit ``63f80b9`` with an empty build folder. It built the kit views,
synthesis, the frozen layout to GDS with its views, the kit-update ECO with
its views, then ran the fourteen steps, so both sign-offs ran as ``signoff run
signoff/station_correlator.toml --release`` and ``signoff run
signoff/station_correlator_eco.toml --release``. The netlist and both final
DEFs came out bit for bit as in R5 and E2.

The whole run took 90 minutes 24 seconds::

   SIGNOFF PASS station_correlator: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults
   ok signoff_full (2469 s)
   ok check_clock_tree (30 s)
   ok check_slvt (2 s)
   ok scan_shift (4 s)             16 passed, 0 failed
   ok check_floorplan_built (10 s) 8 passed, 0 failed, 0 open
   ok area (2 s)
   ok hold_report (21 s)
   ok check_views (19 s)           12 passed, 0 failed
   SIGNOFF PASS station_correlator_eco: 30 passed; not applicable: antenna,
   rebuilt, levels, faults
   ok signoff_eco (2340 s)
   ok eco_check_clock_tree (30 s)
   ok eco_check_slvt (5 s)
   ok eco_scan_shift (5 s)         16 passed, 0 failed
   ok eco_check_views (19 s)       12 passed, 0 failed
   ok check_kit_update (4 s)
   14 passed, 0 failed

Both reports carry ``release: true`` and nothing not run. Under the release
bars nothing may be open, and both record checks passed 18 of 18 against the
figures of S7 and S8 in ``runs/signoff.csv``. These runs are S9 (frozen) and
S10 (ECO) in the table of runs.

Targets
-------

Every timing, power and IR figure rests on the typical-only SRAM views, so it
is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Frozen kit (S9)
     - Updated kit, after the ECO (S10)
   * - Setup at SS, ``func``
     - 891 ps
     - +13.0 ps, with the 40 ps claim-loop margin inside it
     - +8.5 ps, timed without the claim-loop margin
   * - Hold at FF, both modes
     - 0 ps slack
     - +1.3 ps
     - +1.2 ps
   * - Throughput and latency
     - 24 results per crossing, fixed, at most 9 cycles
     - 24, 8 cycles
     - 24, 8 cycles
   * - Die area
     - at most 57,600 um2, about 2:1
     - 337.12 x 170.64 um, 57,526.5 um2
     - unchanged
   * - Cells
     - at most 100,000
     - 46,286 placed without taps and fill, 6,773 um2
     - 46,286, 6,774 um2
   * - Clock-pin slew at TT
     - 60 ps
     - 35.5 ps
     - 37.6 ps
   * - Static IR drop
     - 3% per rail
     - 1.68%
     - 1.68%
   * - Power at TT on the workload
     - SRAMs at most 4 and 1 mW each
     - 130.5 mW, 122.8 mW in the SRAMs
     - 130.6 mW
   * - Routing, DRC, LVS, equivalence, scan
     - signals on M1 to M7; clean; 16 chains within the plan's bounds
     - pass; own floorplan and scan checks pass
     - pass; frozen ports, pins, outline and clock tree; no banned cell, no
       macro moved, 17 of 52,858 cells moved

Open
----

``signoff/pending`` is empty. The known weaknesses, with figures and causes,
stand in the README: the flow's own extraction differs from sign-off's by up
to 4.3 ps on setup and 1.7 ps on hold (hold met by +1.3 ps and +1.2 ps), the
aligner's gated link words keep 2,721 hold buffers because their clock
arrives about 21 ps after the mean, and the timing models cover the
functional mode only, with no constraints for a scan capture cycle.

After the release commit, one line of the integration notes was taken out (Limits of the
views): it named 16 dead buffers in the netlist that the stitch stage has
removed since commit ``94c4a88``. The released netlist view does not hold
them.
