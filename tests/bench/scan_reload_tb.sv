// SRAM writes seen at the macros' pins, by phase of the run
package scan_reload_phase;

  localparam int TEST_MODE = 0;
  localparam int RESET = 1;
  localparam int FUNCTIONAL = 2;

  int phase = TEST_MODE;
  int writes [3];
  int unknown_writes [3];

endpackage

module sram_write_watch (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  always @(posedge clk)
    if (ce_in === 1'b1 && we_in === 1'b1)
      scan_reload_phase::writes[scan_reload_phase::phase]++;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
      scan_reload_phase::unknown_writes[scan_reload_phase::phase]++;

endmodule

bind fakeram7_64x256 sram_write_watch u_write_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x32 sram_write_watch u_write_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));

module scan_reload_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 28;
  localparam int FRAME_BITS = 1945;
  localparam int ROADS = 1024;
  localparam int ENTRIES = 256;
  localparam real SCAN_PERIOD = 10.0;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] BANKS_READ = 12'h008;
  localparam logic [11:0] ROAD_ADDR = 12'h010;
  localparam logic [11:0] ROAD_COMMIT = 12'h014;
  localparam logic [11:0] STAGING = 12'h020;
  localparam logic [11:0] STROBE_ERRORS = 12'h070;
  localparam logic [11:0] ROAD_READ = 12'h080;
  localparam logic [11:0] ROAD_SELECT = 12'h400;
  localparam logic [11:0] OUTPUT_TABLE = 12'h800;

  // clocks
  real  high_ns = 0.445;
  real  low_ns = 0.446;
  int   now = 0;
  logic clk = 0;
  logic axi_clk = 0;
  logic scan_clk = 0;

  initial forever begin
    #(low_ns);
    axi_clk = ~axi_clk;
    now++;
    clk = 1;
    #(high_ns);
    clk = 0;
  end

  // pins, in test mode with both resets low from power-up
  logic          rst_n = 0;
  logic          axi_rst_n = 0;
  logic          test_mode = 1;
  logic          scan_enable = 1;
  logic [15:0]   scan_in = 0;
  logic [15:0]   scan_out;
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
  logic [3:0]    s_axi_wstrb = 0;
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

  station_correlator dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .scan_clk      (scan_clk),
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
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The scoreboard's clock runs only in the functional mode. In test mode the outputs carry scan
  // data, and the scoreboard would take them for results.
  logic scoreboard_clk;

  assign scoreboard_clk = clk & ~test_mode;

  station_correlator_scoreboard scoreboard (
    .clk           (scoreboard_clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .bx_start      (bx_start),
    .phi_valid     (phi_valid),
    .phi_data      (phi_data),
    .theta_valid   (theta_valid),
    .theta_data    (theta_data),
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
    .s_axi_rready  (s_axi_rready)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", now, text);
  endfunction

  // pins are driven a little after each edge
  real drive_delay = 0.05;

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #(drive_delay);
  endtask

  task automatic wait_until(int c);
    while (now < c) @(posedge clk);
    #(drive_delay);
  endtask

  // links, from the frames of the bench's link plan
  link_plan plan = new;

  initial forever begin
    logic [FRAME_BITS-1:0] f;
    @(posedge clk);
    #(drive_delay);
    f = '0;
    if (plan.frame.exists(now)) f = plan.frame[now];
    if (plan.strobe_running && now >= plan.strobe_start && (now - plan.strobe_start) % SLOTS == 0)
      f[1944] = 1'b1;
    if (plan.frame.exists(now - 64)) plan.frame.delete(now - 64);
    bx_start <= f[1944];
    theta_valid <= f[1943:1932];
    phi_valid <= f[1931:1920];
    theta_data <= f[1919:384];
    phi_data <= f[383:0];
  end

  // AXI4-Lite master, one transfer at a time; the scoreboard judges data and responses
  localparam int TRANSFER_TIMEOUT = 400;

  int first_transfer_cycle = -1;

  localparam int WRITE_READY = 0;
  localparam int WRITE_RESPONSE = 1;
  localparam int READ_READY = 2;
  localparam int READ_DATA = 3;

  function automatic logic sampled(int which);
    case (which)
      WRITE_READY: return s_axi_awready;
      WRITE_RESPONSE: return s_axi_bvalid;
      READ_READY: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic wait_axi(int which, string what);
    int waited;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > TRANSFER_TIMEOUT) begin
        fail(what);
        break;
      end
    end while (sampled(which) !== 1'b1);
    #(drive_delay);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    s_axi_wvalid <= 1;
    s_axi_bready <= 1;
    wait_axi(WRITE_READY, $sformatf("write of %h not accepted", address));
    if (first_transfer_cycle < 0) first_transfer_cycle = now;
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    wait_axi(WRITE_RESPONSE, $sformatf("no response to the write of %h", address));
    s_axi_bready <= 0;
  endtask

  task automatic check(logic [11:0] address);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    s_axi_rready <= 1;
    wait_axi(READ_READY, $sformatf("read of %h not accepted", address));
    if (first_transfer_cycle < 0) first_transfer_cycle = now;
    s_axi_arvalid <= 0;
    wait_axi(READ_DATA, $sformatf("no read data for %h", address));
    s_axi_rready <= 0;
  endtask

  // scan test

  task automatic shift(int count);
    for (int i = 0; i < count; i++) begin
      scan_in = 16'($urandom);
      #(SCAN_PERIOD / 2);
      scan_clk = 1;
      #(SCAN_PERIOD / 2);
      scan_clk = 0;
    end
  endtask

  task automatic capture(int count);
    scan_enable = 0;
    repeat (count) begin
      #(SCAN_PERIOD / 2);
      scan_clk = 1;
      #(SCAN_PERIOD / 2);
      scan_clk = 0;
    end
    scan_enable = 1;
  endtask

  int functional_from;

  // Test mode ends in a cycle in which clk and axi_clk are both low, so that the clock muxes
  // give the trees no short pulse.
  task automatic leave_test_mode(int core_cycles, int axi_cycles);
    scan_enable = 0;
    do @(negedge clk); while (axi_clk !== 1'b0);
    test_mode = 0;
    functional_from = now;
    scan_reload_phase::phase = scan_reload_phase::RESET;
    fork
      begin
        wait_cycles(core_cycles);
        rst_n <= 1;
      end
      begin
        repeat (axi_cycles) @(posedge axi_clk);
        #(drive_delay);
        axi_rst_n <= 1;
      end
    join
    #(drive_delay);
    scan_reload_phase::phase = scan_reload_phase::FUNCTIONAL;
  endtask

  // Results can leave until the internal reset takes hold, because the synchronizer's second
  // stage holds scan data for the first two clk edges. From the fourth edge on none may leave.
  int early_results = 0;
  int early_unknown = 0;
  int last_early = 0;

  always @(posedge clk)
    if (scan_reload_phase::phase == scan_reload_phase::RESET && result_valid !== 1'b0) begin
      if (result_valid === 1'b1)
        early_results++;
      else
        early_unknown++;
      last_early = now - functional_from;
      if (last_early > 3)
        fail($sformatf("result_valid %b in clk cycle %0d after test mode", result_valid, last_early));
    end

  // reload of every entry of every table; +skip_reload=TABLE leaves one out
  string skip_reload = "";

  task automatic reload_tables();
    logic [31:0] entry;
    logic [255:0] road;
    plan.fine_eta_pool.delete();
    plan.select_pool.delete();
    for (int i = 0; i < ENTRIES; i++) begin
      plan.fine_eta_pool.push_back(i);
      plan.select_pool.push_back(i);
    end
    if (skip_reload != "output_table")
      for (int i = 0; i < ENTRIES; i++)
        write(OUTPUT_TABLE + 4*i, $urandom);
    if (skip_reload != "road_select")
      for (int i = 0; i < ENTRIES; i++) begin
        entry = $urandom;
        entry[31:12] = 0;
        write(ROAD_SELECT + 4*i, entry);
      end
    if (skip_reload != "roads")
      for (int r = 0; r < ROADS; r++) begin
        road = plan.random_road();
        write(ROAD_ADDR, r);
        for (int j = 0; j < 8; j++)
          write(STAGING + 4*j, road[32*j +: 32]);
        write(ROAD_COMMIT, 0);
      end
  endtask

  // every entry read back once, one pattern of each road
  task automatic read_back();
    for (int i = 0; i < ENTRIES; i++) begin
      check(OUTPUT_TABLE + 4*i);
      check(ROAD_SELECT + 4*i);
    end
    for (int r = 0; r < ROADS; r++) begin
      write(ROAD_ADDR, r);
      check(ROAD_READ + 4*(r % 8));
    end
  endtask

  // traffic: every sector, two candidates, every crossing
  int counting_from = -1;
  int counting_to = -1;
  int counted = 0;

  always @(posedge clk)
    if (now - 1 >= counting_from && now - 1 < counting_to && result_valid === 1'b1)
      counted++;

  task automatic traffic(int crossings);
    int start;
    int window;
    write(CONTROL, 1);
    start = now + 20;
    plan.strobe_start = start;
    plan.strobe_running = 1;
    plan.plan_traffic(start, crossings + 1);
    window = crossings - 2;
    counting_from = start + 2 * SLOTS + 8;
    counting_to = counting_from + window * SLOTS;
    wait_until(start + (crossings + 2) * SLOTS + 20);
    if (counted % window == 0)
      $display("FIGURE results_per_crossing %0d", counted / window);
    else
      $display("FIGURE results_per_crossing %0.2f", real'(counted) / real'(window));
    if (counted != 24 * window)
      fail($sformatf("%0d results in %0d crossings, expected %0d", counted, window, 24 * window));
    check(STROBE_ERRORS);
  endtask

  // run

  int seed = 1;
  int shifts = 600;
  int captures = 2;
  int core_reset_cycles = 4;
  int axi_reset_cycles = 4;
  int crossings = 30;
  int budget = 400000;

  initial begin
    int reload_start;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shifts=%d", shifts));
    void'($value$plusargs("captures=%d", captures));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    void'($value$plusargs("crossings=%d", crossings));
    void'($value$plusargs("cycles=%d", budget));
    void'($value$plusargs("skip_reload=%s", skip_reload));
    void'($urandom(seed));
    if (!(skip_reload inside {"", "output_table", "road_select", "roads"}))
      fail({"unknown table ", skip_reload});

    shift(shifts);
    capture(captures);
    shift(shifts);
    $display("scan test: %0d shifts, %0d capture cycles, %0d shifts; SRAM writes %0d, with unknown enables %0d",
             shifts, captures, shifts, scan_reload_phase::writes[scan_reload_phase::TEST_MODE],
             scan_reload_phase::unknown_writes[scan_reload_phase::TEST_MODE]);

    leave_test_mode(core_reset_cycles, axi_reset_cycles);
    $display("test mode left in cycle %0d, resets held %0d clk and %0d axi_clk cycles; SRAM writes %0d, with unknown enables %0d",
             functional_from, core_reset_cycles, axi_reset_cycles, scan_reload_phase::writes[scan_reload_phase::RESET],
             scan_reload_phase::unknown_writes[scan_reload_phase::RESET]);
    $display("results before the reset took hold: %0d, unknown %0d, the last in clk cycle %0d after test mode",
             early_results, early_unknown, last_early);

    reload_start = now;
    check(BANKS_READ);
    reload_tables();
    $display("reload: %0d cycles from the reset pins to the first transfer, tables loaded in %0d cycles%s",
             first_transfer_cycle - reload_start, now - reload_start,
             skip_reload == "" ? "" : {", ", skip_reload, " left out"});
    read_back();
    traffic(crossings);
    wait_cycles(40);
    finish();
  end

  // watchdog
  initial begin
    #1;
    wait_until(budget);
    fail($sformatf("watchdog: the run did not end within %0d cycles", budget));
    finish();
  end

  task automatic finish();
    int total;
    if (scoreboard.latency_first >= 0)
      $display("FIGURE latency_cycles %0d", scoreboard.latency_max);
    if (scoreboard.latency_min != scoreboard.latency_max && scoreboard.latency_max >= 0)
      fail($sformatf("latency varies from %0d to %0d", scoreboard.latency_min, scoreboard.latency_max));
    if (scoreboard.results_matched == 0 || scoreboard.results_matched != scoreboard.results_seen - early_results)
      fail($sformatf("%0d of %0d results checked", scoreboard.results_matched, scoreboard.results_seen - early_results));
    if (scoreboard.unknown_reads > 0)
      fail($sformatf("%0d candidates read a table entry that was not loaded again", scoreboard.unknown_reads));
    total = errors + scoreboard.errors;
    $display("scan_reload: %0d results seen, %0d checked, %0d found, %0d writes, %0d reads",
             scoreboard.results_seen - early_results, scoreboard.results_matched, scoreboard.found_count,
             scoreboard.writes_done, scoreboard.reads_done);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL scan_reload: %0d errors", total);
      $fatal(1, "scan_reload failed");
    end
  endtask

endmodule
