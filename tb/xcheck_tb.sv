module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 28;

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
  logic          s_axi_bready = 1;
  logic [11:0]   s_axi_araddr = 0;
  logic          s_axi_arvalid = 0;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1;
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

  // control outputs, judged from the cycle after both resets have acted
  int checked_from = 1 << 30;
  int unknown_cycles = 0;
  int cycles_checked = 0;

  always @(posedge clk)
    if (now > checked_from) begin
      cycles_checked++;
      if ($isunknown({result_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        unknown_cycles++;
        $error("cycle %0d: control output unknown: result_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
               now, result_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      end
    end

  // pins change a little after each edge
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
    #0.05;
  endtask

  task automatic axi_cycle();
    @(posedge axi_clk);
    #0.05;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    int waited;
    axi_cycle();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < 200);
    #0.05;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < 200);
    #0.05;
  endtask

  task automatic read(logic [11:0] address);
    int waited;
    axi_cycle();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 200);
    #0.05;
    s_axi_arvalid = 0;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < 200);
    #0.05;
  endtask

  // links: every sector sends two candidates in each crossing
  task automatic crossing(int number);
    logic [31:0] phi;
    for (int t = 0; t < SLOTS; t++) begin
      bx_start = t == 0;
      phi_valid = 0;
      theta_valid = 0;
      for (int s = 0; s < 12; s++) begin
        phi = $urandom;
        phi[24:23] = number[1:0];
        phi[31:25] = 0;
        if (t == s || t == s + 6) begin
          phi_valid[s] = 1;
          phi_data[32*s +: 32] = phi;
        end
        if (t == s) begin
          theta_valid[s] = 1;
          theta_data[128*s +: 128] = {number[1:0], 63'($urandom) << 20 | 63'($urandom), 63'($urandom) << 30 | 63'($urandom)};
        end
      end
      cycles(1);
    end
    bx_start = 0;
    phi_valid = 0;
    theta_valid = 0;
  endtask

  initial begin
    cycles(2);
    rst_n = 0;
    axi_rst_n = 0;
    cycles(8);
    rst_n = 1;
    axi_rst_n = 1;
    checked_from = now + 6;
    cycles(8);

    // a few table entries, the rest stays unknown
    for (int i = 0; i < 8; i++) write(12'h400 + 4*i, 32'h0000_0400 + 8*i);
    write(12'h010, 0);
    for (int j = 0; j < 8; j++) write(12'h020 + 4*j, $urandom);
    write(12'h014, 0);
    write(12'h800, 32'h0000_1234);
    read(12'h004);
    read(12'h800);
    read(12'h0a0);
    write(12'h000, 1);

    fork
      for (int n = 0; n < 6; n++) crossing(n);
      begin
        read(12'h040);
        read(12'h084);
        write(12'h00c, 1);
        read(12'h070);
      end
    join
    cycles(3 * SLOTS);

    // AXI reset alone, then the port again
    axi_rst_n = 0;
    cycles(8);
    axi_rst_n = 1;
    cycles(6);
    read(12'h000);
    write(12'h000, 1);
    crossing(2);
    cycles(2 * SLOTS);

    if (unknown_cycles == 0 && cycles_checked > 0)
      $display("XCHECK PASS: %0d cycles without an unknown control output", cycles_checked);
    else
      $error("XCHECK FAIL: %0d of %0d cycles with an unknown control output", unknown_cycles, cycles_checked);
    $finish;
  end

  initial begin
    #5000;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
