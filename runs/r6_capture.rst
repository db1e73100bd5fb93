R6, E3, S11 and S12: the capture cycle timed, the layouts rebuilt for its hold
===============================================================================

Release 1.0 timed ``func`` and ``shift`` only. The capture cycle of scan test
(``test_mode`` 1, ``scan_enable`` 0, ``scan_clk`` at 10 ns through both clock
muxes) was neither constrained nor checked. ``constraints/capture.sdc`` now
gives it, with the shift mode's 3 ns port budgets, and both configurations
time it at every corner.

Miss on the released layout
---------------------------

Sign-off's slack check on the layout of R5 (``signoff run
signoff/station_correlator.toml --only slack,electrical,crossings,...``) passed
``func`` and ``shift`` and failed hold in ``capture``:

::

   fail hold/capture/SS: -0.059078 ns, u_axi_port.u_staging.gen_word[4].word_data[14]$_DFFE_PP_/QN
        to g_tile[0].u_tile.u_sram_a.u_ram/wd_in[142]; 136 of 21510 endpoints miss
   fail hold/capture/TT: -0.066185 ns, same path; 381 of 21510 endpoints miss
   fail hold/capture/FF: -0.072092 ns, same path; 802 of 21510 endpoints miss

Every failing end is a write-data pin of a bank SRAM, fed from the staging
register. The staging word is launched at 170 ps behind its clock gate, and
reaches the pin at 218 ps through one inverter, while the SRAM's clock pin
sees the edge at 230 ps and its view asks 55 ps of hold (with the 10% derate
of the typical-only view). In ``func`` the constraints drop this check,
because the AXI port takes no STAGING write while an access is outstanding
(assertion ``staging_still_after_write``), and in ``shift`` the wrappers hold
the SRAM enables low. Neither holds in a capture cycle, where the scanned-in
state can change the staging register and write an SRAM at the same edge, so
``capture.sdc`` keeps the check.

Fix
---

The flow timed ``shift`` beside ``func`` behind the tree, so every hold repair
covered both. It now reads the capture constraints as a third mode at the
same places (``flow/settings.tcl``, the tree stage and the ECO stages), so
every hold repair covers all three. The clock muxes' inferred gating checks
are turned off in both test modes, as they were for ``shift``. Synthesis and
the stages up to detailed placement rebuilt bit for bit; from the clock-tree
stage on the layout changed. R6 is the frozen layout rebuilt so (commit
``32085cd``), and E3 the kit-update ECO on it. A cheaper fix would hold the
SRAM write enables low in ``test_mode``, but that changes the frozen RTL and
what the specification says a capture cycle does, so it was not taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 / E2 (release 1.0)
     - R6 / E3
   * - cells without fill, routed (``make area``)
     - 52,858
     - 55,978
   * - hold buffers (``make hold_report``)
     - 7,555, 602.8 um2
     - 10,052, 825.7 um2
   * - of them on SRAM pins
     - 88
     - 1,360
   * - utilization, routed
     - 58.8%
     - 59.3%
   * - kit-update ECO: cells replaced, resized, moved
     - 27, 1, 17
     - 27, 11, 21
   * - setup at SS, ``func`` (sign-off)
     - +13.0 ps (S7), +8.5 ps (S8)
     - +19.9 ps (S11), +12.3 ps (S12)
   * - hold at FF, worst mode (sign-off)
     - +1.3 ps (S7), +1.2 ps (S8)
     - +0.5 ps (S11), +1.5 ps (S12), in every mode
   * - power at TT (sign-off, estimate)
     - 130.5 mW (S7)
     - 130.5 mW (S11), 130.7 mW (S12)

Sign-off
--------

S11 is the whole sign-off of the frozen configuration with ``--record`` on
R6, run from the working tree at commit ``32085cd`` with ``-j 4``: SIGNOFF
PASS, 28 checks, in 98.8 minutes (the constraint audit of three modes took
most of it, beside other runs on the machine). Its figures by mode, from
sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold FF
   * - ``func``
     - +19.9 ps (with the 40 ps claim-loop margin)
     - +0.5 ps
   * - ``shift``
     - +844.0 ps
     - +0.5 ps
   * - ``capture``
     - +844.0 ps
     - +0.5 ps

The test modes' worst setup is the reset pins' bound of one functional
cycle. The crossings check passes in ``capture`` with the reset pins'
entry of that mode (design review R19). Hold is met by sign-off's
parasitics, not the flow's; the flow's own extraction reads the capture
write-data ends up to 3.5 ps better than sign-off does, which the routed
hold margin of 3 ps covers only just.

S12 is the whole sign-off of the kit-update configuration with ``--record``
on E3, with ``-j 8``: SIGNOFF PASS, 29 checks, in 41 minutes. Setup at SS in
``func`` is +12.3 ps without the claim-loop margin, hold at FF +1.5 ps in
every mode, and the test modes' setup +843.7 ps. Sign-off's frozen check
against R6 passes (0 cells added, 38 resized, the 27 replaced majority cells
among them, 21 moved), and equivalence with the frozen synthesis is proved.
Static IR drop is 1.68% on ``VDD`` and 1.43% on ``VSS``, clock-pin slew at TT
39.0 ps, and power at TT 130.7 mW (estimate).

Not run on R6 and E3 here: ``make signoff`` from a clean checkout, which is
the release run.
