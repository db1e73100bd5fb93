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
     - 1 in shift mode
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

Addresses are byte addresses. Unlisted addresses answer SLVERR and read as 0.
A write to a read-only register is ignored and answered OKAY. ``wstrb`` is
honoured for CONTROL, SECTOR_ENABLE, ROAD_ADDR and STAGING. For the table
windows, COMMAND and ROAD_COMMIT the whole word is taken whatever ``wstrb``
is.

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
       crossing number, bit 4 the current crossing is issued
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
which return all 32 bits as written. Reading STATUS, LINK_ERRORS and
STROBE_ERRORS returns the value of the core register in the cycle in which the
read is taken.

Table accesses
~~~~~~~~~~~~~~

Reads and writes of ROAD_SELECT, OUTPUT_TABLE and ROAD_READ, and writes of
ROAD_COMMIT and COMMAND, are table accesses. The AXI side raises a request
level, the core issues the access in its next free slot (specification,
issue schedule), and the core raises an acknowledge level in the cycle after
the access leaves S7. The AXI side then gives its response, with the read
data for a read, and drops the request, and the core drops the acknowledge.
A table access takes between 10 and about 40 ``clk`` cycles, the longer when
it waits for slot 24 of an enabled crossing.

The ready signals come from registers. In a cycle in which the port is idle
and a write (``s_axi_awvalid`` and ``s_axi_wvalid`` both high) or a read is
offered, it raises ``s_axi_awready`` and ``s_axi_wready`` together, or
``s_axi_arready``, for exactly one ``axi_clk`` cycle. A register access
answers in the cycle after the handshake, and a table access in the cycle
after the port sees the acknowledge. A write whose address or data alone is
offered does not hold back a read.

The port takes one transfer at a time. It accepts a new write address and
write data (together) or a new read address only when no response is pending,
no table access is outstanding, the core's busy level is low, and neither
domain is in reset. The core's busy level is high from the issue of a table
access until its acknowledge has fallen.

Order and conflicts
~~~~~~~~~~~~~~~~~~~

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
   * - the clear command and an error in the same ``clk`` cycle
     - the counter reads 0 afterwards; the error is not counted
   * - the resynchronize command and a theta word in the same cycle
     - the reference is unloaded at the end of that cycle, and the next theta
       word loads it
   * - a CONTROL write and a crossing
     - ENABLE takes effect at the next slot 0; QUALITY_ONLY takes effect for
       every mask fetched from the next ``clk`` cycle on
   * - a SECTOR_ENABLE write and a crossing
     - the core's copy takes the register at the end of every slot 0, so a
       write applies to the candidates of the first crossing whose slot 0
       ends after the write has landed, and never to part of a crossing; the
       crossing-number reference takes the register as it stands in the cycle
       after the theta words that load it (specification, Sector enable)

Resets
------

Both resets are active low and asynchronous at the pin. Each passes through a
two-stage synchronizer into its own domain, so the logic behind it enters and
leaves reset two cycles of its own clock after the pin. Each must be held low
for at least four cycles of its own clock (``rst_n`` four ``clk`` cycles,
``axi_rst_n`` four ``axi_clk`` cycles), with the clocks running. SRAM contents,
STAGING, ROAD_ADDR and the AXI write-data register are kept through every
reset.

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
     - CONTROL returns to 0, so no crossing is issued from the next slot 0,
       any response not yet given is dropped, and the request falls. A table
       access that the core has issued completes in the core. The port then
       accepts nothing until the core's busy level is low
   * - both
     - the effects of both

No port accepts a transfer while the logic behind it is in reset. The links
are not received while the core is in reset, and the AXI port accepts nothing
while either domain is in reset. The AXI port reads the core's reset at its
own clock edges, so a transfer whose handshake ends in the ``clk`` cycle in
which the core enters reset is held as a pending request and runs after the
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
