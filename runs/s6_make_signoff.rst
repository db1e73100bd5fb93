S6: make signoff from a clean checkout
======================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``4a2360e`` with an
empty build folder. It built the kit views, synthesis, the frozen layout to
GDS with its hand-off views, the kit-update ECO with its views, then ran the
eleven steps, in 75.7 minutes::

   ok signoff_full (2253 s)
   ok check_clock_tree (25 s)
   ok check_slvt (2 s)
   ok scan_shift (2 s)          16 passed, 0 failed
   ok check_floorplan_built (6 s)   7 passed, 0 failed, 1 open
   ok area (2 s)
   ok signoff_eco (1897 s)
   ok eco_check_clock_tree (20 s)
   ok eco_check_slvt (3 s)
   ok eco_scan_shift (2 s)      16 passed, 0 failed
   ok check_kit_update (3 s)
   11 passed, 0 failed

The two sign-offs::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS station_correlator: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults

   PASS  record       18 of 18 items passed
   SIGNOFF PASS station_correlator_eco: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

Both record checks passed, so the rebuilt layouts give the figures of S4 and
S5 in ``runs/signoff.csv`` within 2%; the flow reproduces its results from the
committed files. The one open item is the scan balance of the floorplan
check (31.9% against 10%), which the check reports as open because
``signoff/pending`` lists it.
