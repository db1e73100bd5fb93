A3: SRAMs out of the port budgets' registers in the router's sessions
=====================================================================

``make flow_slacks`` against S48 failed in ``func`` on SE12: 17 of
sign-off's worst 100 hold ends at FF were more than 1 ps apart, the largest
+2.70 ps at ``u_aligner.g_sector[10].g_buffer[1].theta_word[89]`` (record
``a2_layouts_mended.rst``). One change of the flow mends the cause, and make
rebuilt all three layouts from the sources of commit ``9429fd0``: the frozen
layout R21, the kit-update ECO E14 on it and the sector-enable ECO SE13 on
E14. Their DEFs and netlists are byte for byte those that the sources before
the mend build (R20, E13 and SE12's flow, built again below), so no ECO
script or metal change was needed and none was set aside.

Cause
-----

The constraints take each clock's port budgets from sign-off's helper
``at_mean_arrival``. In the router's sessions it gathers a clock's registers
with ``all_registers`` and leaves out a cell whose ``is_macro`` property is
set; in sign-off's timer it leaves out the cells whose LEF class is BLOCK.
The kit's SRAM Liberty views carry no ``is_macro_cell``, so in the router the
18 SRAM clock pins counted among the registers, in the mean and as
candidates for the reference. At FF on SE12 the clock pin of
``g_tile[7].u_tile.u_sram_b.u_ram`` lay 0.02 ps from that mean and became the
reference of every ``clk`` port budget in the flow, where sign-off takes
``u_aligner.event_theta_number[9][0]``; its early arrival is 2.2 ps later,
so the flow launched the input data later and read more hold slack.

Mend
----

Commit ``9429fd0``:

- ``scripts/kit_views.py`` writes the flow's run-time copies of the two SRAM
  views with ``is_macro_cell : true;`` in the cell group, and stops where a
  view has no such cell group or already has the flag. Sign-off reads the
  kit's own Liberty views and is unchanged.
- ``flow/settings.tcl``: ``read_libraries`` and ``read_corner_libraries``,
  through which every session of the flow, of both ECOs and of the own
  checks that time with the constraints reads its libraries, stop with "no
  macro flag on the Liberty cell" unless every Liberty cell of the two SRAM
  masters reads ``is_macro`` 1.
- ``scripts/hold_classes.tcl`` (``make hold_report``), which reads its
  libraries itself, makes the same stop (commit ``ae2ef21``); ``make
  hold_report`` on R21 then gave 2,430 hold buffers in each of its six runs,
  as O8.
- ``tests/place_global_bad.sh`` has a fifth fault case, ``unflagged_sram``:
  global placement with kit views whose bank SRAM view is the kit's own must
  stop with that message.

A scratch script in the router (not in the tree), with one corner loaded,
R21's routed database and SPEF and the ``func`` constraints read after them,
printed the registers that the helper gathers and the reference it takes:

::

   SS clk      8,186 pins, 0 SRAMs, mean 366.58 ps, reference u_aligner.phi_second_valid[8][1]
   SS axi_clk    372 pins, 0 SRAMs, mean 422.92 ps, reference u_axi_port.u_staging.gen_word[5].word_data[30]
   FF clk      8,186 pins, 0 SRAMs, mean 224.41 ps, reference u_aligner.event_theta_number[11][1]
   FF axi_clk    372 pins, 0 SRAMs, mean 251.56 ps, reference u_axi_port.u_staging.gen_word[5].word_data[3]

Layouts
-------

``make gds`` (11 minutes, synthesis included), ``make kit_update`` (5
minutes) and ``make sector_enable_gds`` (4 minutes) built R21, E14 and SE13
from the sources of ``9429fd0``, and ``make views eco_views
sector_enable_views`` their hand-off views. The same three targets in a
clean clone of ``2a00dde`` (the sources before the mend) on the same
machine, into a build folder of its own, gave the same synthesis netlist,
final DEF and final netlist byte for byte in all three configurations; the
extracted SPEFs differ only in their date line, and KLayout's layout
comparison finds the GDS files alike. The mend therefore changed what the
flow reads, not what it built. From the figures, not from a trace of the
repairs: sign-off's worst hold in ``func`` at FF on SE12 was +1.36 ps (S48),
above the last hold repair's 1 ps margin, so the higher readings of the
flow under the SRAM reference left out no buffer that sign-off's timing
needed.

Sign-off
--------

S49 is ``make signoff_full THREADS=8 SIGNOFF_ARGS=--record`` on R21 at
commit ``9429fd0``: SIGNOFF PASS, 28 checks passed, 36 minutes. S50 is
``make signoff_eco THREADS=10 SIGNOFF_ARGS=--record`` on E14: SIGNOFF PASS,
29 checks passed, 36 minutes. S51 is ``make signoff_sector_enable THREADS=8
SIGNOFF_ARGS=--record`` on SE13: SIGNOFF PASS, 29 checks passed, 36 minutes. Each record left
``runs/signoff.csv`` as S46, S47 and S48 had written it: every recorded
figure is the same.

::

   S49  figures: ... cell_area_um2=6329.6 ... power_mw=130.17 period_ns=0.891
        setup_slack_ns=0.003657 hold_slack_ns=0.000472 ...
        SIGNOFF PASS station_correlator: 28 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults, record
   S50  figures: ... cell_area_um2=6332.1 ... power_mw=130.3 period_ns=0.891
        setup_slack_ns=0.010431 hold_slack_ns=0.000874 ...
        SIGNOFF PASS station_correlator_eco: 29 passed; not applicable:
        antenna, rebuilt, levels, faults, record
   S51  figures: ... synth_cells=29746 ... cell_area_um2=6353.1 ... power_mw=130.34
        period_ns=0.891 setup_slack_ns=0.006932 hold_slack_ns=0.00108 ...
        SIGNOFF PASS station_correlator_sector_enable: 29 passed; not
        applicable: antenna, rebuilt, levels, faults, record

``make flow_slacks`` against each sign-off (``LAYOUT_DIR`` and the kit
variant of the configuration, no claim-loop margin on the ECOs):

::

   R21 / S49  func    0 of 100 over 1.0 ps, largest +0.71 ps at u_road_select.u_sram.u_ram/wd_in[30] (flow 3.86, sign-off 3.14)
              shift   0 of 100, largest +0.08 ps at u_aligner.s3_fresh_mask[47]/SI (flow 0.55, sign-off 0.47)
              capture 0 of 100, largest +0.08 ps (as shift)
   E14 / S50  func    0 of 100, largest +0.45 ps at u_aligner.g_sector[6].g_buffer[1].theta_word[71]/D (flow 3.59, sign-off 3.13)
              shift   0 of 100, largest +0.12 ps at u_aligner.s3_fresh_mask[47]/SI (flow 2.26, sign-off 2.14)
              capture 0 of 100, largest +0.12 ps (as shift)
   SE13 / S51 func    0 of 100, largest +0.49 ps at u_aligner.g_sector[10].g_buffer[1].theta_word[89]/D (flow 3.89, sign-off 3.40)
              shift   0 of 100, largest +0.18 ps at u_aligner.s3_fresh_mask[47]/SI (flow 2.48, sign-off 2.31)
              capture 0 of 100, largest +0.18 ps (as shift)

Against S48 the same end read 6.09 ps in the flow. The scratch script above
on SE13 at FF: ``clk`` 8,198 pins, 0 SRAMs, mean 229.82 ps, reference
``u_aligner.event_theta_number[9][0]``, the register that sign-off's timing
takes; ``axi_clk`` 384 pins, 0 SRAMs, reference
``u_axi_port.u_staging.gen_word[5].word_data[3]``. The ``flow_slacks`` row
leaves ``signoff/pending``, which is then empty and removed.

Own checks and CI
-----------------

O8 is ``bash scripts/run_steps.sh`` with the 27 own checks of ``make
signoff`` besides its sign-offs, with the sector-enable ECO's fault cases,
on R21, E14 and SE13 at commit ``9429fd0``: 27 of 27 pass in 8 minutes,
beside S50. Every figure that O7 gave is the same: SLVT 6.43% / 6.43% /
6.48%; clock-pin slew at SS 62.0 / 66.4 / 73.4 ps; the latest SRAM 13.0 /
11.7 / 12.3 ps before the ``clk`` register mean at SS; ``scan_enable``'s
8,672 / 8,672 / 8,696 loads timed, hold at FF +37.0 / +41.6 / +39.6 ps; 16
of 16 chains shifted on each routed netlist; the kit update moved or removed
26 of 47,884 cells; the sector-enable ECO added 24 flip-flops, 131 logic
gates, 50 inverters, 2 ``scan_enable`` buffers, 4 hold buffers and 1 repair
buffer (181 gates against at most 200).

C9 is ``.ci/run`` with an empty HOME in a clean clone of commit
``9429fd0``: 24 of 24 steps pass in 8 minutes (469 s) beside S51, among them
the global placement's five fault cases with ``unflagged_sram``.
C10 is the same in a clean clone of commit ``ae2ef21``: 24 of 24 steps pass
in 8 minutes (468 s) with nothing else running.
