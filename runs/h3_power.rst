H3, Q0 to Q5: power at TT of the rebuilt layouts
=================================================

The rebuilt frozen layout R12 draws 131.4 mW at TT on the simulated workload
(S22), 0.9 mW more than release 1.1's R6 (130.5 mW, S15), against the target
of less. This record gives the cause and the attempts to remove it. Every
figure includes the SRAMs' typical-only views, so it is an estimate.

Cause
-----

Q0 ran sign-off's power check alone (``signoff run
signoff/station_correlator.toml --only power``) on R6 in a clone of commit
``423bffa``: 130.52 mW, as S15. Its per-instance table and S22's, summed by
kind of cell:

.. list-table::
   :header-rows: 1

   * - Kind
     - R6: cells, mW
     - R12: cells, mW
     - Change (mW)
   * - SRAMs
     - 18, 56.78
     - 18, 56.77
     - -0.00
   * - clock-tree buffers
     - 727, 2.55
     - 794, 3.49
     - +0.94
   * - flip-flops
     - 8,558, 3.59
     - 8,558, 3.58
     - -0.01
   * - hold buffers
     - 10,052, 0.058
     - 3,114, 0.038
     - -0.02
   * - other buffers and logic
     - 1.52
     - 1.47
     - -0.04
   * - total of the table
     - 64.52
     - 65.40
     - +0.87

(The table's SRAM figures are Liberty's alone; the check adds the SRAMs'
stated power on top, the same in both.) The whole difference is in the clock
tree. Hold buffers sit on data nets with little activity, so removing 6,938
of them saved 0.02 mW.

Walking each tree from its port on the routed databases (a probe over the
netlist, outside the flow):

- ``clk`` buffers that no clock gate follows: 197 in R6, 376 in R12; those
  behind the clock gates: 508 and 325. The free-running ones switch every
  cycle, the gated ones rarely.
- The 1,914 free-running ``clk`` flip-flops hang on 57 leaf buffers in R6
  (33.6 a leaf) and on 275 in R12 (7.0 a leaf); ``axi_clk``'s 116 on 11 and
  48.
- The tree in R12 has one level more on the free-running side.

The receive registers' lead (specification, Clock tree, power and test) is
given to the tree builder as latency targets on each register's clock pin
(receive, output and rest groups, and the staging register). It builds them
by splitting leaves by target and by moving delay from the gated branches,
where the link-word receive registers sit, to the free-running rest. That
costs the 0.94 mW.

Attempts
--------

Each attempt ran the tree stage (``flow/cts.tcl`` in a scratch copy) from
R12's placement at 2 threads, and was judged by the clock network's power
from ``report_power`` at TT on placement estimates (clocks at their period,
other nets at the default activity), by the hold buffers that the stage's
repair inserted, and by the mean clock arrival of each register group at SS
and FF on placement estimates. On this measure R6's own tree stage gives
3.09 mW and R12's 3.64 mW, so the target is below about 3.09 mW with the
hold-buffer count of R12 kept (2,373 at this stage, 3,114 when routed).

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Clock network (mW)
     - Hold buffers at the tree stage
     - Result
   * - Q0
     - R12's flow again
     - 3.64 (794 buffers)
     - 2,373
     - receive registers 67 ps before the rest at SS, 42 ps at FF
   * - (reference)
     - no latency targets at all, so no lead
     - 2.81 (692 buffers)
     - 5,007
     - the job asks for the lead; shown for its cost alone
   * - Q1
     - larger sink clusters (30 sinks, 100 um across)
     - 3.72 (1,019 buffers)
     - 2,154
     - more leaves, not fewer
   * - Q2
     - the same lead with targets on fewer pins: receive pins left unset,
       or the rest unset and negative targets on the receive pins
     - 3.64, 3.65
     - 2,373, 2,427
     - the builder works from the differences alone: the same tree
   * - Q3
     - no latency targets; each link-word clock gate takes its clock one
       or two levels higher up the tree
     - 2.82, 2.87
     - 5,297, 9,118
     - lead 6.6 ps and 0.5 ps at SS: the extra load slows the upper levels
       for everyone
   * - Q4
     - smaller leads of 10, 15 and 20 ps (and 0 with only the staging
       register's target)
     - 3.52, 3.92, 4.01 (3.75)
     - 3,592, 3,989, 3,510 (5,160)
     - every set of targets costs 0.4 to 1.2 mW, whatever the lead
   * - Q5
     - no latency targets; the lead from delay cells (HB2, HB1) in front of
       the root of each subtree that holds no receive register, stepped to
       64.8 ps after the receive registers at SS (34.8 ps for output
       subtrees, 35.3 and 5.3 ps on ``axi_clk``); leaves that mix groups
       split first
     - 2.88 without the split, 3.02 with it
     - 4,890, 4,237
     - power under R6's, but the hold buffers near double: the lead built
       from delay cells shrinks more from SS to FF (71.4 to 35.9 ps) than
       the builder's (67.3 to 41.7 ps), so the port classes take 1,705
       buffers against 1,291, and SRAM pins (1,403 against 632) and
       register-to-register ends (1,089 against 428) get skew between
       delayed and undelayed subtrees

   * - Q6
     - Q5 as committed to the tree stage (``flow/cts.tcl``, commit
       ``34c86fa``): the SRAMs' clock buffers hang above the delay cells, so
       the SRAMs arrive with the receive registers; the lead asked as 33 ps
       before the mean at SS (71.3 ps of the rest after the receive
       registers, 38.3 ps of the output registers; 38.9 and 5.9 ps on
       ``axi_clk``), in steps of HB2 while over 30 ps are missing and of HB1
       after, done within 5 ps
     - 3.00
     - 2,060
     - SRAM pins 71 buffers (Q5: 1,403), register-to-register ends 205
       (1,089); the receive registers 17 ps before the mean at FF, as
       R12's

R13 to R16
----------

Rebuilds of the frozen layout with Q6's tree stage, on R12's floorplan and
placement (the same DEFs to the placement stage). Sign-off's window for
registers on port paths is 5% of the period (44.55 ps) around the mean of
the clock's registers; the figures marked "probe" time the routed layout on
its final SPEF with the mean of early and late arrivals, which gave S27's
mean within 0.5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, tree stage
     - Result
   * - R13
     - ``3605fc1``: lead 33 ps at SS
     - 2,806 hold buffers; S27a (``--only slack,clocks,electrical,power``,
       stopped before clocks ended): slack, electrical and power pass, the
       per-instance table 0.22 mW under R6's; S27 (whole, ``--record``):
       SIGNOFF FAIL on clocks alone, 158 of 4,436 port registers outside
       the window at SS in ``func``, the earliest a receive register 67 ps
       before the mean: the balanced tree had left whole leaves of receive
       registers up to 38 ps apart after routing. Power 130.3 mW at TT,
       cell area 6,397.8 um2, setup +32.4 ps at SS, hold +1.0 ps at FF
       (S27)
   * - R14
     - ``c6ed864``: R13 with each leaf more than 5 ps early against its
       group's place delayed (43 delay cells)
     - probe at SS: receive registers 30.0 ps before the mean, the earliest
       46.0 ps, 110 over the window
   * - R15
     - lead 27 ps, the receive registers' mean held fixed while the leaves
       are evened (with 3 ps of tolerance instead, the evening did not
       settle: 1,165 delay cells in 8 rounds, stopped)
     - probe at SS: receive registers 27.3 ps before the mean, the earliest
       45.0 ps, 28 over the window
   * - R16
     - ``a547d3f``: lead 24 ps
     - probe at SS: receive registers 21.1 ps before the mean, the earliest
       38.1 ps, none over the window; 2,478 hold buffers; S30's power check:
       the per-instance table 0.23 mW under R6's (about 130.3 mW); S30's
       slack check: hold at SS missed by 0.002 ps on one input end in
       ``shift`` and ``capture``, which the last hold session at SS mends
       (R17, release record)
   * - R18
     - ``a1703bc``: the scan chains' first and last flip-flops, which
       sign-off counts as registers on port paths, built with the output
       registers at the mean (S30 had found one chain head of the rest
       group 55.9 ps after the mean at SS)
     - probe at SS: the 4,436 port registers from 38.5 ps before to 19.1 ps
       after the mean; S32: SIGNOFF PASS, power 130.34 mW at TT against
       R6's 130.52 mW (release record)

The routes spread each leaf's arrival by up to 13 ps against the estimates
that the evening uses, most at the link-word clock gates of sector 6.

Outcome
-------

Q1 to Q4 missed the target. Q5 met it, and Q6, with the SRAMs kept beside the
receive registers, met it with fewer hold buffers than R12; R13 met it at
sign-off (130.3 mW against 130.5 mW) but failed sign-off's port-register
window, which R14 to R16 address by evening the leaves and a smaller lead,
and R18 by building the scan chains' ends at the mean: S32 signs it off at
130.34 mW.

The trials' delay-cell stages and the probes above were scratch scripts; Q6
is the committed form.
