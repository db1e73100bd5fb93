Station correlator interface
============================

This document gives what is seen at the ports and registers of
``station_correlator``. The data words, the issue schedule and the claim rule
are given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 891 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - south
     - AXI clock, 1782 ps, from the source of ``clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - shift clock, 10 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - south
     - AXI reset, active low
   * - ``phi_valid``
     - in
     - 12
     - ``clk``
     - west
     - phi word strobe, bit s for sector s
   * - ``phi_data``
     - in
     - 384
     - ``clk``
     - west
     - phi words, sector s in bits 32s + 31 to 32s
   * - ``theta_valid``
     - in
     - 12
     - ``clk``
     - west
     - theta word strobe, bit s for sector s
   * - ``theta_data``
     - in
     - 1536
     - ``clk``
     - west
     - theta words, sector s in bits 128s + 127 to 128s
   * - ``bx_start``
     - in
     - 1
     - ``clk``
     - west
     - high in the first cycle of every crossing
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - east
     - result strobe
   * - ``result_data``
     - out
     - 48
     - ``clk``
     - east
     - result word
   * - ``s_axi_*``
     - 
     - 
     - ``axi_clk``
     - south
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in the shift and capture modes
   * - ``scan_enable``
     - in
     - 1
     - ``scan_clk``
     - south
     - 1 while shifting
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - south
     - chain outputs

The AXI4-Lite port has the usual signals: ``s_axi_awaddr[11:0]``,
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[11:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and
``s_axi_rready``. Address bits 1:0 are ignored.

All links are strobed by their valid signal and have no back-pressure. A
sector's theta word arrives in the cycle of its first phi word, and its
second phi word in a later cycle of the same crossing. ``result_valid`` is
high for one cycle for each present candidate, eight cycles after the
candidate's issue slot, so a crossing with every candidate present gives two
results for each enabled sector, 24 with every sector enabled. Absent
candidates give no result.

Registers
---------

Addresses are byte addresses. Unlisted addresses answer SLVERR, in the cycle
after the handshake as a register access does, and read as 0. A write to a
read-only register (ROAD_READ included) is a register access, answered OKAY
and without effect. A read of a write-only register (COMMAND, ROAD_COMMIT)
answers OKAY with 0 in the cycle after its handshake and has no effect.
``wstrb`` is honoured for CONTROL, SECTOR_ENABLE, ROAD_ADDR and STAGING. For
the table windows, COMMAND and ROAD_COMMIT the whole word is taken whatever
``wstrb`` is.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - CONTROL
     - rw
     - 0
     - bit 0 ENABLE, bit 1 QUALITY_ONLY
   * - 0x004
     - STATUS
     - ro
     - 0
     - bit 0 slot counter running, bit 1 crossing number loaded, bits 3:2
       crossing number (0 while bit 1 is 0), bit 4 the current crossing is
       issued
   * - 0x008
     - BANKS_READ
     - ro
     - 8
     - roads read per candidate (N)
   * - 0x00C
     - COMMAND
     - wo
     -
     - bit 0 clears the error counters, bit 1 unloads the crossing number;
       both may be set at once, and a write with neither completes without
       effect
   * - 0x010
     - ROAD_ADDR
     - rw
     - none
     - bits 9:0, the road for ROAD_COMMIT and ROAD_READ
   * - 0x014
     - ROAD_COMMIT
     - wo
     -
     - any write copies STAGING into road ROAD_ADDR
   * - 0x018
     - SECTOR_ENABLE
     - rw
     - 0xFFF
     - bit s enables sector s (0 to 11); release 1.1 only, see Sector enable
   * - 0x020 + 4j
     - STAGING[j]
     - rw
     - none
     - pattern j (0 to 7) of the road being loaded
   * - 0x040 + 4s
     - LINK_ERRORS[s]
     - ro
     - 0
     - link-error count of sector s (0 to 11), bits 7:0
   * - 0x070
     - STROBE_ERRORS
     - ro
     - 0
     - strobe-error count, bits 7:0
   * - 0x080 + 4j
     - ROAD_READ[j]
     - ro
     -
     - pattern j of road ROAD_ADDR, read from its bank
   * - 0x400 + 4i
     - ROAD_SELECT[i]
     - rw
     - none
     - road-select entry i (0 to 255)
   * - 0x800 + 4i
     - OUTPUT_TABLE[i]
     - rw
     - none
     - output-table entry i (0 to 255)

Bits not named read as 0, except in STAGING and in the two table windows,
which return all 32 bits as written.

A read of STATUS, LINK_ERRORS or STROBE_ERRORS returns the register as it
stands in the ``clk`` cycle that ends at the ``axi_clk`` edge ending the
read's handshake. STATUS bit 0 reads 1 from the cycle after the first
``bx_start`` that follows a core reset. Bit 4 takes ENABLE at the end of every
slot 0. Bits 3:1 show a load of the crossing number from the second cycle
after the theta word that loads it, and an advance from slot 1.

Table accesses
~~~~~~~~~~~~~~

Reads and writes of ROAD_SELECT and OUTPUT_TABLE, reads of ROAD_READ, and
writes of ROAD_COMMIT and COMMAND are table accesses. Below, H is the
``axi_clk`` edge that ends the transfer's handshake. The AXI side raises a
request level at H, so the request stands from the ``clk`` cycle that starts
at H, and the core issues the access in the first free slot from that cycle
on (specification, Issue schedule). The core raises an acknowledge level in
the cycle after the access's S7. The response, with the read data for a read,
is given from the first ``axi_clk`` edge at least nine ``clk`` cycles after
the start of the issue cycle. At that edge the AXI side drops the request,
and the core then drops the acknowledge. From H to the response a table
access takes between 10 and about 40 ``clk`` cycles, the longer when it
waits for slot 24 of an enabled crossing.

The ready signals come from registers, gated by the AXI domain's reset. In a
cycle in which the port is idle and a write (``s_axi_awvalid`` and
``s_axi_wvalid`` both high) or a read is offered, it raises ``s_axi_awready``
and ``s_axi_wready`` together, or ``s_axi_arready``, for exactly one
``axi_clk`` cycle. The transfer is taken at the edge that ends that cycle,
and only if its valid signals are still high there. A write or read whose
valid is withdrawn in its ready cycle, as a master in reset does, has no
effect and gets no response. A register access answers in the cycle after
the handshake, and a table access as given above. A write whose address or
data alone is offered does not hold back a read.

The port takes one transfer at a time. It accepts a new write address and
write data (together) or a new read address only when no response is pending,
no table access is outstanding, the core's busy level is low, and neither
domain is in reset. The core's busy level is high from the issue of a table
access until its acknowledge has fallen.

Order and conflicts
~~~~~~~~~~~~~~~~~~~

In the table, cycle I is the ``clk`` cycle in which a command is issued (in
S0), and H is as above.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a write and a read offered in the same cycle
     - the write is taken first
   * - two accesses to one address
     - they run in the order taken; a read after a write returns the written
       data
   * - a table access and a candidate
     - the access waits for a free slot; candidates issued before it see the
       old contents, those issued after it the new ones
   * - a STAGING write and a road commit
     - a STAGING write is not accepted until the commit has completed, so the
       commit writes the staging contents as they stood when it was accepted
   * - a ROAD_ADDR write and a road commit or road read
     - as above: the access uses the address that stood when it was accepted
   * - a clear command issued in cycle I, and a link or strobe error of the
       words or ``bx_start`` at the pins in cycle I
     - the counter reads 0 afterwards, so that error and every earlier one are
       gone, and errors from cycle I + 1 on are counted
   * - a resynchronize command issued in cycle I, and a theta word at the
       pins in cycle I
     - the words of cycle I are compared as if the command came after them,
       but load nothing. The reference is unloaded, and the first theta word
       from cycle I + 1 on that can load it (specification, Crossing number)
       loads it
   * - a CONTROL write and a crossing
     - the write lands in the ``clk`` cycle that starts at H. ENABLE takes
       effect at the first slot 0 from that cycle on. QUALITY_ONLY applies to
       every mask fetched in S3 from the cycle after the write lands, so a
       candidate whose mask is fetched in the landing cycle keeps the old
       setting
   * - a SECTOR_ENABLE write and a crossing
     - the core's copy takes the register at the end of every slot 0, so a
       write applies to the candidates of the first crossing whose slot 0
       ends after the write has landed, and never to part of a crossing; the
       crossing-number reference takes the register as it stands in the cycle
       after the theta words that load it (specification, Sector enable)

Resets
------

Both resets are active low and asynchronous at the pin, and each reaches its
own domain through a two-stage synchronizer. Each must be held low for at
least four cycles of its own clock (``rst_n`` four ``clk`` cycles,
``axi_rst_n`` four ``axi_clk`` cycles), with the clocks running. SRAM
contents, STAGING, ROAD_ADDR and the AXI write-data register are kept through
every reset.

The core enters and leaves reset two ``clk`` cycles after ``rst_n`` falls or
rises. In the ``clk`` cycle that starts at the second edge after ``rst_n``
falls, nothing is received or issued, and the operations already in the
pipeline still act in their stages (an SRAM write, a result, an acknowledge).
The core's state is cleared at the end of that cycle.

``axi_rst_n`` low clears both stages of the AXI synchronizer at once, so the
AXI domain is in reset from that moment. ``s_axi_awready``, ``s_axi_wready``
and ``s_axi_arready`` fall at once. Every register of the domain that has a
reset takes it at the first ``axi_clk`` rising edge at which the pin is low,
with the effects given in the table below, and no transfer is taken at or
after that edge. The release still passes both stages, so the AXI domain
leaves reset two ``axi_clk`` cycles after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - the slot counter stops until the next ``bx_start``, the pipeline is
       emptied (results in flight are lost), both buffers of every sector are
       emptied, the error counters clear, the crossing number is unloaded, and
       the acknowledge and busy levels fall. A table access that was
       outstanding is issued again once the reset ends, and its AXI
       transfer then completes normally
   * - ``axi_rst_n`` alone
     - CONTROL returns to 0, so no crossing is issued from the next slot 0.
       ``s_axi_bvalid`` and ``s_axi_rvalid`` fall, which drops any response
       not yet given, and the request falls. A table access that the core has
       issued completes in the core. The port then accepts nothing until the
       core's busy level is low
   * - both
     - the effects of both

The links are not received while the core is in reset. The AXI port raises
no ready while either domain is in reset. It looks at the core's reset only
when it decides to raise a ready, so a transfer whose ready cycle sees the
core enter reset is still taken. A register access then completes normally,
and a table access is held as a pending request and runs after the core's
reset.

Sector enable
~~~~~~~~~~~~~

SECTOR_ENABLE exists from release 1.1, in the layout of the sector-enable
ECO. In the frozen and kit-update layouts address 0x018 is unlisted, answers
SLVERR and reads as 0. It takes a noisy or dead link out of the trigger
without a table reload. Bits 31:12 read as 0. A write is a register access and
is answered in the cycle after its handshake. ``wstrb`` bit 0 writes bits 7:0
and bit 1 writes bits 11:8; bits 2 and 3 have no effect.

The core keeps a 12-bit copy of the register in the ``clk`` domain, loaded at
the end of every slot 0. The copy decides presence in S1 for the whole
crossing (specification, Sector enable). A disabled sector's candidates are
absent, so they give no result, vote nothing and claim nothing, and its slots
stay empty. Its link words are still received and compared, and its link
errors are still counted in LINK_ERRORS. The crossing-number reference is
loaded only from the theta words of sectors enabled in SECTOR_ENABLE itself.

.. list-table::
   :header-rows: 1

   * - Reset
     - SECTOR_ENABLE
     - Core copy
   * - ``rst_n`` alone
     - kept
     - returns to 0xFFF, and takes the register again at the end of the first
       slot 0 after the reset, before any candidate of a received crossing
       reaches S1
   * - ``axi_rst_n`` alone
     - returns to 0xFFF
     - kept, and takes 0xFFF at the end of the next slot 0
   * - both
     - returns to 0xFFF
     - returns to 0xFFF

The minimum reset lengths above are unchanged by the register.

Integration
-----------

Pins, clocks, power, port budgets, scan and views are given in the integration notes.
