Station correlator specification
================================

The station correlator is the phi-eta matcher of one wheel of the barrel muon
trigger processor. The processor holds five of them, one per wheel. In every
bunch crossing (40.08 MHz, 28 core cycles) each of the 12 sectors of the wheel
sends up to two 32-bit phi candidates and one 128-bit theta word. For every
candidate the correlator looks up a window of roads, votes the 64 stored
patterns of that window against the sector's live hit mask, claims the hits of
the winning pattern so that the sector's second candidate cannot use them again,
and returns one 48-bit result. It is built in ASAP7 as one flat level named
``station_correlator`` with 18 SRAM macros.

The ports, the register map and the behaviour at resets are given in the
interface description. This document gives the function, the pipeline, the
floorplan and the clocking.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 891 ps (28 x 40.08 MHz = 1.12224 GHz, rounded down)
     - aligner, pipeline, all 18 SRAMs, error counters
   * - ``axi_clk``
     - 1782 ps
     - AXI4-Lite port and register file
   * - ``scan_clk``
     - 10 ns
     - scan shift and capture

``axi_clk`` comes from the same source as ``clk``, and its rising edges
coincide with every second rising edge of ``clk``. Every path between the two
is timed in one ``clk`` period, without a multicycle path. Data that crosses is
held stable by a request and acknowledge pair of level signals, so neither side
needs to know the phase.

In the functional mode (``func``) ``test_mode`` and ``scan_enable`` are 0. In
the shift mode (``shift``) ``test_mode`` is 1 and ``scan_enable`` is 1 while
the chains shift, a clock mux in front of each tree selects ``scan_clk``, and
both domains shift on that one clock. ``test_mode`` also holds both internal
resets inactive.

Between shifts, scan test takes one capture cycle on ``scan_clk``. In the
capture mode (``capture``) ``test_mode`` is 1 and ``scan_enable`` is 0, so
both domains run on ``scan_clk`` and every flip-flop takes its functional
input. The SRAMs are enabled as the functional logic commands from the
scanned-in state, so a capture cycle can read any SRAM and write scan data
into any table. Paths between the ``clk`` and ``axi_clk`` domains are timed on
the one clock in this mode.

Data words
----------

Road, pattern and table entries are stored and read as 32-bit words. Bits not
listed below are stored and read back as written, and have no effect.

Phi candidate (``phi_data``, 32 bits per sector)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - pt bin
   * - 7:5
     - station class
   * - 19:8
     - phi
   * - 21:20
     - quality
   * - 22
     - charge
   * - 24:23
     - crossing number
   * - 31:25
     - unused

Theta word (``theta_data``, 128 bits per sector)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 62:0
     - hit bit of position q
   * - 125:63
     - quality bit of position q (bit 63 + q)
   * - 127:126
     - crossing number

Position q = 21 s + p names station s (0 to 2) and position p (0 to 20)
within that station. Positions 0 to 6 belong to the neighbour wheel below,
7 to 13 to this wheel and 14 to 20 to the neighbour wheel above.

Road-select entry (road-select table, addressed by phi bits 7:0, that is
station class and pt bin)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - road base B (0 to 1023)
   * - 11:10
     - claim threshold T, the minimum number of matched stations (0 acts as 1)

Pattern (eight per road)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - position in station 0 (0 to 20; 21 to 31 never match, 31 is the usual
       code for a station that the pattern leaves out)
   * - 9:5
     - position in station 1
   * - 14:10
     - position in station 2
   * - 22:15
     - fine eta
   * - 26:23
     - pattern class
   * - 27
     - valid

Output-table entry (output table, addressed by fine eta)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - global eta
   * - 13:10
     - eta quality

Result (``result_data``, 48 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - sector (0 to 11)
   * - 4
     - candidate index (0 first, 1 second)
   * - 5
     - found
   * - 7:6
     - stations matched by the winning pattern (0 when not found)
   * - 11:8
     - pattern class of the winner (0 when not found)
   * - 21:12
     - global eta (0 when not found)
   * - 25:22
     - eta quality (0 when not found)
   * - 37:26
     - phi of the candidate
   * - 42:38
     - pt bin of the candidate
   * - 43
     - charge of the candidate
   * - 45:44
     - quality of the candidate
   * - 47:46
     - crossing number of the candidate

Receiving
---------

The aligner keeps two buffers for each sector. Each holds the two phi words,
the theta word, a valid bit for each of the three, and a link-error flag.
Data that arrives during crossing n is written into the receive buffer, and is
issued during crossing n+1 from the same buffer, which is then the issue
buffer. The buffers swap at the start of slot 0, and the valid bits and
link-error flags of the buffer that becomes the receive buffer are cleared
then.

The aligner receives and compares the link words and counts their errors
whatever the value of ENABLE, which decides only whether a crossing is issued.
The first crossing issued after ENABLE is set therefore carries the words
received in the crossing before it.

Slot counter
~~~~~~~~~~~~

One slot counter (0 to 27) drives the receive buffers and the issue sequencer.
After a core reset it stands still and nothing is received or issued. The
cycle in which ``bx_start`` is first high after the reset is slot 0 of the
first crossing, and from then on the counter advances by one every cycle and
wraps from 27 to 0. Afterwards ``bx_start`` is only compared with the counter.
In every cycle after the first crossing starts, ``bx_start`` high outside
slot 0, or low in slot 0, adds one to the strobe-error counter. A late strobe
therefore counts twice (the missing one and the one off its slot). A strobe
error never moves the counter and never makes a candidate absent.

Crossing number
~~~~~~~~~~~~~~~

Every received word is compared with a local crossing number (2 bits). The
reference is not loaded after a core reset. It is loaded in the first cycle,
at or after the start of the first crossing, in which some enabled sector's
``theta_valid`` is high, from the crossing number of the theta word of the
lowest-numbered such sector. It then advances by one at every later slot 0
(a load in a slot-0 cycle is not advanced in that cycle). The words of the
loading cycle are compared with the loaded value. Until it is loaded, no
crossing number is compared. A wrong load is recovered by the resynchronize
command (interface description, Registers), which unloads the reference so
that a later theta word loads it again (interface description, Order and
conflicts), or by a core reset.

A sector counts as enabled here when its bit of SECTOR_ENABLE is set in the
cycle in which its link events are judged (see below). Every sector is
enabled in a layout without that register. While no sector with a theta word
is enabled the reference stays unloaded, so with every sector disabled no
crossing number is compared.

Link errors
~~~~~~~~~~~

For each sector and cycle a link error is seen when any of these holds:

- a phi word arrives when two have already arrived in this crossing (third
  candidate);
- a first phi word arrives without ``theta_valid`` in the same cycle;
- a theta word arrives in a cycle without a first phi word of that sector
  (this includes a second theta word);
- a phi or theta word of that cycle carries a crossing number that differs
  from the loaded reference.

Every phi strobe counts as an arrived word, also one that is itself in
error, so the sector's first phi strobe of a crossing is its first candidate.
The theta condition is judged cycle by cycle: a theta word in the cycle of
the sector's first phi strobe is never an error under it.

A sector with one or more link errors in a crossing issues both of its
candidates of that crossing as absent. Each cycle with a link error adds one
to that sector's link-error counter, so that one cycle counts once however
many of the conditions hold.

Link events are registered at the pins and judged in the next cycle. A link
error of the words at the pins in cycle T, or a strobe error of ``bx_start``
in cycle T, is counted at the end of cycle T + 2, so its counter shows it
from cycle T + 3.

The counters (12 link-error counters and one strobe-error counter) are 8 bits
wide, saturate at 255, and are cleared by a core reset or by the clear
command. The clear command is delayed like the link events, and the errors
that it removes are given in the interface description (Order and
conflicts).

Hit mask
~~~~~~~~

The hit mask of a sector is bits 62:0 of its theta word. When QUALITY_ONLY is
set in the CONTROL register, position q is live only when both its hit bit and
its quality bit are set. A candidate whose theta word is missing is absent in
any case.

Issue schedule
--------------

The issue sequencer is stage 0 of the pipeline. Each cycle it issues exactly
one operation: a candidate, a table access, or nothing. Whether the crossing is
issued is decided from the ENABLE bit as it stands in slot 0, so that a
crossing is issued whole or not at all.

.. list-table::
   :header-rows: 1

   * - Slot
     - Operation
   * - 4p
     - first candidate of sector 2p (p = 0 to 5)
   * - 4p + 1
     - first candidate of sector 2p + 1
   * - 4p + 2
     - second candidate of sector 2p
   * - 4p + 3
     - second candidate of sector 2p + 1
   * - 24 to 27
     - free for one table access

A sector's second candidate is thus issued two cycles after its first. A
candidate is present when its phi word was received, its sector had no
link error in that crossing, and its sector is enabled (Sector enable). An absent candidate still takes its slot but
reads nothing, claims nothing and gives no result.

Table accesses from the AXI port take a free slot: slots 24 to 27 of an
enabled crossing, and every slot of a crossing that is not enabled, or before
the slot counter has started. A table access never displaces a candidate.

Sector enable
~~~~~~~~~~~~~

From release 1.1 the register SECTOR_ENABLE (interface description,
Registers) holds one enable bit for each sector. The core copies it into a
12-bit register of the ``clk`` domain at the end of every slot 0, and applies
the copy in S1, where the candidate's presence is decided. A candidate of a
sector whose bit is 0 is marked absent there, and so is its first-candidate
flag, so it votes nothing, claims nothing and gives no result. Its road-select
read in S0 goes ahead as for any slot. Every candidate of a crossing reaches
S1 between slot 1 and slot 24, after the copy is loaded and before it is
loaded again, so the whole crossing is issued with one mask.

A disabled sector's slots stay in the schedule and stay empty. Table accesses
still take only slots 24 to 27 of an enabled crossing, and the latency of
every other sector is unchanged. A crossing with every candidate present
gives two results for each enabled sector. The disabled sector's link words
are still received and compared, and its link errors are counted as before,
so a masked link can still be watched. Its theta words never load the
crossing-number reference, because a dead or late link in a low-numbered
sector would otherwise set a wrong reference, and every other sector would
then count link errors and issue nothing.

The paths from SECTOR_ENABLE to the copy and to the reference load are
synchronous paths between ``axi_clk`` and ``clk``, timed like CONTROL's.

A write changes SECTOR_ENABLE at the ``axi_clk`` edge that ends its
handshake, so the new value stands from the next ``clk`` cycle on, the cycle
in which the write lands. Because ``axi_clk`` rises at every second ``clk``
edge, a write lands only in every second cycle, and the slots that it can
reach depend on the phase of ``bx_start`` against ``axi_clk``. The copy takes
the value that stands in slot 0. The reference load takes the value that
stands in the cycle in which the theta words are judged, one cycle after
they arrive in cycle T. Every landing cycle has one outcome.

.. list-table::
   :header-rows: 1

   * - Write lands in
     - Effect
   * - slot 25, 26 or 27
     - every candidate issued from the next slot 0 takes the new value. The
       crossing being issued keeps the old one, since its last candidate
       reaches S1 in slot 24.
   * - slot 0
     - every candidate issued from this slot 0 takes the new value
   * - slot 1
     - the crossing issued from this slot 0 keeps the old value throughout,
       and the next one takes the new value
   * - cycle T or T + 1, with the reference unloaded
     - the new value decides which sector's theta word of cycle T loads the
       reference, and every word of cycle T is compared with the number so
       loaded
   * - cycle T + 2 or later
     - the words of cycle T have loaded the reference with the old value

No landing cycle gives a crossing part of one mask. ENABLE is also taken as
it stands in slot 0, so when CONTROL and SECTOR_ENABLE are written next to
the same slot 0, the crossing issued from it takes the ENABLE and the mask
that stand in that slot, in whichever order the two writes land.

Pipeline
--------

The operation issued in S0 travels down a delay line, and each stage acts on
its own tap without looking back. This is the control sequencer of
J.-L. Floquet, "VHDL, Modélisation des processus", section IX.L
("Séquenceur de contrôle à N étages"). Each stage
holds exactly one operation, so no SRAM is ever asked for twice in a cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Register at its end
   * - S0 issue
     - candidate or table address to the road-select SRAM
     - road-select SRAM input latch
   * - S1 select
     - road base, per-bank word address, bank enables and rank, threshold
     - bank address registers
   * - S2 fetch
     - addresses and enables to the 16 bank SRAMs
     - bank SRAM input latches
   * - S3 read
     - SRAM a or b selected per bank; hit mask fetched from the issue buffer
     - pattern registers (8 x 256 bits), live mask
   * - S4 vote
     - 64 matchers, station counts, best of eight in each bank, clear mask of
       each bank winner
     - eight bank winners with their clear masks, copy of the voted mask
   * - S5 claim
     - best of eight banks by count and rank, clear mask applied to the copy
     - winner, next live mask
   * - S6 lookup
     - fine eta to the output-table SRAM
     - output-table SRAM input latch
   * - S7 format
     - table data and carried fields into the result
     - result register

A result leaves in the cycle after S7, eight cycles after its candidate was
issued, whatever the data. The first crossing after the slot counter starts
issues nothing, since both buffers are empty, so the result of slot s of
crossing n (counted from 0 at the first ``bx_start``) appears in cycle
28 n + s + 8. Results leave in issue order, so the result of the
candidate issued in slot s appears in slot s + 8 (wrapping into the next
crossing). One spare stage is left within the limit of nine cycles. It may only
go between S0 and S3 or after S5.

Road window
~~~~~~~~~~~

Road r (0 to 1023) is held in bank r mod 8 at word r div 8. Bit 6 of the word
selects SRAM b (1) or a (0) of the bank, and bits 5:0 address it. Each road
holds eight patterns, pattern j in bits 32j + 31 to 32j of the SRAM word.

A candidate with road base B reads the N roads B, B + 1 to B + N - 1, modulo
1024, where N is BANKS_READ (6 to 8, built as 8). For bank b the road offset
is k = (b - B) mod 8. The bank is read when k < N, at road B + k modulo 1024.
Banks outside the window are not enabled and their votes count as no match.

Matching and claim
~~~~~~~~~~~~~~~~~~

A pattern matches station s when its position p for that station is at most 20
and bit 21 s + p of the live mask is set. Its count is the number of stations
matched, and an invalid pattern counts 0.

The winner is the pattern with the highest count, then the lowest road offset
k, then the lowest pattern index j. The candidate is found when the winner's
count is at least the threshold T of its road-select entry, and at least 1.

When a present candidate is found, the positions of the winner's stations
(those at most 20) are cleared from the mask it voted on. A candidate that is
absent, is not found, or falls below its threshold clears nothing.

Live mask
~~~~~~~~~

The live mask register feeds the matchers in S4, and S5 writes it for the
operation that will be in S4 in the next cycle, which is the one now in S3.
That operation gets:

- when it is a second candidate whose first candidate was present: the mask
  that its first candidate voted on (S4 keeps a copy of it beside the bank
  winners), with the first candidate's claim applied. The first candidate is
  in S5 at that moment, because it was issued two cycles earlier;
- otherwise: its own sector's hit mask, fetched in S3 from the issue buffer
  whose index travels on the delay line.

Two sectors are in flight at once, so the claim is always applied to the copy
of the voted mask and never to the live register, which by then holds the
other sector's mask. A second candidate therefore votes in the cycle right
after its first candidate's claim.

Table accesses
~~~~~~~~~~~~~~

A table access uses the stage of its SRAM and passes the others without
effect. It completes in the cycle after S7, like a candidate.

.. list-table::
   :header-rows: 1

   * - Access
     - Stage of effect
   * - road-select table read or write
     - S0 (SRAM), read data taken in S1
   * - road commit (staging register into a bank SRAM)
     - S2
   * - road read (one pattern of a road)
     - S2 (SRAM), S3 (pattern register), S4 (return bus), S5 (read holding
       register)
   * - output table read or write
     - S6 (SRAM), read data taken in S7
   * - clear error counters, resynchronize crossing number
     - S0

A road read loads the whole road into its bank's pattern register, and the
tile puts the addressed pattern on a 32-bit return bus. The eight tiles'
outputs are ORed, with one register per hop, into the read holding register.
Candidates issued before an access see the old contents, and those issued
after it see the new ones.

Floorplan
---------

The die is about 2:1, wider than tall, at 56% utilization over the core,
macros included. The 16 bank SRAMs (33.25 x 46.8 um each) and the two table
SRAMs (8.36 x 42.0 um each) take 25,600 um2. At the planned 50,000 cells of
about 0.12 um2 the standard cells need about 6,000 um2, which puts the core at
about (25,600 + 6,000) / 0.56 = 56,400 um2, or 336 x 168 um. At RTL freeze
the synthesized netlist measures 5,416 um2 of standard cells, each flip-flop
counted as its scan twin, and the macros 25,600 um2, so the core is
(5,416 + 25,600) / 0.56 = 55,386 um2, laid as 332.80 x 166.32 um (1,232
sites by 616 rows) inside a die of 337.12 x 170.64 um. The clock tree, the
repairs and above all the hold buffers on the input ports raise the cells to
7,903 um2 after routing, 60.5% of the core.

The eight bank tiles and the claim unit form a 3 x 3 grid with the claim unit
in the centre. A tile holds its two SRAMs with their pin edges facing each
other across a channel of about 24 um, one mirrored (MY) and one as drawn. The
read select, pattern register, matchers and local priority sit in that
channel. Tiles in one row stand back to back. The SRAM pins are on M4 on one
vertical edge, so the macros are never rotated by 90 degrees. The live mask
goes out from the centre to the eight channels, and the bank winners come
back, over the macros on M5 to M7.

Across the die the three tile columns take 3 x (2 x 33.25 + 24) = 271.5 um.
The rest of the core width goes to the west strip (about 36 um, for the
aligner's 4,600 flip-flops and the road-select SRAM) and the east strip
(about 25 um, for the output-table SRAM and the output stage). Up the die the
three tile rows take 3 x 46.8 = 140.4 um, which leaves gaps of 5 to 7 um
between the rows and at the core edges for the wires between the channels.
Macro positions sit on a 2.16 um grid in y, where the 0.27 um rows and the
0.048 um M4 tracks meet, so that the SRAM pins lie on tracks. The floorplan
script derives all of these from the netlist's cell area and the macro
sizes.

A strip along the west edge holds the 12 sectors' pins in sector order, the
aligner behind them, the issue sequencer and road-select SRAM near mid-height,
and the AXI port at its south end. A narrow east strip holds the output-table
SRAM, the output stage and the result pins. The west edge carries about 1,945
pins, so they go on M4 and M6 alternately. The AXI port, clocks, resets and
test pins are on the south edge.

Timing budget
-------------

At SS, 0.63 V and 100 C one ``clk`` cycle of 891 ps leaves about 730 ps for
logic, after clock-to-output (about 75 ps), setup (about 20 ps), 25 ps of
uncertainty and 5% derates. An LVT gate with a realistic load costs about
35 ps there, so a stage holds about 20 gates, fewer where a long wire crosses
the die. A corner tile's winner register is about 140 to 160 um from the claim
unit, about 115 ps of buffered wire. S5 therefore only selects masks that S4
has decoded, and S1 works out the rank order of the banks, so that S5 does no
subtraction. SLVT cells are spent in S4 and S5 first, within 25% of all cells.

The SRAM Liberty views are typical only, so their arcs carry 10% extra derate,
and figures that rest on them are estimates. The SRAM's read data appears
about 218 ps (240 ps with the derate) after its clock.

The kit update raises the wire capacitance of M1 to M7 by 10% and bans the
full-adder, half-adder and majority cells. The frozen design keeps at least
40 ps of setup slack at SS on the endpoints of the claim loop, which covers
the extra capacitance (about 15 ps) and a majority cell in the station count
replaced by an AO222 (about 20 ps).

The update is closed by an ECO on the frozen routed database, so the frozen
RTL and stage scripts stay as they are. Each banned cell is replaced in place
by a cell of the same function and flavour (a majority gate by an AO222 with
each input on two pins). Timing is then repaired at the raised capacitance,
first by sizing and then by the other moves that leave cells in place, and
hold last. Only new, replaced and resized cells are legalized, every other
cell is held, and only their nets are routed again. The clock tree stays the
frozen layout's: the update's ECO stage changes a clock-tree driver only
where its net is over the 80 ps clock-path limit at SS, not at the frozen
flow's 72 ps. The ECO is timed without
the 40 ps claim-loop margin, which the frozen design kept for it. No macro
moves, and fewer than 5% of the standard cells may move.

SECTOR_ENABLE (release 1.1) is added by a functional ECO on the kit-update
ECO's routed database, under the updated kit, so the frozen RTL and both
earlier layouts stay as they are. The RTL, bench and model changes are
patches that make applies to copies. The registers whose next state the
patched RTL changes are found by comparing its synthesis with the start
layout's netlist register by register. Their fan-in cones in that synthesis
are then matched against the start layout, and only the logic that differs is
added. A net of a cone that is equal, or complementary, to a net of the
layout is taken from the layout. A net of the layout whose fanout ends only
at changed registers is driven anew from a changed net that equals it with
the new registers held at one value, where the layout's own logic behind it
then makes those registers' new data; the nets behind it are not taken
elsewhere. A gate of the layout's own logic for the
changed registers is kept, with some inputs moved to nets of the new cones,
where it makes a changed net, and a changed net that is its old net joined
with one other net gets a single gate. Candidates are found on simulation
signatures over the registers, macro outputs and ports, and each one is used
only once a SAT proof on its cones shows it (with ``scan_enable`` held at 0).
The patched RTL keeps, as nets of their own, the AXI read data without
SECTOR_ENABLE and the number and enable that the aligner's compares read, so
that its synthesis has nets that the layout's read multiplexer and compares
can be kept with.
The rest of the cones is copied from the synthesis, and the gates left dead
are removed. The 24 new flip-flops are scan flip-flops in chains of their own clock domain
(the 12 ``axi_clk`` ones in the ``axi_clk`` chain, the 12 ``clk`` ones in the
shortest ``clk`` chain) on the nearest leaf of their own tree. New cells are
placed at the mean of the pins they meet, where a layout cell that only
drives a new cell counts for it only if it meets nothing else, and legalized
with every other cell held. Only changed nets are routed again. Hold is
repaired only at the ends that miss the routed hold margin of the flow. Ports, pins, the outline and the
clock tree (but for the new leaves) are kept, no macro moves, and fewer than
5% of the standard cells may move. The new paths from SECTOR_ENABLE into the
aligner cross from ``axi_clk`` to ``clk`` and gain wire and clock skew that
synthesis does not see, so the ECO's synthesis alone times the paths from
``axi_clk`` to ``clk`` with 250 ps more setup uncertainty, and builds a
shallower cone for them.

Clock tree, power and test
--------------------------

Both trees start at their pins on the south edge. The SRAM clock pins are
balanced with the registers, not put on a tree of their own. The SRAM hold
time of 50 ps (55 ps with its derate) does not shrink at FF, so the roughly
150 address and enable pins fed from registers beside the SRAMs get hold
buffers. The write data pins are fed from the staging register, which never
changes at an edge where an SRAM writes in the functional mode, so that mode
drops their hold check. A capture cycle can do both at one edge, and the
shift mode's timing leaves ``scan_enable`` free, so the write data pins keep
their hold check in both test modes, where the staging register's clock is
brought to the SRAMs' arrival (below).

The link ports' minimum input delay is 0 at the mean clock arrival, and the
port budgets take the register nearest the mean as their reference, so an
input end sees the early reference clock against its own late clock. At FF,
with clock arrivals near 230 ps, the derates of the two clock paths take about
25 ps, the hold uncertainty 8 ps and the hold time about 5 ps, against about
16 ps from the input pin and port buffer. A receive register at the mean is
therefore about 22 ps short. The input receive registers are built a lead L
before their clock's mean instead. A scan chain's first and last flip-flops
are on the scan ports' paths, which sign-off's window for registers on port
paths counts too, so those that are not receive registers are built with the
output registers. The receive registers are about half of the ``clk`` domain
(4,371 of 8,186), so moving them moves the mean by half as much, and the lead
over the rest of the domain is about 2.2 times the lead over the mean. With
a receive share r and an output share o of a clock's registers, the rest is
asked R = L(1 - o)/(1 - o - r) after the receive registers, which puts the
mean L after them. The output registers are asked R - L after the receive
registers, which is the mean only where r equals 1 - o - r. On ``clk`` in
the handed-over layout (run R20, L = 24 ps, 67 output registers) they are
asked 28.0 ps after the receive registers, 4.0 ps after the mean, and sit
3.5 ps before the mean at SS and 3.1 ps before it at FF (``make
port_register_groups``). In R20 every ``axi_clk`` register that drives an
AXI output also takes an AXI input, so that domain has no output registers
outside its receive registers. The ECOs keep the tree. The tree is built
balanced, with BUFx4 and BUFx6f alone driving the register leaves, so that
the tree's size and power do not follow the placement;
then each subtree that holds no receive register gets delay cells in front of
its root until its registers' mean arrival at SS is that lead after the
receive registers' (the output registers' subtrees to the output registers'
place), a leaf that drives registers of more than one group being split
first. Asked of the tree builder as latency targets on the registers, the
same lead split the free-running leaves by target and cost 0.9 mW at TT. The
balanced tree leaves whole leaves some 30 ps apart, so every leaf that is
more than 5 ps early against its group's place then gets delay cells too.
The routes spread the leaves by up to about 17 ps more, and sign-off's window
for registers on port paths is 5% of the period (44.6 ps) around the mean of
all the clock's registers, so the lead is asked as 24 ps at SS: in R20 the
receive registers sit 21.3 ps before the mean at SS, the farthest register
on a ``clk`` port path 29.3 ps from it (sign-off run S46), and 10.1 ps
before it at FF, since the delay cells lose more of their
delay from SS to FF than the tree's buffers. The rest of the shortfall,
about 11 ps, is taken by hold buffers on the port bits. The lead costs hold
on the aligner's outgoing paths, whose registers launch early into a later
domain, and setup on the input paths.

The SRAMs' clock buffers hang above those delay cells, wherever they stand
on the path from the root to a register leaf, one level above that leaf: the
buffers between the highest delay cell and the leaf are copied for the SRAM
alone. So the SRAMs arrive with the receive registers, before the rest of
their domain (in R20 the bank SRAMs' mean is 23.8 ps before the ``clk``
registers' mean at SS, the latest SRAM 13.0 ps before it, and the receive
registers 21.3 ps before it), and the own clock-tree check fails where an
SRAM arrives after its domain's register mean in ``func`` at any corner. The
registers beside the SRAMs launch later into their address and enable pins,
which gains hold there. The staging register is part of the rest of the
``axi_clk`` domain and arrives 47.8 ps after the bank SRAMs' clocks at FF in
the capture cycle (R20, clock arrivals without derates), on the side of hold
at the write data pins; it never changes at a functional write edge. In the capture cycle
``scan_clk`` drives both trees through the clock muxes, so its branch into
the earlier tree's mux is delayed by the difference that the functional
clocks have at the muxes, and the trees then line up as they do in the
functional mode. No tree is built in front of a clock mux, whose two clock
pins would otherwise sit on different branches.

A scan hop from QN to the next SI has little more delay than the 8 ps hold
uncertainty and the SI hold time together. After the tree, the flip-flops
between each chain's first and last flip-flop are ordered again, within a
leaf where possible and otherwise from a later leaf to an earlier one. Every
chain keeps its ends, its clock domain and its length, and the chain summary
is written again from the re-ordered netlist.

Hold is repaired to 0 on placement and global-route estimates and on the
router's own extraction, at the ends that miss only. The routed layout is
then extracted with couplings as sign-off extracts it. On those parasitics the
hold buffers whose worst slack covers twice their own delay and a 1 ps margin
are taken out, one of each chain at a time, because the estimates padded many
paths that the routes made faster, and hold is repaired last to 1 ps, in a
timing session that takes a gate's inputs one by one as sign-off's timer
does, one corner a session: SS first, where the port paths keep the least
hold with the lead as built, then FF. There the flow reads sign-off's worst 100 hold
ends of each mode within 1 ps. The kit's HB delay cells are free for hold
repair alone, because they give a buffer's delay in less area. The flow reads
the constraints again after every extraction and every change to the trees,
so that the port budgets' reference register is the one nearest the mean as
timed. The SRAMs count among no clock's registers there, as in sign-off's
timer: the flow's copies of the SRAM views carry the Liberty macro flag, by
which the router's sessions leave a macro out of the mean and out of the
candidates, and every library read of the flow stops without it.
The ``axi_clk`` tree is balanced to the ``clk`` tree within 20 ps at the
registers that cross. Clock-path transition is limited to 80 ps, and the tree
is built with the SS libraries to meet it, which leaves about 55 ps at the
typical corner against the sign-off limit of 60 ps. Routing adds slew on the
long leaf wires, so the ECO stage after routing upsizes every clock-tree
driver whose pins see over 72 ps at SS.

Signals use M1 to M7, and M8 and M9 carry power only. The grid has followpin
rails, M5 straps over and between the macros to reach their M4 supply pins,
and a mesh on M6 to M9 with block pins on M9. The static drop is at most 3% of
the supply on each rail, with 4 mW in each 64x256 SRAM and 1 mW in each 256x32
SRAM.

Every flip-flop but the two stages of the AXI reset synchronizer is a scan
flip-flop, in 16 chains stitched by location after the first global placement.
Those two stages are flip-flops with an asynchronous clear, which have no scan
twin in the library, so they stay off the chains. Each chain stays within one
clock domain, so no lockup latch is needed, and no chain ends on the first
stage of a synchronizer. The ``axi_clk`` domain holds fewer flip-flops than an
even sixteenth of the total, so its 370 scan flip-flops form one short chain
of their own, and the ``clk`` domain's 8,186 flip-flops fill the other 15
chains (545 or 546). The ``clk`` chains must lie within 10% of each other, and
the longest chain, which sets the shift time, within 10% of the total divided
by 16 (546 against 534.8). The SRAM wrappers hold chip enable and write enable low while
``scan_enable`` is high, so shifting never writes a table. Clock gates take
``scan_enable`` on their test pin.
