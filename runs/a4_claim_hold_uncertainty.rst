A4: hold uncertainty at the claim loop's endpoints
==================================================

The kit's rule that a clock uncertainty set on pins gives both ``-setup``
and ``-hold``, which the sign-off command of this machine does not apply, was
broken in the ``func`` constraints of commit ``418be97`` at 583 clock pins:
the live mask's and the bank tiles' winner registers, which carry the
claim-loop margin (``station_correlator:sdc:uncertainty/func`` and
``station_correlator_sector_enable:sdc:uncertainty/func``; the kit-update
configuration reads the same constraints). Commit ``201960c`` gives those
pins ``-hold 8`` beside their setup figure, and make rebuilt all three
layouts from its sources: the frozen layout R22, the kit-update ECO E15 on it
and the sector-enable ECO SE14 on E15.

What the two timers read
------------------------

A two-flop case (scratch, not in the tree) with 25 ps of setup and 8 ps of
hold uncertainty on the clock and 65 ps of setup uncertainty set on the
capturing flop's clock pin, timed at FF with propagated clocks:

::

   sign-off's timer   hold uncertainty at the pin 0 ps (slack 21.72 ps; 13.72 ps without the pin's setting)
   the router         hold uncertainty at the pin 8 ps (slack 13.72 ps)

With ``-hold 8`` also set on the pin, both read 8 ps and 13.72 ps. Under the
constraints before ``201960c`` sign-off therefore timed hold at the 583
registers with no uncertainty, while the flow's hold repair, in the router,
allowed the 8 ps there.

Layouts
-------

``make gds``, ``make kit_update`` and ``make sector_enable_gds`` built R22,
E15 and SE14 from the sources of ``201960c``, and ``make views eco_views
sector_enable_views`` their hand-off views. The same three targets in a clean
clone of ``418be97`` (the sources of R21, E14 and SE13) on the same machine,
into a build folder of its own, gave the same synthesis netlist, the same
DEF of every stage of the frozen flow, and the same final DEF and final
netlist in all three configurations, byte for byte; the extracted SPEFs
differ only in their date line, and KLayout's layout comparison finds the
GDS files alike. The hand-off constraints of ``func`` now hold 583
``-setup`` and 583 ``-hold`` settings on pins.

A scratch script in the router (not in the tree), with R22's routed database
and SPEF at FF and the ``func`` constraints, read the worst hold among the
data and scan inputs of the 583 registers: +1.73 ps at
``g_tile[7].u_tile.winner_count[0]$_DFF_P_/SI``, with 8 ps of uncertainty,
under the constraints of ``418be97`` as under those of ``201960c``; 3 of the
1,166 timed inputs read under 8 ps.

Sign-off
--------

S52 is ``make signoff_full THREADS=8 SIGNOFF_ARGS=--record`` on R22 at
commit ``201960c``: SIGNOFF PASS, 28 checks passed, 39 minutes, beside O9
for its first 8 minutes. Its timing at FF in ``func`` reads +1.74 ps at
``g_tile[7].u_tile.winner_count[0]$_DFF_P_/SI``, the worst hold end among
the 583 registers, and its constraints as read hold 585 hold and 585 setup
uncertainty settings (two clocks and 583 pins). The record left
``runs/signoff.csv`` as S49 had written it: every recorded figure is the
same.

::

   S52  figures: ... synth_cells=30408 ... cell_area_um2=6329.6 ... power_mw=130.17
        period_ns=0.891 setup_slack_ns=0.003657 hold_slack_ns=0.000472 ...
        SIGNOFF PASS station_correlator: 28 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults, record

S53 is ``make signoff_eco THREADS=10 SIGNOFF_ARGS=--record`` on E15:
SIGNOFF PASS, 29 checks passed, 40 minutes; the worst hold end among the 583
registers reads +1.86 ps at FF in ``func`` (the same input), with 585 hold
and 585 setup uncertainty settings. S54 is ``make signoff_sector_enable
THREADS=8 SIGNOFF_ARGS=--record`` on SE14: SIGNOFF PASS, 29 checks passed,
44 minutes, beside C11; the same end reads +1.86 ps, with 585 and 585
settings. Both records left ``runs/signoff.csv`` as S50 and S51 had written
it.

::

   S53  figures: ... cell_area_um2=6332.1 ... power_mw=130.3 period_ns=0.891
        setup_slack_ns=0.010431 hold_slack_ns=0.000874 ...
        SIGNOFF PASS station_correlator_eco: 29 passed; not applicable:
        antenna, rebuilt, levels, faults, record
   S54  figures: ... synth_cells=29746 ... cell_area_um2=6353.1 ... power_mw=130.34
        period_ns=0.891 setup_slack_ns=0.006932 hold_slack_ns=0.00108 ...
        SIGNOFF PASS station_correlator_sector_enable: 29 passed; not
        applicable: antenna, rebuilt, levels, faults, record

``make flow_slacks`` against each sign-off (``LAYOUT_DIR`` and the kit
variant of the configuration, no claim-loop margin on the ECOs, one
thread):

::

   R22 / S52  func    0 of 100 over 1.0 ps, largest +0.71 ps at u_road_select.u_sram.u_ram/wd_in[30] (flow 3.86, sign-off 3.14)
              shift   0 of 100, largest +0.08 ps at u_aligner.s3_fresh_mask[47]/SI (flow 0.55, sign-off 0.47)
              capture 0 of 100, largest +0.08 ps (as shift)
   E15 / S53  func    0 of 100, largest +0.45 ps at u_aligner.g_sector[6].g_buffer[1].theta_word[71]/D (flow 3.59, sign-off 3.13)
              shift   0 of 100, largest +0.12 ps at u_aligner.s3_fresh_mask[47]/SI (flow 2.26, sign-off 2.14)
              capture 0 of 100, largest +0.12 ps (as shift)
   SE14 / S54 func    0 of 100, largest +0.49 ps at u_aligner.g_sector[10].g_buffer[1].theta_word[89]/D (flow 3.89, sign-off 3.40)
              shift   0 of 100, largest +0.18 ps at u_aligner.s3_fresh_mask[47]/SI (flow 2.48, sign-off 2.31)
              capture 0 of 100, largest +0.18 ps (as shift)

No end of the rule's finding is left unmet, so nothing goes to the known
weaknesses or to ``signoff/pending``.

Own checks and CI
-----------------

O9 is ``bash scripts/run_steps.sh`` with the 27 own checks of ``make
signoff`` besides its sign-offs, with the sector-enable ECO's fault cases,
on R22, E15 and SE14 at commit ``201960c``: 27 of 27 pass in 8 minutes,
beside S52. Every figure that O8 gave is the same, among them SLVT 6.43% /
6.43% / 6.48%, the latest SRAM 13.0 / 11.7 / 12.3 ps before the ``clk``
register mean at SS, ``scan_enable``'s 8,672 / 8,672 / 8,696 loads timed
and 2,430 hold buffers in each of the hold report's six runs.

``make port_register_groups`` on R22 gives the receive registers of ``clk``
21.3 ps before the register mean at SS and 10.1 ps before it at FF, as on
R21.

C11 is ``.ci/run`` with an empty HOME in a clean clone of commit
``201960c``: 24 of 24 steps pass in 10 minutes (618 s), beside S54.
