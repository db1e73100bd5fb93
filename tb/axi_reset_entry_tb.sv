module axi_reset_entry_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 28;
  localparam int TIMEOUT_EDGES = 100;
  localparam real DRIVE_DELAY = 0.05;

  // register map
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BANKS_READ = 12'h008;
  localparam logic [11:0] COMMAND = 12'h00c;
  localparam logic [11:0] ROAD_ADDR = 12'h010;
  localparam logic [11:0] ROAD_COMMIT = 12'h014;
  localparam logic [11:0] STAGING = 12'h020;
  localparam logic [11:0] LINK_ERRORS = 12'h040;
  localparam logic [11:0] STROBE_ERRORS = 12'h070;
  localparam logic [11:0] ROAD_READ = 12'h080;
  localparam logic [11:0] ROAD_SELECT = 12'h400;
  localparam logic [11:0] OUTPUT_TABLE = 12'h800;

  localparam logic [1:0] OKAY = 2'b00;

  // clocks
  logic clk = 0;
  logic axi_clk = 0;
  int   now = 0;

  always begin
    #0.446;
    axi_clk = ~axi_clk;
    now++;
    clk = 1;
    #0.445;
    clk = 0;
  end

  // pins
  logic          rst_n = 0;
  logic          axi_rst_n = 0;
  logic [11:0]   phi_valid = 0;
  logic [383:0]  phi_data = 0;
  logic [11:0]   theta_valid = 0;
  logic [1535:0] theta_data = 0;
  logic          bx_start = 0;
  logic          result_valid;
  logic [47:0]   result_data;
  logic [11:0]   s_axi_awaddr = 0;
  logic          s_axi_awvalid = 0;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata = 0;
  logic [3:0]    s_axi_wstrb = 4'hf;
  logic          s_axi_wvalid = 0;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 0;
  logic [11:0]   s_axi_araddr = 0;
  logic          s_axi_arvalid = 0;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 0;
  logic [15:0]   scan_out;

  station_correlator dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .phi_valid     (phi_valid),
    .phi_data      (phi_data),
    .theta_valid   (theta_valid),
    .theta_data    (theta_data),
    .bx_start      (bx_start),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (1'b0),
    .scan_enable   (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // results
  int    checks = 0;
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string name, string detail);
    failures++;
    if (first_failure == "") first_failure = name;
    $error("FAIL %s: %s", name, detail);
  endfunction

  function automatic void check(bit ok, string name, string detail);
    checks++;
    if (ok) $display("PASS %s", name);
    else fail(name, detail);
  endfunction

  // protocol monitor
  // Pins are read as the edge sees them. A write or read is counted at an edge that sees its valid and
  // ready high and owes one response, and an edge that samples axi_rst_n low drops whatever is owed.
  bit monitor_on = 0;
  int monitor_errors = 0;
  int writes_owed = 0;
  int reads_owed = 0;
  bit reset_at_last_edge = 0;
  bit bvalid_seen = 0;
  bit rvalid_seen = 0;

  function automatic void monitor_error(string detail);
    monitor_errors++;
    if (monitor_errors <= 40) fail("monitor", $sformatf("cycle %0d: %s", now, detail));
  endfunction

  always @(posedge axi_clk) begin
    if (monitor_on) begin
      if (s_axi_bvalid === 1'b1) bvalid_seen = 1;
      if (s_axi_rvalid === 1'b1) rvalid_seen = 1;
      if (reset_at_last_edge && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        monitor_error($sformatf("bvalid %b rvalid %b after an edge that sampled axi_rst_n low",
                                s_axi_bvalid, s_axi_rvalid));
      else begin
        if (s_axi_bvalid === 1'b1 && writes_owed == 0)
          monitor_error("BVALID with no write taken");
        if (s_axi_rvalid === 1'b1 && reads_owed == 0)
          monitor_error("RVALID with no read taken");
      end
      if (s_axi_awready !== s_axi_wready)
        monitor_error($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && writes_owed > 0) writes_owed--;
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && reads_owed > 0) reads_owed--;
      if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wvalid && s_axi_wready === 1'b1) writes_owed++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) reads_owed++;
    end
    reset_at_last_edge = !axi_rst_n;
    if (reset_at_last_edge) begin
      writes_owed = 0;
      reads_owed = 0;
    end
  end

  // no ready while the pin is low
  always @(negedge axi_rst_n or posedge clk) begin
    #0.02;
    if (monitor_on && axi_rst_n === 1'b0 &&
        (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      monitor_error($sformatf("awready %b wready %b arready %b with axi_rst_n low",
                              s_axi_awready, s_axi_wready, s_axi_arready));
  end

  // crossing strobes
  int strobe_start = -1;
  bit strobe_extra = 0;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    bx_start = 0;
    if (strobe_start >= 0 && now >= strobe_start) begin
      if ((now - strobe_start) % SLOTS == 0) begin
        bx_start = 1;
      end else if (strobe_extra && (now - strobe_start) % SLOTS == 10) begin
        bx_start = 1;
        strobe_extra = 0;
      end
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // a theta word with no phi word is a link error in every cycle it is sent
  task automatic stray_theta(int sector, int count);
    repeat (count) begin
      wait_cycles(1);
      theta_valid = 12'd1 << sector;
      theta_data[128*sector +: 128] = {2'd1, 126'd0};
    end
    wait_cycles(1);
    theta_valid = 0;
  endtask

  // AXI master, driving a little after each edge
  int          ready_edges;
  bit          transfer_done;
  logic [1:0]  response;

  task automatic axi_edge();
    @(posedge axi_clk);
    #(DRIVE_DELAY);
  endtask

  // The ready outputs are registered, so a ready seen after an edge stands until the edge that takes the transfer.
  task automatic write(logic [11:0] address, logic [31:0] data);
    int waited;
    transfer_done = 0;
    response = 2'bxx;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    ready_edges = 0;
    while (s_axi_awready !== 1'b1 && ready_edges < TIMEOUT_EDGES) begin
      axi_edge();
      ready_edges++;
    end
    if (s_axi_awready !== 1'b1) begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      fail("transfer", $sformatf("write of %h not accepted", address));
      return;
    end
    axi_edge();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < TIMEOUT_EDGES) begin
      axi_edge();
      waited++;
    end
    if (s_axi_bvalid !== 1'b1) begin
      fail("transfer", $sformatf("no response to the write of %h", address));
      return;
    end
    response = s_axi_bresp;
    axi_edge();
    transfer_done = 1;
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    int waited;
    transfer_done = 0;
    response = 2'bxx;
    data = 'x;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    ready_edges = 0;
    while (s_axi_arready !== 1'b1 && ready_edges < TIMEOUT_EDGES) begin
      axi_edge();
      ready_edges++;
    end
    if (s_axi_arready !== 1'b1) begin
      s_axi_arvalid = 0;
      fail("transfer", $sformatf("read of %h not accepted", address));
      return;
    end
    axi_edge();
    s_axi_arvalid = 0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < TIMEOUT_EDGES) begin
      axi_edge();
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      fail("transfer", $sformatf("no read data for %h", address));
      return;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_edge();
    transfer_done = 1;
  endtask

  task automatic write_expect_okay(logic [11:0] address, logic [31:0] data, string name);
    write(address, data);
    check(transfer_done && response === OKAY, name, $sformatf("write of %h: done %b response %b", address,
                                                             transfer_done, response));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] want, logic [31:0] mask, string name);
    logic [31:0] data;
    read(address, data);
    check(transfer_done && response === OKAY && (data & mask) === (want & mask), name,
          $sformatf("read of %h returned %h (done %b, response %b), expected %h under mask %h", address, data,
                    transfer_done, response, want, mask));
  endtask

  // axi_rst_n low for five axi_clk cycles, then the pin released after an edge
  task automatic hold_reset();
    repeat (5) @(posedge axi_clk);
    #(DRIVE_DELAY);
    axi_rst_n = 1;

    // a master may raise a valid again from the first edge that sees the pin high
    axi_edge();
  endtask

  // The port leaves reset two edges after the pin and raises its ready one edge later (interface
  // description, Resets and Table accesses), so a transfer offered at the first edge after the release
  // must see its ready at the third.
  task automatic first_read(logic [11:0] address, logic [31:0] want, logic [31:0] mask, string name);
    read_expect(address, want, mask, name);
    check(ready_edges == 2, {name, ", accepted in the first cycle the port can"},
          $sformatf("arready rose at edge %0d after the release, expected 3", ready_edges + 1));
  endtask

  function automatic void check_quiet(string name);
    check(!bvalid_seen && !rvalid_seen, {name, ": no response from the reset to the next offer"},
          $sformatf("bvalid seen %b, rvalid seen %b", bvalid_seen, rvalid_seen));
  endfunction

  // the master is reset with the port and withdraws its offer in the same instant
  task automatic withdrawn_write(logic [11:0] address, logic [31:0] data, string name);
    int waited;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    waited = 0;
    while (s_axi_awready !== 1'b1 && waited < TIMEOUT_EDGES) begin
      axi_edge();
      waited++;
    end
    check(s_axi_awready === 1'b1 && s_axi_wready === 1'b1, {name, ": awready and wready raised"},
          $sformatf("awready %b wready %b after %0d edges", s_axi_awready, s_axi_wready, waited));

    axi_rst_n = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    bvalid_seen = 0;
    rvalid_seen = 0;
    #0.02;
    check(s_axi_awready === 1'b0 && s_axi_wready === 1'b0, {name, ": awready and wready fall with the pin"},
          $sformatf("awready %b wready %b", s_axi_awready, s_axi_wready));

    hold_reset();
    check_quiet(name);
  endtask

  task automatic withdrawn_read(logic [11:0] address, string name);
    int waited;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < TIMEOUT_EDGES) begin
      axi_edge();
      waited++;
    end
    check(s_axi_arready === 1'b1, {name, ": arready raised"},
          $sformatf("arready %b after %0d edges", s_axi_arready, waited));

    axi_rst_n = 0;
    s_axi_arvalid = 0;
    bvalid_seen = 0;
    rvalid_seen = 0;
    #0.02;
    check(s_axi_arready === 1'b0, {name, ": arready falls with the pin"}, $sformatf("arready %b", s_axi_arready));

    hold_reset();
    check_quiet(name);
  endtask

  // cases

  task automatic case_table_write();
    $display("CASE 1 withdrawn ROAD_SELECT[183] write");
    write_expect_okay(ROAD_SELECT + 4*183, 32'hE930_8DEE, "case 1 set-up: ROAD_SELECT[183] written");
    read_expect(ROAD_SELECT + 4*183, 32'hE930_8DEE, '1, "case 1 set-up: ROAD_SELECT[183] reads back");
    withdrawn_write(ROAD_SELECT + 4*183, 32'h16CF_7211, "case 1");
    first_read(ROAD_SELECT + 4*183, 32'hE930_8DEE, '1, "case 1: ROAD_SELECT[183] keeps 0xE9308DEE");
  endtask

  task automatic case_staging();
    $display("CASE 2a withdrawn STAGING[5] write");
    write_expect_okay(STAGING + 4*5, 32'h5A5A_C3C3, "case 2a set-up: STAGING[5] written");
    read_expect(STAGING + 4*5, 32'h5A5A_C3C3, '1, "case 2a set-up: STAGING[5] reads back");
    withdrawn_write(STAGING + 4*5, 32'hA5A5_3C3C, "case 2a");
    first_read(STAGING + 4*5, 32'h5A5A_C3C3, '1, "case 2a: STAGING[5] keeps its value");
  endtask

  task automatic case_road_address();
    $display("CASE 2b withdrawn ROAD_ADDR write");
    write_expect_okay(ROAD_ADDR, 32'h155, "case 2b set-up: ROAD_ADDR written");
    read_expect(ROAD_ADDR, 32'h155, '1, "case 2b set-up: ROAD_ADDR reads back");
    withdrawn_write(ROAD_ADDR, 32'h2AA, "case 2b");
    first_read(ROAD_ADDR, 32'h155, '1, "case 2b: ROAD_ADDR keeps its value");
  endtask

  task automatic case_output_table();
    $display("CASE 2c withdrawn OUTPUT_TABLE[77] write");
    write_expect_okay(OUTPUT_TABLE + 4*77, 32'h3C0F_1E2D, "case 2c set-up: OUTPUT_TABLE[77] written");
    read_expect(OUTPUT_TABLE + 4*77, 32'h3C0F_1E2D, '1, "case 2c set-up: OUTPUT_TABLE[77] reads back");
    withdrawn_write(OUTPUT_TABLE + 4*77, 32'hC3F0_E1D2, "case 2c");
    first_read(OUTPUT_TABLE + 4*77, 32'h3C0F_1E2D, '1, "case 2c: OUTPUT_TABLE[77] keeps its value");
  endtask

  function automatic logic [31:0] old_pattern(int j);
    return 32'h1100_0000 * (j + 1) + 32'h0000_0C70 + j;
  endfunction

  function automatic logic [31:0] new_pattern(int j);
    return ~old_pattern(j);
  endfunction

  task automatic case_road_commit();
    logic [31:0] data;
    bit          matched;
    $display("CASE 2d withdrawn ROAD_COMMIT to road 199");
    write_expect_okay(ROAD_ADDR, 199, "case 2d set-up: ROAD_ADDR written");
    for (int j = 0; j < 8; j++) write(12'(STAGING + 4*j), old_pattern(j));
    write_expect_okay(ROAD_COMMIT, 0, "case 2d set-up: road 199 committed");
    matched = 1;
    for (int j = 0; j < 8; j++) begin
      read(12'(ROAD_READ + 4*j), data);
      if (data !== old_pattern(j)) matched = 0;
    end
    check(matched, "case 2d set-up: road 199 reads back through ROAD_READ", "a pattern differs");
    for (int j = 0; j < 8; j++) write(12'(STAGING + 4*j), new_pattern(j));
    read_expect(STAGING + 4*7, new_pattern(7), '1, "case 2d set-up: STAGING holds the next road");

    withdrawn_write(ROAD_COMMIT, 0, "case 2d");
    first_read(ROAD_READ, old_pattern(0), '1, "case 2d: ROAD_READ[0] of road 199 keeps its old pattern");
    matched = 1;
    for (int j = 1; j < 8; j++) begin
      read(12'(ROAD_READ + 4*j), data);
      if (data !== old_pattern(j)) matched = 0;
    end
    check(matched, "case 2d: ROAD_READ[1] to [7] of road 199 keep their old patterns", "a pattern was replaced");

    // the same commit, taken, must replace the road
    write_expect_okay(ROAD_COMMIT, 0, "case 2d control: road 199 committed");
    read_expect(ROAD_READ + 4*3, new_pattern(3), '1, "case 2d control: ROAD_READ[3] takes the new pattern");
  endtask

  task automatic case_clear();
    $display("CASE 2e withdrawn COMMAND clear");
    stray_theta(5, 3);
    strobe_extra = 1;
    wait_cycles(2 * SLOTS);
    read_expect(LINK_ERRORS + 4*5, 3, 32'hff, "case 2e set-up: LINK_ERRORS[5] counts 3");
    read_expect(STROBE_ERRORS, 1, 32'hff, "case 2e set-up: STROBE_ERRORS counts 1");

    withdrawn_write(COMMAND, 1, "case 2e");
    first_read(LINK_ERRORS + 4*5, 3, 32'hff, "case 2e: LINK_ERRORS[5] still counts 3");
    read_expect(STROBE_ERRORS, 1, 32'hff, "case 2e: STROBE_ERRORS still counts 1");

    // the same command, taken, must clear both
    write_expect_okay(COMMAND, 1, "case 2e control: clear written");
    read_expect(LINK_ERRORS + 4*5, 0, 32'hff, "case 2e control: LINK_ERRORS[5] cleared");
    read_expect(STROBE_ERRORS, 0, 32'hff, "case 2e control: STROBE_ERRORS cleared");
  endtask

  // the reference was loaded by the stray theta words of the clear case, and no theta word follows
  task automatic case_resynchronize();
    $display("CASE 2f withdrawn COMMAND resynchronize");
    read_expect(STATUS, 32'h3, 32'h3, "case 2f set-up: STATUS shows the counter running and the number loaded");
    withdrawn_write(COMMAND, 2, "case 2f");
    first_read(STATUS, 32'h3, 32'h3, "case 2f: STATUS still shows the number loaded");

    // the same command, taken, must unload it
    write_expect_okay(COMMAND, 2, "case 2f control: resynchronize written");
    read_expect(STATUS, 32'h1, 32'h3, "case 2f control: STATUS shows the number unloaded");
  endtask

  task automatic case_reads();
    $display("CASE 3a withdrawn STAGING[2] read");
    write_expect_okay(STAGING + 4*2, 32'h0F1E_2D3C, "case 3a set-up: STAGING[2] written");
    write_expect_okay(ROAD_SELECT + 4*20, 32'h7E57_0A3A, "case 3a set-up: ROAD_SELECT[20] written");
    withdrawn_read(STAGING + 4*2, "case 3a");
    first_read(ROAD_SELECT + 4*20, 32'h7E57_0A3A, '1, "case 3a: next read returns ROAD_SELECT[20]");

    $display("CASE 3b withdrawn OUTPUT_TABLE[77] read");
    withdrawn_read(OUTPUT_TABLE + 4*77, "case 3b");
    first_read(STAGING + 4*2, 32'h0F1E_2D3C, '1, "case 3b: next read returns STAGING[2]");
  endtask

  // A standing response must be gone after the first edge that samples the pin low, not two edges later
  // when the synchronizer output would follow (interface description, Resets).
  task automatic case_standing_write();
    int edge_count;
    int waited;
    $display("CASE 4a BVALID standing at an AXI reset");
    s_axi_awaddr = ROAD_ADDR;
    s_axi_wdata = 32'h0C7;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = 0;
    waited = 0;
    while (s_axi_awready !== 1'b1 && waited < TIMEOUT_EDGES) begin
      axi_edge();
      waited++;
    end
    axi_edge();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    repeat (3) axi_edge();
    check(s_axi_bvalid === 1'b1, "case 4a set-up: BVALID stands with bready low", $sformatf("bvalid %b", s_axi_bvalid));

    wait_cycles(1);
    axi_rst_n = 0;
    bvalid_seen = 0;
    rvalid_seen = 0;
    #0.02;
    check(s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0,
          "case 4a: no ready with the pin low", $sformatf("awready %b wready %b arready %b", s_axi_awready,
                                                          s_axi_wready, s_axi_arready));
    edge_count = 0;
    do begin
      axi_edge();
      edge_count++;
    end while (s_axi_bvalid !== 1'b0 && edge_count < 5);
    check(edge_count == 1, "case 4a: BVALID low after the first edge that samples the pin low",
          $sformatf("BVALID fell after edge %0d", edge_count));
    repeat (5 - edge_count) @(posedge axi_clk);
    #(DRIVE_DELAY);
    axi_rst_n = 1;
    s_axi_bready = 1;
    axi_edge();
    first_read(ROAD_ADDR, 32'h0C7, '1, "case 4a: ROAD_ADDR holds the write whose response was dropped");
  endtask

  task automatic case_standing_read();
    int edge_count;
    int waited;
    $display("CASE 4b RVALID standing at an AXI reset");
    s_axi_araddr = STATUS;
    s_axi_arvalid = 1;
    s_axi_rready = 0;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < TIMEOUT_EDGES) begin
      axi_edge();
      waited++;
    end
    axi_edge();
    s_axi_arvalid = 0;
    repeat (3) axi_edge();
    check(s_axi_rvalid === 1'b1, "case 4b set-up: RVALID stands with rready low", $sformatf("rvalid %b", s_axi_rvalid));

    wait_cycles(1);
    axi_rst_n = 0;
    bvalid_seen = 0;
    rvalid_seen = 0;
    #0.02;
    check(s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0,
          "case 4b: no ready with the pin low", $sformatf("awready %b wready %b arready %b", s_axi_awready,
                                                          s_axi_wready, s_axi_arready));
    edge_count = 0;
    do begin
      axi_edge();
      edge_count++;
    end while (s_axi_rvalid !== 1'b0 && edge_count < 5);
    check(edge_count == 1, "case 4b: RVALID low after the first edge that samples the pin low",
          $sformatf("RVALID fell after edge %0d", edge_count));
    repeat (5 - edge_count) @(posedge axi_clk);
    #(DRIVE_DELAY);
    axi_rst_n = 1;
    s_axi_rready = 1;
    axi_edge();
    first_read(BANKS_READ, 8, '1, "case 4b: next read returns BANKS_READ");
  endtask

  // run
  initial begin
    wait_cycles(12);
    rst_n = 1;
    axi_rst_n = 1;
    wait_cycles(8);
    monitor_on = 1;
    axi_edge();

    case_table_write();
    case_staging();
    case_road_address();
    case_output_table();
    case_road_commit();
    strobe_start = now + 4;
    wait_cycles(SLOTS);
    axi_edge();
    case_clear();
    case_resynchronize();
    case_reads();
    case_standing_write();
    case_standing_read();

    wait_cycles(10);
    check(monitor_errors == 0, "monitor: no ready in reset, no response without a transfer or after a reset edge",
          $sformatf("%0d violations", monitor_errors));
    finish();
  end

  initial begin
    #20000;
    fail("watchdog", "the run did not end within 20 us");
    finish();
  end

  task automatic finish();
    if (failures == 0 && checks > 0) begin
      $display("%0d checks passed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d checks, %0d failures", checks, failures);
      $display("BENCH FAIL %0d failures, first: %s", failures, first_failure);
    end
    $finish;
  endtask

endmodule
