Design review
=============

The plan was reviewed twice before the RTL was written, by reading and by
hand calculation from the kit's Liberty and LEF files, and its release 1.1
part once more before that work began. Nothing was synthesized, placed or
simulated for any of the reviews. Each row below gives the
failing case as it was shown, its severity, the fix that the specification
now carries (or the reason for none), and the test or run that shows the fix
working. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sector 2's first candidate votes in cycle 8 on mask M2 and sector 3's
       first in cycle 9 on M3. When sector 2 claims in cycle 9 the live
       register already holds M3, so sector 2's second candidate would vote
       on sector 3's hits.
     - high
     - S4 keeps a copy of the mask it voted on, and S5 clears from the copy.
     - bench ``claim``: adjacent sectors with different masks, two
       candidates each, in every slot pair
   * - R2
     - A spare register between S4 and S5 makes the claim three cycles long,
       so a second candidate votes before its first has claimed.
     - high
     - The spare stage may only go between S0 and S3 or after S5.
     - bench ``claim``: a second candidate whose best pattern its first
       claimed takes the next best; bench ``claim_sweep``: every position of
       every bank is claimed once and seen cleared by the second candidate
   * - R3
     - A bank read had no way back to the AXI port, and the staging register
       would have had a second writer in the other clock domain.
     - medium
     - 32-bit return bus from the tiles, ORed and registered per hop, into a
       read holding register in the core domain. Only AXI writes the staging
       register.
     - bench ``tables``: roads 0 and 1021 read back after commits, in slots
       24 to 27 with candidates in flight
   * - R4
     - An AXI reset after the core has issued a road commit cleared the
       staging register, so zeros were written, and the old acknowledge was
       then taken for the next request.
     - high
     - Staging, address and write-data registers have no reset, an issued
       access always completes, and after its reset the AXI side accepts
       nothing until the core is idle.
     - bench ``axi_reset``: AXI reset in each cycle from request to
       acknowledge, then a commit in the first cycle after it
   * - R5
     - ENABLE set in slot 1 issued sector 0's second candidate without its
       first, voting on a mask left from sector 11.
     - high
     - ENABLE is sampled at slot 0 only, and a "first present" flag on the
       delay line makes an orphan second candidate take its own fresh mask.
     - bench ``enable``: ENABLE toggled in every slot of a crossing
   * - R6
     - An early ``bx_start`` swapped the buffers under candidates in flight,
       and a missing one issued candidates twice.
     - high
     - One free-running slot counter drives the sequencer and the swap, the
       strobe is compared and counted only, the buffer index rides the delay
       line, valid bits clear at the swap, and a sector with a link error is
       issued as absent.
     - bench ``link_errors``: early, late and missing strobes, third candidate,
       missing theta word, wrong crossing number
   * - R7
     - The kit's 256x32 model ORs a write into the old word and gives X after
       an idle cycle, and the 64x256 has only a stub.
     - high
     - The project's own model of each macro, named for every simulation and
       for sign-off; votes of disabled banks are forced to no match.
     - bench ``tables``: two writes to one address, table load from an
       unknown state; ``make sim_banks`` runs every bench test with the
       package's BANKS_READ set to 6 and to 7 against the model's cases for
       that value
   * - R8
     - Error events last one ``clk`` cycle, so counters on ``axi_clk`` would
       miss about half of them, and 12 sectors can err in one cycle.
     - medium
     - Counters in the ``clk`` domain, read across on timed paths, cleared
       through the table handshake.
     - bench ``counters``: errors in odd and even cycles, several sectors at
       once, clear in the cycle of an increment
   * - R9
     - S5 from a corner tile came to about 923 ps with derates against about
       826 ps available.
     - high
     - 35 ps per LVT stage in the budget, clear masks decoded in S4 and the
       rank order worked out early, so that S5 only selects; SLVT in S4 and
       S5 first.
     - placed timing at SS, run P2; routed sign-off timing, runs R2
       (+22.3 ps) and S4 (+7.1 ps), both with the claim-loop margin
   * - R10
     - S4 to the farthest channel had about 27 ps of slack in LVT, which the
       kit update (about 15 ps of wire and 20 ps for a replaced majority
       cell) turns into about -8 ps.
     - high
     - The frozen design keeps at least 40 ps of setup slack at SS on the
       claim loop's endpoints.
     - constraint: 40 ps more setup uncertainty on the claim-loop
       endpoints, met in runs P2, R2 and S4; the ECO's sign-off run S5
       times without it at the raised capacitance and meets +10.8 ps
   * - R11
     - A tree built for 60 ps slew at TT shows 85 to 92 ps at SS and fails
       a clock-path limit at every leaf.
     - medium
     - The SDC limits clock-path transition to 80 ps, and the tree is built
       with the SS libraries to meet it.
     - constraint: clock-path transition 80 ps; own script
       ``check_clock_tree`` reads every clock-tree pin at every corner and
       mode; the ECO stage upsizes leaf drivers over 72 ps at SS (R4:
       70.7 ps at SS, 52.0 ps at TT in sign-off run S4)
   * - R12
     - A 60 ps SRAM clock lead built at SS shrinks to about 29 ps at FF while
       the SRAM hold stays 55 ps, so address and enable registers beside the
       SRAMs miss hold by about 9 ps.
     - medium
     - No useful skew on the SRAMs; their clock pins are balanced with the
       registers, and the short address and enable paths get hold buffers.
     - routed run R2: hold at FF +7.2 ps in both modes, SRAM inputs
       included; own script ``check_clock_tree`` gives the SRAM clock
       arrival against the registers (R4: +7.5 to +12.8 ps by corner;
       S4: hold +7.2 ps at FF)
   * - R13
     - With matchers in the tiles, BANKS_READ of 6 removes none of the 64
       matchers or 2,048 pattern flops, so it is no size lever.
     - medium
     - Recorded: N trades power only, and the planned size is corrected from
       the first synthesis, never padded or cut.
     - first synthesis, 30,502 cells, run record P1 and P2; ``make
       sim_banks`` (BANKS_READ 6 and 7, 24 results per crossing, latency 8)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An output-table write issued in cycle 0 acknowledges in cycle 8. An
       AXI-only reset in cycles 2 and 3 lets the port accept a new write in
       cycle 4, because the acknowledge is still low. The old write then
       stores the new data and its acknowledge completes the new request,
       which never runs.
     - high
     - The core drives a busy level from issue until its acknowledge has
       fallen, and after its reset the AXI side accepts nothing until busy
       and acknowledge are both low. Each reset has a stated minimum length.
     - bench ``axi_reset``: AXI-only reset during an output-table write,
       then a new write
   * - S2
     - The crossing number had no defined reference. Compared between phi
       and theta, a link 28 cycles late passes; compared with a local count
       started at 0, a mid-run core reset makes every sector absent.
     - high
     - Every word is compared with a local crossing number loaded from the
       first theta word after the slot counter starts (lowest sector), and
       the resynchronize command or a core reset reloads it.
     - bench ``link_errors``: a link 28 cycles late; bench ``core_reset``: reset
       in mid-run with the senders' numbers not at 0
   * - S3
     - A strobe off its slot was listed both as counted only and as a link
       error that makes every sector absent.
     - medium
     - A strobe error only counts in STROBE_ERRORS and makes no candidate
       absent.
     - bench ``link_errors``: one ``bx_start`` in slot 1
   * - S4
     - Paths between ``clk`` and ``axi_clk`` had no allowance for skew between
       the two clock pins at chip level, so a 40 ps later ``axi_clk`` breaks
       hold on paths closed at zero slack.
     - medium
     - The interface description limits the skew between the pins to 20 ps,
       and the constraints add it to setup and hold uncertainty between the
       clocks in both directions.
     - constraints: inter-clock uncertainty, checked in every timing run

Findings after the review
-------------------------

These came from the implementation's own runs and checks, not from a review
round. The plan and the specification carry each fix as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The plan asked for 16 chains within 10% of each other and for every
       chain to stay in one clock domain. The ``axi_clk`` domain has 372
       flip-flops and the ``clk`` domain 8,186, so 15 chains of 546 and one
       of 372 spread by 31.9%, and no stitching meets both rules.
     - medium
     - Chains stay within one clock domain. The ``clk`` domain's 15 chains
       lie within 10% of each other, and the longest chain within 10% of the
       total divided by 16, which sets the shift time.
     - floorplan check ``scan_balance`` (0.2% among the ``clk`` chains, 546
       against 534.8 in R19), with fault cases for an unbalanced ``clk`` chain and
       for a chain that mixes domains
   * - R15
     - The plan foresaw about 150 hold buffers, on the SRAM address and
       enable pins (R12). The routed layout of run R4 had 19,933 (1,570 um2,
       a third of its instances), mostly on the input ports' receive
       registers and on scan hops, and the routed stages repaired against
       constraints read before extraction.
     - medium
     - The flow reads the constraints again after every extraction and every
       change to the trees, repairs hold to 0 on estimates and to 3 ps on
       extracted routes at the ends that miss only, and uses the kit's HB
       delay cells for hold.
     - ``make hold_report`` by endpoint class before and after (run record
       R5: 7,802 hold buffers, 624 um2); both sign-offs, runs S7 and S8

Review of release 1.1
---------------------

The plan for release 1.1 (sector enable by functional ECO, and the capture
cycle) was reviewed once by reading, against the released specification,
interface description, RTL and constraints. Nothing was synthesized, placed
or simulated for it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - Sector 0 is disabled because its link runs one crossing late (number
       k-1 where the others send k). After a core reset or the resynchronize
       command the reference loads from the lowest-numbered sector with a
       theta word, sector 0, so it becomes k-1, and sectors 1 to 11 then
       disagree in every crossing, count link errors and issue nothing.
     - high
     - The reference loads only from sectors enabled in SECTOR_ENABLE itself.
       Comparison and counting stay as they are for every sector.
     - bench ``sector_switch``: sector 0 disabled with a late link and sector
       5 with a stuck-high theta valid, each through a core reset of minimum
       length and a resynchronize command, with 22 results per crossing from
       the other 11 sectors; seen to fail on the released RTL
   * - R17
     - A mask copy loaded at the end of slot 0 and applied in S0 is stale in
       slot 0. When bit 0 goes from 0 to 1, slot 0 skips the road-select read
       while S1 marks the candidate present, so sector 0 votes on a stale
       road base. Applied in S0 with the bit carried down, a second candidate
       would be issued without its first.
     - medium
     - The copy is applied in S1, to presence and first presence, and the
       road-select read goes ahead. Every candidate reaches S1 in slots 1 to
       24, so one mask holds for a crossing, and the path from the slot
       counter to the road-select address gains nothing.
     - bench ``sector_switch``: SECTOR_ENABLE written in every slot of a
       crossing, both ways, for sectors 0, 1 and 11 alone and together; the
       sector-enable ECO's sign-off setup on the road-select SRAM's pins
   * - R18
     - The kit-update configuration's frozen table keeps the clock tree,
       which counts an added sink as a change, so the 24 new flip-flops fail
       it although the plan allows new leaves.
     - low
     - The sector-enable configuration lists the 24 new flip-flops as the
       frozen table's only exceptions, with the reason.
     - the sector-enable ECO's sign-off, frozen check
   * - R19
     - The reset crossings entry holds for ``func`` only. In ``capture``
       ``scan_enable`` is 0 and ``test_mode`` holds the internal resets
       inactive, so the reset pins reach only the first synchronizer stages,
       and the crossings check fails in every configuration that adds the
       mode.
     - low
     - A reset crossings entry for ``capture``, with the reason that
       ``test_mode`` holds both internal resets inactive.
     - crossings check in ``capture`` in all three sign-offs

Review of release 1.2
---------------------

The plan for release 1.2 (hold recovery by a rebuild of the layouts from the
frozen RTL, with both ECOs done again) was reviewed once by reading, against
the released RTL, constraints, flow scripts and run records. A first draft
held the SRAM enables low for all of ``test_mode`` and let scan test keep the
tables; R20 and R21 removed that change, and the RTL stays as released.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - Scan test ends with ``test_mode`` and ``scan_enable`` at 0 and
       ``rst_n`` held low. The internal reset is synchronous and comes
       through a synchronizer whose flip-flops hold scan data, so at the
       first ``clk`` edge each bank SRAM samples its enables from
       road-select registers that still hold shifted values and writes a
       staging word that has no reset. If scan test kept the tables, nobody
       would load them again, and the block would claim and report from scan
       data without counting an error.
     - high
     - Scan test does not keep the tables. The specification and the
       integration notes keep the rule that every table is loaded again
       after scan test, with both resets held across the fall of
       ``test_mode``.
     - bench ``scan_reload_tb``: shift, capture, shift, both resets, every
       table loaded again, then 30 crossings checked by the scoreboard, on
       the RTL and the placed netlist in CI and on the routed netlists among
       the own checks; fault cases without each reload and without the reset
       fail
   * - R21
     - Enables held low for all of ``test_mode`` would keep every macro
       output fixed through scan test, so the read selects, the road-select
       data into S1 and the output-table data into S7 (over 2,000 cells)
       would see unknown values in every pattern.
     - medium
     - The SRAM wrappers stay as released. The capture cycle's hold on the
       write-data pins is fixed at its cause, in the clock tree: the staging
       register's clock arrives with the bank SRAMs' clocks or after them
       (47.8 ps after at FF in ``capture`` in R20, since the SRAMs' clock
       buffers hang above the delay cells that build R22's lead), and
       ``scan_clk``'s branches into the two clock muxes are matched to the
       functional clocks' difference.
     - ``make hold_report`` by class in ``capture`` before and after; sign-off
       hold in ``capture`` at FF in all three configurations
   * - R22
     - The link-word registers are half of the ``clk`` domain's registers.
       Placed at the mean, an input end still needs about 32 ps (derates of
       both clock paths, 8 ps uncertainty, hold time) against about 21 ps
       from the port buffer, and moving half the domain moves the mean with
       it.
     - medium
     - The input receive registers are built a lead before their clock's
       mean. The output registers, with the scan chains' first and last
       flip-flops, which are on the scan ports' paths, are asked the rest's
       lead less the receive lead after the receive registers, 4.0 ps after
       the mean on ``clk`` in R20 (3.5 ps before it at SS as built), and all
       stay within sign-off's port-register window at every corner
       (specification, Clock tree, power and test). The hold that the lead costs on the aligner's
       outgoing paths and the setup on the input paths are budgeted.
     - trial tree with the count by class (runs H2 and H3); sign-off clocks
       check at every corner; hold on the paths into the road-select SRAM in
       the routed run
   * - R23
     - The frozen setup slack at SS moved between +7.1 and +22.3 ps over
       rebuilds of the same RTL and floorplan, so a floor at release 1.1's
       +19.9 ps could fail a sound rebuild.
     - low
     - Setup is positive at SS in every mode of every configuration, with
       the 40 ps claim-loop margin kept in the frozen one, and is reported
       against release 1.1's figures.
     - all three sign-offs
   * - R24
     - Re-ordering whole chains by clock arrival would move each chain's
       first and last flip-flop, put the chain's skew against the
       ``scan_in`` and ``scan_out`` port checks, break the views' and the
       sector-enable ECO's chain read-back against the summary written at
       stitch time, and could put a synchronizer's first stage at a chain
       end.
     - low
     - Each chain keeps the first and last flip-flop chosen at stitch time.
       Only the flip-flops between them are ordered again, by leaf and
       arrival, and the summary is written again from the re-ordered netlist
       and must equal the stitched one.
     - scan-chain view read-back (``make check_views``); scan shift
       simulation of all 16 chains in every configuration; the floorplan and
       scan check against R14
