F1: function checks of sign-off
===============================

``signoff run signoff/station_correlator.toml --only
lock,design,bench,coverage,mutants`` on commit ``b48ec13`` passed every item,
with two mutants surviving inside the bar::

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 26 (all): rtl/sc_bank_tile.sv:173:
               g_tile[7].u_tile.winner_clear[0] stuck at 0
         note: survivor 99 (control): rtl/sc_axi_port.sv:284:
               u_axi_port.hit_staging stuck at 1 in 'register_write & hit_staging'
   figures: bench_results_per_crossing=24 bench_latency_cycles=8

Survivor 26 clears nothing at position 0 of station 0 for bank 7's winner.
No run made a bank-7 winner use that position and then showed its second
candidate the result. Survivor 99 lets a write to any register also write a
STAGING word. No run wrote another register between loading STAGING and
committing it.

The bench gained the ``claim_sweep`` run, in which each bank claims 21
patterns that together cover all 63 positions and every second candidate's
result depends on one cleared position, and the ``tables`` run now writes
ROAD_ADDR, CONTROL, COMMAND, read-only and unmapped registers between STAGING
and the commit. On commit ``264078f``:

.. list-table::
   :header-rows: 1

   * - Check
     - b48ec13
     - 264078f
   * - bench runs
     - 9, all pass
     - 10, all pass
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 20 of 20
   * - line and branch coverage
     - 100%, 99.4%
     - 100%, 99.4%

Not covered by any run: BANKS_READ of 6 and 7, because the bench may not
override parameters, and gate-level simulation, which needs the final
netlist.
