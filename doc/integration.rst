Station correlator integration notes
====================================

The station correlator is handed to chip integration as one hard block,
``station_correlator``, in ASAP7, with its 18 SRAM macros inside. These notes
give what the processor's top level needs to place, connect, time, power and
test it. The ports and registers are given in the interface description, and
the function in the specification.

Layouts and views
-----------------

The block exists as three layouts. The frozen layout (``build/pnr``) is
built from the RTL with the frozen kit. The layout after the kit-update ECO
(``build/pnr_update``) is the frozen one changed in place for the updated kit,
which bars the full-adder, half-adder and majority cells and raises the wire
capacitance of M1 to M7 by 10%. The ECO replaced the 44 majority cells and
added 6 cells (1 repair and 5 hold buffers), and 26 of the 47,884 standard
cells moved or were removed (run E15, own check in run O9). It is timed without the
40 ps claim-loop margin that the frozen design kept for the update. The
sector-enable layout (``build/pnr_sector_enable``, since release 1.1) is the
kit-update layout with the SECTOR_ENABLE register added by a functional ECO
(run SE14): 212 cells added, 76 removed, 21 resized and 9 moved, 24 of the
added cells flip-flops in the scan chains. Ports, pin positions and layers and
the outline are the same in all three, as sign-off's frozen checks show (runs
S53 and S54), so the top's floorplan and connections do not depend on the
choice. The clock tree of the kit-update layout is the frozen one, and that
of the sector-enable layout differs from it only by the 24 new flip-flops on
existing leaves.

Take the sector-enable layout's views for a chip that is built with the
updated kit and uses SECTOR_ENABLE, the kit-update layout's for one built
with the updated kit without it, and the frozen layout's only for a chip that
stays on the frozen kit. The timing models and the SPEF of each layout are
extracted with its own kit's rules.

``make views`` writes the views of the frozen layout into
``build/pnr/views/``, ``make eco_views`` those of the kit-update layout into
``build/pnr_update/views/``, and ``make sector_enable_views`` those of the
sector-enable layout into ``build/pnr_sector_enable/views/``. Each first
brings its layout up to date with the
sources, and redoes a view only when its inputs have changed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS
     - ``station_correlator.gds``
     - the routed DEF with the kit's cell and SRAM layouts merged in
   * - Abstract LEF
     - ``station_correlator.lef``
     - the routed database, with the pins as drawn and every layer
       obstructed over the whole outline
   * - Netlist
     - ``station_correlator.v``
     - the routed netlist, fill, tap and decap cells included
   * - Timing models
     - ``station_correlator_SS.lib``, ``_TT.lib``, ``_FF.lib`` (``func``),
       ``station_correlator_shift_SS.lib`` and ``station_correlator_capture_SS.lib``
       with their ``_TT`` and ``_FF`` twins
     - the routed database with extracted parasitics and one mode's
       constraints, each mode and corner in a session that holds only that
       corner's libraries and that mode's constraints
   * - Parasitics
     - ``station_correlator.spef``
     - extraction of the routed database with the kit's rules
   * - Constraints
     - ``station_correlator_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - every mode as the layout is timed with it, written out with every
       object resolved
   * - Scan chains
     - ``station_correlator_scan_chains.txt``
     - ``scripts/scan_chains.py``, traced from the routed netlist and
       compared with the stitch stage's summary
   * - Pin map
     - ``station_correlator_pins.csv``
     - ``scripts/pin_map.py``, read from the routed DEF

Each timing model is written from a copy of its mode's constraints without the
driving cell, so its arcs start at the pins and the top applies its own
drivers. The functional models are clocked by ``clk`` and ``axi_clk``, and the
shift and capture models by ``scan_clk`` alone. The shift model also carries
the setup and hold arcs of ``scan_enable``, which the capture model, with
``scan_enable`` held at 0, does not. ``make check_views`` and
``make eco_check_views`` read every view back as the top would (see Read-back
check below).

Pins
----

Every signal pin lies on the die edge. The pin map view gives each pin's
direction, edge, order along the edge, layer, centre and size in um, with the
origin at the south-west corner of the die. The order counts from the south
end on the west and east edges and from the west end on the south edge. The
table below groups neighbouring pins of one bus, and gives the centre of the
first and last pin of each group along its edge (y on the west and east
edges, x on the south edge).

The west edge holds the 12 sectors' links in sector order from the south,
each as ``phi_valid``, 32 bits of ``phi_data``, ``theta_valid`` and 128 bits
of ``theta_data``, with ``bx_start`` between sectors 5 and 6. Its pins
alternate between M4 and M6. The results leave on M4 at mid-height of the
east edge. The AXI4-Lite port, the clocks, resets and mode pins and the 16
scan pairs are on M5 along the south edge. The north edge has no pins.

.. generated pins: scripts/integration_doc.py, make integration_doc

From the pin map of the frozen layout (run R22): the block measures 337.176 x
170.640 um and has 2139 signal pins (1945 west, 145 south, 49 east).

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Ports (bits in edge order)
     - Pins
     - Layer
     - First (um)
     - Last (um)
   * - west
     - 1
     - ``phi_valid[0]``
     - 1
     - M4
     - 6.204
     - 6.204
   * - west
     - 2 to 33
     - ``phi_data[0:31]``
     - 32
     - M6 and M4 alternately
     - 6.288
     - 8.796
   * - west
     - 34
     - ``theta_valid[0]``
     - 1
     - M6
     - 8.912
     - 8.912
   * - west
     - 35 to 162
     - ``theta_data[0:127]``
     - 128
     - M4 and M6 alternately
     - 8.988
     - 19.280
   * - west
     - 163
     - ``phi_valid[1]``
     - 1
     - M4
     - 19.404
     - 19.404
   * - west
     - 164 to 195
     - ``phi_data[32:63]``
     - 32
     - M6 and M4 alternately
     - 19.472
     - 21.996
   * - west
     - 196
     - ``theta_valid[1]``
     - 1
     - M6
     - 22.096
     - 22.096
   * - west
     - 197 to 324
     - ``theta_data[128:255]``
     - 128
     - M4 and M6 alternately
     - 22.140
     - 32.464
   * - west
     - 325
     - ``phi_valid[2]``
     - 1
     - M4
     - 32.556
     - 32.556
   * - west
     - 326 to 357
     - ``phi_data[64:95]``
     - 32
     - M6 and M4 alternately
     - 32.656
     - 35.196
   * - west
     - 358
     - ``theta_valid[2]``
     - 1
     - M6
     - 35.280
     - 35.280
   * - west
     - 359 to 486
     - ``theta_data[256:383]``
     - 128
     - M4 and M6 alternately
     - 35.340
     - 45.648
   * - west
     - 487
     - ``phi_valid[3]``
     - 1
     - M4
     - 45.756
     - 45.756
   * - west
     - 488 to 519
     - ``phi_data[96:127]``
     - 32
     - M6 and M4 alternately
     - 45.840
     - 48.348
   * - west
     - 520
     - ``theta_valid[3]``
     - 1
     - M6
     - 48.464
     - 48.464
   * - west
     - 521 to 648
     - ``theta_data[384:511]``
     - 128
     - M4 and M6 alternately
     - 48.540
     - 58.896
   * - west
     - 649
     - ``phi_valid[4]``
     - 1
     - M4
     - 58.956
     - 58.956
   * - west
     - 650 to 681
     - ``phi_data[128:159]``
     - 32
     - M6 and M4 alternately
     - 59.024
     - 61.548
   * - west
     - 682
     - ``theta_valid[4]``
     - 1
     - M6
     - 61.648
     - 61.648
   * - west
     - 683 to 810
     - ``theta_data[512:639]``
     - 128
     - M4 and M6 alternately
     - 61.692
     - 72.080
   * - west
     - 811
     - ``phi_valid[5]``
     - 1
     - M4
     - 72.156
     - 72.156
   * - west
     - 812 to 843
     - ``phi_data[160:191]``
     - 32
     - M6 and M4 alternately
     - 72.208
     - 74.748
   * - west
     - 844
     - ``theta_valid[5]``
     - 1
     - M6
     - 74.832
     - 74.832
   * - west
     - 845 to 972
     - ``theta_data[640:767]``
     - 128
     - M4 and M6 alternately
     - 74.892
     - 85.264
   * - west
     - 973
     - ``bx_start``
     - 1
     - M4
     - 85.308
     - 85.308
   * - west
     - 974
     - ``phi_valid[6]``
     - 1
     - M6
     - 85.392
     - 85.392
   * - west
     - 975 to 1006
     - ``phi_data[192:223]``
     - 32
     - M4 and M6 alternately
     - 85.500
     - 88.016
   * - west
     - 1007
     - ``theta_valid[6]``
     - 1
     - M4
     - 88.092
     - 88.092
   * - west
     - 1008 to 1135
     - ``theta_data[768:895]``
     - 128
     - M6 and M4 alternately
     - 88.144
     - 98.508
   * - west
     - 1136
     - ``phi_valid[7]``
     - 1
     - M6
     - 98.576
     - 98.576
   * - west
     - 1137 to 1168
     - ``phi_data[224:255]``
     - 32
     - M4 and M6 alternately
     - 98.652
     - 101.200
   * - west
     - 1169
     - ``theta_valid[7]``
     - 1
     - M4
     - 101.292
     - 101.292
   * - west
     - 1170 to 1297
     - ``theta_data[896:1023]``
     - 128
     - M6 and M4 alternately
     - 101.328
     - 111.708
   * - west
     - 1298
     - ``phi_valid[8]``
     - 1
     - M6
     - 111.760
     - 111.760
   * - west
     - 1299 to 1330
     - ``phi_data[256:287]``
     - 32
     - M4 and M6 alternately
     - 111.852
     - 114.384
   * - west
     - 1331
     - ``theta_valid[8]``
     - 1
     - M4
     - 114.444
     - 114.444
   * - west
     - 1332 to 1459
     - ``theta_data[1024:1151]``
     - 128
     - M6 and M4 alternately
     - 114.512
     - 124.860
   * - west
     - 1460
     - ``phi_valid[9]``
     - 1
     - M6
     - 124.944
     - 124.944
   * - west
     - 1461 to 1492
     - ``phi_data[288:319]``
     - 32
     - M4 and M6 alternately
     - 125.052
     - 127.568
   * - west
     - 1493
     - ``theta_valid[9]``
     - 1
     - M4
     - 127.644
     - 127.644
   * - west
     - 1494 to 1621
     - ``theta_data[1152:1279]``
     - 128
     - M6 and M4 alternately
     - 127.760
     - 138.060
   * - west
     - 1622
     - ``phi_valid[10]``
     - 1
     - M6
     - 138.128
     - 138.128
   * - west
     - 1623 to 1654
     - ``phi_data[320:351]``
     - 32
     - M4 and M6 alternately
     - 138.252
     - 140.752
   * - west
     - 1655
     - ``theta_valid[10]``
     - 1
     - M4
     - 140.844
     - 140.844
   * - west
     - 1656 to 1783
     - ``theta_data[1280:1407]``
     - 128
     - M6 and M4 alternately
     - 140.944
     - 151.260
   * - west
     - 1784
     - ``phi_valid[11]``
     - 1
     - M6
     - 151.312
     - 151.312
   * - west
     - 1785 to 1816
     - ``phi_data[352:383]``
     - 32
     - M4 and M6 alternately
     - 151.404
     - 153.936
   * - west
     - 1817
     - ``theta_valid[11]``
     - 1
     - M4
     - 153.996
     - 153.996
   * - west
     - 1818 to 1945
     - ``theta_data[1408:1535]``
     - 128
     - M6 and M4 alternately
     - 154.128
     - 164.460
   * - south
     - 1
     - ``scan_in[0]``
     - 1
     - M5
     - 4.044
     - 4.044
   * - south
     - 2 to 3
     - ``s_axi_araddr[0:1]``
     - 2
     - M5
     - 6.252
     - 6.348
   * - south
     - 4 to 5
     - ``s_axi_awaddr[0:1]``
     - 2
     - M5
     - 6.444
     - 6.540
   * - south
     - 6
     - ``scan_out[0]``
     - 1
     - M5
     - 24.492
     - 24.492
   * - south
     - 7
     - ``scan_in[1]``
     - 1
     - M5
     - 24.588
     - 24.588
   * - south
     - 8
     - ``scan_out[1]``
     - 1
     - M5
     - 45.036
     - 45.036
   * - south
     - 9
     - ``scan_in[2]``
     - 1
     - M5
     - 45.228
     - 45.228
   * - south
     - 10
     - ``scan_out[2]``
     - 1
     - M5
     - 64.812
     - 64.812
   * - south
     - 11
     - ``scan_in[3]``
     - 1
     - M5
     - 65.772
     - 65.772
   * - south
     - 12
     - ``s_axi_wvalid``
     - 1
     - M5
     - 74.316
     - 74.316
   * - south
     - 13 to 16
     - ``s_axi_wstrb[3:0]``
     - 4
     - M5
     - 74.412
     - 74.700
   * - south
     - 17
     - ``s_axi_wready``
     - 1
     - M5
     - 74.796
     - 74.796
   * - south
     - 18 to 28
     - ``s_axi_wdata[9:3, 31, 28:26]``
     - 11
     - M5
     - 74.892
     - 75.852
   * - south
     - 29
     - ``s_axi_bresp[0]``
     - 1
     - M5
     - 75.948
     - 75.948
   * - south
     - 30
     - ``s_axi_rresp[0]``
     - 1
     - M5
     - 76.044
     - 76.044
   * - south
     - 31 to 51
     - ``s_axi_wdata[25:24, 14:13, 11, 29, 20, 30, 2, 23:21, 19, 1, 18:15, 12, 10, 0]``
     - 21
     - M5
     - 76.140
     - 78.060
   * - south
     - 52
     - ``s_axi_rvalid``
     - 1
     - M5
     - 78.156
     - 78.156
   * - south
     - 53
     - ``s_axi_rresp[1]``
     - 1
     - M5
     - 78.252
     - 78.252
   * - south
     - 54
     - ``s_axi_rready``
     - 1
     - M5
     - 78.348
     - 78.348
   * - south
     - 55 to 57
     - ``s_axi_rdata[9:7]``
     - 3
     - M5
     - 78.444
     - 78.636
   * - south
     - 58
     - ``s_axi_bready``
     - 1
     - M5
     - 78.732
     - 78.732
   * - south
     - 59
     - ``s_axi_bvalid``
     - 1
     - M5
     - 78.828
     - 78.828
   * - south
     - 60 to 61
     - ``s_axi_rdata[6:5]``
     - 2
     - M5
     - 78.924
     - 79.020
   * - south
     - 62
     - ``s_axi_bresp[1]``
     - 1
     - M5
     - 79.116
     - 79.116
   * - south
     - 63
     - ``s_axi_awvalid``
     - 1
     - M5
     - 79.212
     - 79.212
   * - south
     - 64
     - ``s_axi_awready``
     - 1
     - M5
     - 79.308
     - 79.308
   * - south
     - 65
     - ``s_axi_arvalid``
     - 1
     - M5
     - 79.404
     - 79.404
   * - south
     - 66
     - ``s_axi_arready``
     - 1
     - M5
     - 79.500
     - 79.500
   * - south
     - 67 to 69
     - ``s_axi_awaddr[9:8, 11]``
     - 3
     - M5
     - 79.596
     - 79.788
   * - south
     - 70 to 71
     - ``s_axi_araddr[11:10]``
     - 2
     - M5
     - 79.884
     - 79.980
   * - south
     - 72
     - ``s_axi_awaddr[10]``
     - 1
     - M5
     - 80.076
     - 80.076
   * - south
     - 73 to 77
     - ``s_axi_araddr[9:7, 5:4]``
     - 5
     - M5
     - 80.172
     - 80.556
   * - south
     - 78 to 80
     - ``s_axi_awaddr[7, 5:4]``
     - 3
     - M5
     - 80.652
     - 80.844
   * - south
     - 81
     - ``s_axi_rdata[3]``
     - 1
     - M5
     - 80.940
     - 80.940
   * - south
     - 82
     - ``s_axi_araddr[6]``
     - 1
     - M5
     - 81.036
     - 81.036
   * - south
     - 83 to 85
     - ``s_axi_awaddr[6, 3:2]``
     - 3
     - M5
     - 81.132
     - 81.324
   * - south
     - 86 to 87
     - ``s_axi_araddr[3:2]``
     - 2
     - M5
     - 81.420
     - 81.516
   * - south
     - 88 to 113
     - ``s_axi_rdata[0, 2, 4, 31:30, 1, 29:17, 14, 16:15, 13:10]``
     - 26
     - M5
     - 81.612
     - 84.012
   * - south
     - 114
     - ``scan_out[3]``
     - 1
     - M5
     - 86.124
     - 86.124
   * - south
     - 115
     - ``scan_in[4]``
     - 1
     - M5
     - 86.316
     - 86.316
   * - south
     - 116
     - ``scan_out[4]``
     - 1
     - M5
     - 106.860
     - 106.860
   * - south
     - 117
     - ``scan_in[5]``
     - 1
     - M5
     - 106.956
     - 106.956
   * - south
     - 118
     - ``scan_out[5]``
     - 1
     - M5
     - 127.404
     - 127.404
   * - south
     - 119
     - ``scan_in[6]``
     - 1
     - M5
     - 127.500
     - 127.500
   * - south
     - 120
     - ``scan_out[6]``
     - 1
     - M5
     - 147.948
     - 147.948
   * - south
     - 121
     - ``scan_in[7]``
     - 1
     - M5
     - 148.044
     - 148.044
   * - south
     - 122
     - ``axi_clk``
     - 1
     - M5
     - 158.604
     - 158.604
   * - south
     - 123
     - ``axi_rst_n``
     - 1
     - M5
     - 158.700
     - 158.700
   * - south
     - 124
     - ``clk``
     - 1
     - M5
     - 158.796
     - 158.796
   * - south
     - 125
     - ``rst_n``
     - 1
     - M5
     - 158.892
     - 158.892
   * - south
     - 126
     - ``scan_clk``
     - 1
     - M5
     - 158.988
     - 158.988
   * - south
     - 127
     - ``test_mode``
     - 1
     - M5
     - 159.084
     - 159.084
   * - south
     - 128
     - ``scan_enable``
     - 1
     - M5
     - 159.180
     - 159.180
   * - south
     - 129
     - ``scan_out[7]``
     - 1
     - M5
     - 161.964
     - 161.964
   * - south
     - 130
     - ``scan_in[8]``
     - 1
     - M5
     - 168.588
     - 168.588
   * - south
     - 131
     - ``scan_out[8]``
     - 1
     - M5
     - 169.260
     - 169.260
   * - south
     - 132
     - ``scan_in[9]``
     - 1
     - M5
     - 189.228
     - 189.228
   * - south
     - 133
     - ``scan_out[9]``
     - 1
     - M5
     - 190.764
     - 190.764
   * - south
     - 134
     - ``scan_in[10]``
     - 1
     - M5
     - 209.772
     - 209.772
   * - south
     - 135
     - ``scan_out[10]``
     - 1
     - M5
     - 211.788
     - 211.788
   * - south
     - 136
     - ``scan_in[11]``
     - 1
     - M5
     - 230.316
     - 230.316
   * - south
     - 137
     - ``scan_out[11]``
     - 1
     - M5
     - 233.868
     - 233.868
   * - south
     - 138
     - ``scan_in[12]``
     - 1
     - M5
     - 250.956
     - 250.956
   * - south
     - 139
     - ``scan_out[12]``
     - 1
     - M5
     - 253.068
     - 253.068
   * - south
     - 140
     - ``scan_in[13]``
     - 1
     - M5
     - 271.500
     - 271.500
   * - south
     - 141
     - ``scan_out[13]``
     - 1
     - M5
     - 273.132
     - 273.132
   * - south
     - 142
     - ``scan_in[14]``
     - 1
     - M5
     - 292.044
     - 292.044
   * - south
     - 143 to 144
     - ``scan_out[14:15]``
     - 2
     - M5
     - 292.620
     - 312.684
   * - south
     - 145
     - ``scan_in[15]``
     - 1
     - M5
     - 312.780
     - 312.780
   * - east
     - 1
     - ``result_valid``
     - 1
     - M4
     - 80.604
     - 80.604
   * - east
     - 2 to 49
     - ``result_data[0:47]``
     - 48
     - M4
     - 80.796
     - 89.820

.. end of generated pins

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Requirement at the pin
   * - ``clk``
     - 891 ps
     - core clock
   * - ``axi_clk``
     - 1782 ps
     - from the source of ``clk``; each rising edge within 20 ps of every
       second rising edge of ``clk``
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - shift and capture clock; held low in the functional mode

The 20 ps between ``axi_clk`` and ``clk`` are the top's to keep at the block's
pins. The block's constraints add them to the uncertainty of every path
between the two clocks, in both directions and at setup and hold. Inside the
block the ``axi_clk`` tree meets the ``clk`` tree within 20 ps at the
registers that cross (7.2 ps at SS in run R22, 10.2 ps after the kit-update
ECO in run E15 and 5.5 ps after the sector-enable ECO in run SE14, from the
own clock-tree check, run O9). The insertion delay of the trees is part of the timing
models' arcs.

``rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. Each
must be held low for at least four cycles of its own clock (``rst_n`` four
``clk`` cycles, ``axi_rst_n`` four ``axi_clk`` cycles) with the clocks running
(interface description, Resets). ``rst_n`` feeds only the first stage of the
core's two-stage synchronizer. ``axi_rst_n`` drives the asynchronous clear of
both stages of the AXI synchronizer, and in the functional mode its low level
passes through them, without waiting for a clock edge, to the three ready
outputs and to the inputs of the AXI registers that have a reset. The paths
from each pin are bounded to one cycle of its own clock, with no hold check.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_enable``
     - Clock of both domains
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``axi_clk``
   * - ``shift``
     - 1
     - 1 while shifting, free in the timing
     - ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - ``scan_clk``

In both test modes a clock mux in front of each tree selects ``scan_clk`` and
``test_mode`` holds both internal resets inactive. In the shift mode
``scan_enable`` puts every flip-flop on its scan input and holds the SRAMs'
chip and write enables low, so shifting never writes a table. In the capture
mode every flip-flop takes its functional input, and the SRAMs are enabled as
the functional logic commands from the scanned-in state, so a capture cycle
can read any SRAM and write scan data into any table. A test is run as
follows:

1. With ``scan_clk`` low, set ``test_mode`` and ``scan_enable`` to 1 and hold
   ``test_mode`` for the whole test.
2. Shift on ``scan_clk`` at up to 100 MHz. Each chain takes one bit per
   rising edge from its ``scan_in`` and gives one on its ``scan_out``. The
   project's shift test, which passed through all 16 chains of the routed
   netlist of each layout (runs R22, E15 and SE14), changes the inputs and
   reads the outputs at the falling edge.
3. For each capture cycle, set ``scan_enable`` to 0 within 3 ns after a
   rising edge of ``scan_clk`` (its budget, under Port budgets), give the
   next rising edge as the capture edge, and set ``scan_enable`` to 1 again
   within 3 ns after that edge, before the next shift.
4. Stop with ``scan_clk`` low, set ``scan_enable`` and ``test_mode`` to 0,
   reset both domains, and load every table again before functional use,
   because the registers hold the shifted data and capture cycles may have
   written scan data into the SRAMs.

When ``test_mode`` falls with ``axi_rst_n`` low, the AXI domain is in reset at
once, because the low pin holds both stages of its synchronizer clear. The
ready outputs are low from that moment, and the domain's registers take their
reset at the first rising edge of ``axi_clk``, before which ``s_axi_bvalid``
and ``s_axi_rvalid`` can still be high with scan data. The second stage of the
core's synchronizer still holds scan data, so the core can run on from the
scanned-in state for the first two rising edges of ``clk``. In those edges the
SRAMs can be written, and ``result_valid`` can be high with scan data up to
the third rising edge of ``clk``. Both reset pins must therefore be low before
``test_mode`` falls and stay low for at least four cycles of their own clock
after it, with ``clk`` and ``axi_clk`` running, and the results are ignored
until the core's reset has taken hold. The port takes its first transfer once
both domains have left reset, which is the fourth rising edge of ``axi_clk``
after ``axi_rst_n`` rises when ``rst_n`` rises no later, so the reload can be
offered as soon as the pins rise.

The tables can be loaded in any order. CONTROL returns to 0 with the AXI
reset, so no crossing is issued during the reload, and ENABLE is set after
the last table write. STAGING and ROAD_ADDR keep scan data through the reset,
so each road is loaded with ROAD_ADDR and all eight STAGING words before its
ROAD_COMMIT. A reload of every entry takes 10,752 writes, about 80,000
``clk`` cycles (71 us) while no crossing is issued.

The shift and capture modes time the paths between the two domains on
``scan_clk`` alone, without the 20 ps between the functional clock pins. The
port budgets of both test modes are given under Port budgets.

Every scan flip-flop is an SDFH, which has only the inverting output ``QN``,
and passes the chain on from it, so each chain inverts once per flip-flop. A
chain of odd length returns the complement of what was shifted in. The scan
chain view gives every chain's ports, clock domain, length and polarity and
its flip-flops in shift order. The chains stay within one clock domain, which
leaves the ``axi_clk`` chain shorter than the others.

.. generated chains: scripts/integration_doc.py, make integration_doc

From the scan chain view of the frozen layout (run R22): 16 chains, 8,556
flip-flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Domain
     - Length
     - Inverting
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 545
     - yes
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 546
     - no
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 546
     - no
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 545
     - yes
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 546
     - no
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 546
     - no
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 546
     - no
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk``
     - 545
     - yes
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``clk``
     - 546
     - no
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - ``axi_clk``
     - 370
     - no
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - ``clk``
     - 546
     - no
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - ``clk``
     - 546
     - no
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - ``clk``
     - 545
     - yes
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - ``clk``
     - 546
     - no
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - ``clk``
     - 546
     - no
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - ``clk``
     - 546
     - no

.. end of generated chains

Power
-----

``VDD`` and ``VSS`` are pins on M9, vertical straps across the block. The
block's grid carries them down through a mesh on M8 and M9, straps on M5 to
M7 (M5 also over the SRAMs to reach their M4 supply pins) and followpin rails
on M1 and M2.

.. generated supplies: scripts/integration_doc.py, make integration_doc

From the pin map of the frozen layout (run R22).

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Centres x (um)
     - Pitch (um)
     - Extent y (um)
   * - ``VDD``
     - M9
     - 15
     - 1.6
     - 23.760 to 326.160
     - 21.6
     - 2.151 to 168.489
   * - ``VSS``
     - M9
     - 15
     - 1.6
     - 12.960 to 315.360
     - 21.6
     - 2.151 to 168.489

.. end of generated supplies

.. generated power: scripts/integration_doc.py, make integration_doc

Supply 0.70 V at TT, from the block's TT timing model. Both figures are
estimates, because they rest on the typical-only SRAM views.

.. list-table::
   :header-rows: 1

   * - Layout
     - Run
     - Power at TT on the workload (mW)
     - Supply current at 0.70 V (mA)
   * - frozen
     - run S52
     - 130.2
     - 186
   * - kit-update
     - run S53
     - 130.3
     - 186
   * - sector-enable
     - run S54
     - 130.3
     - 186

.. end of generated power

The figures above are averages over the simulated workload. In run S52,
122.8 mW of the 130.2 mW were in the SRAMs as their views state it. The
records hold no peak current and no figure at SS or FF. From its M9 pins to
the cells the block's grid adds a static drop of 1.69% of the supply on
``VDD`` and 1.41% on ``VSS``, about 11.8 mV and 9.8 mV at 0.70 V (run S52,
estimate), 1.76% and 1.41% after the kit-update ECO (run S53) and 1.76% and
1.41% after the sector-enable ECO (run S54), against the
specification's 3% per rail. The top's own drop to the M9 pins comes on
top of it.

Over the block the top may run only ``VDD`` and ``VSS``, on M8 and M9, and
must not short the block's own mesh there. No signal of the top crosses the
block. The block keeps its signals on M1 to M7 (sign-off's routing check, top
signal layer M7 in runs S52, S53 and S54), and its abstract obstructs M1 to M9 over
the whole outline.

Port budgets
------------

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R``, and every output
drives 10 fF. Input and output delays count from the mean clock arrival at
the block's registers. An input budget is the time after the clock edge that
the top may take to bring a signal to the pin, and an output budget the time
before the next edge that it keeps for its own path from the pin. Minimum
delays are 0 on every port but the resets, so the top's paths may change a
pin from the clock edge on.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func``
   * - ``theta_*``, ``bx_start``
     - ``clk``
     - input 400 ps
   * - ``phi_*``
     - ``clk``
     - input 360 ps
   * - ``result_*``
     - ``clk``
     - output 445 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - input and output 890 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - input 400 ps, output 445 ps (they carry nothing in this mode)
   * - ``rst_n``, ``axi_rst_n``
     - none
     - 891 ps and 1782 ps from the pin, no hold check, in every mode
   * - all but the resets, in ``shift`` and ``capture``
     - ``scan_clk``
     - input and output 3 ns

The constraints hold ``test_mode`` at 1 in both test modes, and
``scan_enable`` at 0 in ``capture``, so the budgets of those pins time nothing
there. The shift mode leaves ``scan_enable`` free, although it is 1 while the
chains shift. Its paths from the pin through its buffer tree to the scan
flip-flops' SE pins, the clock gates' test pins and the SRAM enable gates are
timed against ``scan_clk`` with the 3 ns budget, for setup against the next
rising edge and for hold against the rising edge at which the pin changes.
The flip-flops' functional inputs are then timed in ``shift`` too, as in
``capture``.

The budgets are met with 25 ps of setup and 8 ps of hold uncertainty on every
clock, 20 ps more on paths between ``clk`` and ``axi_clk`` in ``func``,
derates of 5% on cells and wires and 10% on the SRAM arcs, and at most 80 ps
of transition on the clock paths.

Limits of the views
-------------------

- The SRAM views are typical only, and every corner's model rests on them,
  so every timing and power figure that includes an SRAM arc is an estimate.
- The kit has one set of extraction rules, so one SPEF serves every corner.
- The netlist holds about 97,000 fill, tap and decap cells (``make
  check_views``), for which the kit has no timing view. They connect
  nothing, and a timer links them as empty black boxes.

Read-back check
---------------

``make check_views`` reads the frozen layout's views back in the open tools
as the top would, and ``make eco_check_views`` those of the ECO layout. It
loads the kit's technology and cell LEFs, the SRAM LEFs and the abstract
together and compares the block's macro with the DEF's die, the netlist's
ports and the pin map. It loads each mode's model of each corner with the
kit's Liberty of that corner, and checks that the model carries its own
library name and that its setup, hold and clock-to-output arcs start from
that mode's clocks and no others. It links the netlist against the kit's and
the SRAMs' Liberty, annotates the SPEF and parses the annotation report,
reads the three constraint files on the netlist without warnings and checks
the clocks that each defines, opens the GDS in KLayout, and checks
that the scan chain view and the pin map hold every scan flip-flop and every
port of the netlist once. A missing file, an error, a warning where none may
be, or a line of output that it cannot parse fails it.
``make check_views_faults`` shows it failing on damaged copies of the views.
