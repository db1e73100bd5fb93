// link frames, one per clk cycle, in the layout of the vector files
class link_plan;

  localparam int SECTORS = 12;
  localparam int SLOTS = 28;
  localparam int FRAME_BITS = 1945;

  logic [FRAME_BITS-1:0] frame [int];

  // strobes every crossing from strobe_start, unless a cycle is listed in strobe_skip
  bit strobe_running = 0;
  int strobe_start = 0;
  bit strobe_skip [int];

  function void put_bx(int c, bit value);
    logic [FRAME_BITS-1:0] f;
    f = '0;
    if (frame.exists(c)) f = frame[c];
    f[1944] = value;
    frame[c] = f;
  endfunction

  function void put_phi(int c, int s, logic [31:0] word);
    logic [FRAME_BITS-1:0] f;
    f = '0;
    if (frame.exists(c)) f = frame[c];
    f[1920 + s] = 1'b1;
    f[32*s +: 32] = word;
    frame[c] = f;
  endfunction

  function void put_theta(int c, int s, logic [127:0] word);
    logic [FRAME_BITS-1:0] f;
    f = '0;
    if (frame.exists(c)) f = frame[c];
    f[1932 + s] = 1'b1;
    f[384 + 128*s +: 128] = word;
    frame[c] = f;
  endfunction

  // first candidate with a wrong crossing number and no theta word: two conditions in one cycle
  function void spoil_first(int c, int s, logic [1:0] number);
    logic [FRAME_BITS-1:0] f;
    f = frame[c];
    f[1932 + s] = 1'b0;
    f[32*s + 23 +: 2] = number;
    frame[c] = f;
  endfunction

  function void fix_sector(int c, int s, logic [7:0] select, logic [62:0] mask);
    logic [FRAME_BITS-1:0] f;
    f = frame[c];
    f[32*s +: 8] = select;
    if (f[1932 + s])
      f[384 + 128*s +: 126] = {63'h7fffffffffffffff, mask};
    frame[c] = f;
  endfunction

  function void clear_frames(int from);
    int keys [$];
    foreach (frame[c]) if (c >= from) keys.push_back(c);
    foreach (keys[i]) frame.delete(keys[i]);
  endfunction

  int          select_pool [$];
  int          hit_percent = 35;
  int          quality_percent = 60;
  bit          same_select = 0;
  logic [11:0] active_sectors = 12'hfff;
  logic [1:0]  sender_number = 0;
  int          fine_eta_pool [$];

  function logic [62:0] random_bits(int percent);
    logic [62:0] m;
    for (int i = 0; i < 63; i++)
      m[i] = ($urandom % 100) < percent;
    return m;
  endfunction

  function logic [31:0] phi_word(int select, logic [1:0] number);
    logic [31:0] w;
    w = $urandom;
    w[7:0] = select[7:0];
    w[24:23] = number;
    w[31:25] = 0;
    return w;
  endfunction

  function logic [127:0] theta_word(logic [1:0] number);
    return {number, random_bits(quality_percent), random_bits(hit_percent)};
  endfunction

  function int pick(ref int pool [$]);
    return pool[$urandom % pool.size()];
  endfunction

  function logic [4:0] random_position();
    int r;
    r = $urandom % 100;
    if (r < 12) return 5'd31;
    if (r < 15) return 5'd21 + ($urandom % 10);
    return $urandom % 21;
  endfunction

  function logic [31:0] random_pattern();
    logic [31:0] p;
    p = $urandom;
    p[4:0] = random_position();
    p[9:5] = random_position();
    p[14:10] = random_position();
    if (fine_eta_pool.size() > 0) p[22:15] = pick(fine_eta_pool);
    p[27] = ($urandom % 100) < 90;
    return p;
  endfunction

  function logic [255:0] random_road();
    logic [255:0] r;
    for (int j = 0; j < 8; j++)
      r[32*j +: 32] = random_pattern();
    return r;
  endfunction

  // sector faults for one crossing
  localparam int FAULT_NONE = 0;
  localparam int FAULT_THIRD = 1;
  localparam int FAULT_NO_THETA = 2;
  localparam int FAULT_STRAY_THETA = 3;
  localparam int FAULT_PHI_NUMBER = 4;
  localparam int FAULT_THETA_NUMBER = 5;
  localparam int FAULT_LATE = 6;
  localparam int FAULT_DOUBLE = 7;
  localparam int FAULT_THETA_SECOND = 8;
  localparam int FAULT_ONE = 9;
  localparam int FAULT_SILENT = 10;

  int fault [SECTORS];

  function new();
    clear_faults();
    for (int s = 0; s < SECTORS; s++) begin
      fixed_select[s] = -1;
      fixed_mask[s] = '0;
    end
  endfunction

  function void clear_faults();
    for (int s = 0; s < SECTORS; s++) fault[s] = FAULT_NONE;
  endfunction

  // one crossing of every sender, slot 0 in cycle start
  function void plan_crossing(int start, bit strobe);
    int first;
    int second;
    int select;
    int offset;
    logic [1:0] number;
    logic [31:0] phi0;
    logic [31:0] phi1;
    logic [127:0] theta;
    number = sender_number;
    if (strobe) put_bx(start, 1);
    for (int s = 0; s < SECTORS; s++) begin
      if (!active_sectors[s] || fault[s] == FAULT_SILENT) continue;
      first = $urandom % 14;
      second = first + 2 + ($urandom % 8);
      select = pick(select_pool);
      phi0 = phi_word(select, number);
      phi1 = phi_word(same_select ? select : pick(select_pool), number);
      theta = theta_word(number);
      offset = fault[s] == FAULT_LATE ? SLOTS : 0;
      put_phi(start + offset + first, s, phi0);
      case (fault[s])
        FAULT_NO_THETA: ;
        FAULT_THETA_NUMBER: put_theta(start + first, s, {number + 2'd1, theta[125:0]});
        default: put_theta(start + offset + first, s, theta);
      endcase
      case (fault[s])
        FAULT_ONE: ;
        FAULT_PHI_NUMBER: put_phi(start + second, s, {phi1[31:25], number + 2'd3, phi1[22:0]});
        default: put_phi(start + offset + second, s, phi1);
      endcase
      case (fault[s])
        FAULT_THIRD: put_phi(start + second + 3, s, phi_word(select, number));
        FAULT_STRAY_THETA: put_theta(start + second + 2, s, theta_word(number));
        FAULT_THETA_SECOND: put_theta(start + second, s, theta_word(number));
        FAULT_DOUBLE: spoil_first(start + first, s, number + 2'd1);
        default: ;
      endcase
    end
    sender_number = sender_number + 2'd1;
  endfunction

  function void plan_traffic(int start, int crossings);
    for (int n = 0; n < crossings; n++)
      plan_crossing(start + n * SLOTS, 1);
  endfunction

  // sectors held to one road-select entry and one hit mask
  int          fixed_select [SECTORS];
  logic [62:0] fixed_mask [SECTORS];

  function logic [31:0] pattern(int p0, int p1, int p2, int class_code, bit valid);
    logic [31:0] p;
    p = 0;
    p[4:0] = p0;
    p[9:5] = p1;
    p[14:10] = p2;
    p[22:15] = fine_eta_pool[class_code % fine_eta_pool.size()];
    p[26:23] = class_code;
    p[27] = valid;
    return p;
  endfunction

  function logic [255:0] filler_road();
    logic [255:0] r;
    for (int j = 0; j < 8; j++)
      r[32*j +: 32] = pattern(31, 31, 31, 13, 1);
    return r;
  endfunction

  function void plan_fixed(int start, int crossings);
    for (int n = 0; n < crossings; n++) begin
      int c;
      c = start + n * SLOTS;
      plan_crossing(c, 1);
      for (int s = 0; s < SECTORS; s++) begin
        if (fixed_select[s] < 0) continue;
        for (int t = 0; t < SLOTS; t++) begin
          if (frame.exists(c + t))
            if (frame[c + t][1920 + s])
              fix_sector(c + t, s, fixed_select[s][7:0], fixed_mask[s]);
        end
      end
    end
  endfunction

  // claim sweep
  localparam int SWEEP_PAIRS = 168;
  localparam logic [31:0] EMPTY_PATTERN = 32'h0800_7fff;

  // select offsets from the sweep's first select
  localparam int SWEEP_SPARE_WINDOWS = 3;
  localparam int SWEEP_UPPER_WINDOWS = 19;

  // roads that one candidate reads
  int sweep_window = 8;

  // pattern i of bank b takes position (i + s b) mod 21 of station s, so two patterns share at most one position
  function int sweep_position(int bank, int i, int station);
    return 21 * station + (i + station * bank) % 21;
  endfunction

  function logic [31:0] sweep_pattern(int bank, int i);
    logic [31:0] p;
    p = 0;
    for (int s = 0; s < 3; s++)
      p[5*s +: 5] = sweep_position(bank, i, s) - 21 * s;
    p[22:15] = 192 + bank;
    p[26:23] = 8 + bank;
    p[27] = 1;
    return p;
  endfunction

  // select offset of the claim window that holds the bank's road among its first sweep_window roads
  function int sweep_claim_select(int bank, int i);
    return (bank < sweep_window ? 0 : SWEEP_UPPER_WINDOWS) + i / 8;
  endfunction

  // one station at one position, fine eta 128 + q
  function logic [31:0] spare_pattern(int q);
    logic [31:0] p;
    p = EMPTY_PATTERN;
    p[5*(q/21) +: 5] = q % 21;
    p[22:15] = 128 + q;
    p[26:23] = 1 + q / 21;
    return p;
  endfunction

  // spare layout l holds position (8 k + j + 4 l) mod 64 at road k and pattern j, and no position 63
  function int spare_position(int layout, int k, int j);
    return (8*k + j + 4*layout) % 64;
  endfunction

  int sweep_spare [SWEEP_PAIRS];
  int sweep_spare_select [SWEEP_PAIRS];
  int spare_roads [2];
  bit spare_window_used [2][8];

  // The spare of a pair is the last position of the road that ends its spare window, and the window holds
  // the pair's three positions ahead of it, so that a claimed position left live wins the tie with the spare.
  // Windows ending at road 7 and then at road 0 are tried first, which keeps spares 62 and 7 at eight roads.
  // At six roads two pairs fit no window of the first layout, and the second layout takes them.
  function bit plan_spares();
    int bank;
    int i;
    int last;
    int first;
    int spare;
    int offset;
    bit fits;
    bit placed;
    spare_roads = '{0, 0};
    foreach (spare_window_used[l, m]) spare_window_used[l][m] = 0;
    for (int n = 0; n < SWEEP_PAIRS; n++) begin
      bank = n / 21;
      i = n % 21;
      placed = 0;
      for (int layout = 0; layout < 2 && !placed; layout++) begin
        for (int t = 0; t < 8 && !placed; t++) begin
          last = (t + 7) % 8;
          first = (last - sweep_window + 9) % 8;
          spare = spare_position(layout, last, 7);
          if (spare == 63) spare = 62;
          fits = 1;
          for (int station = 0; station < 3; station++) begin
            offset = ((sweep_position(bank, i, station) + 64 - 4*layout) % 64 / 8 + 8 - first) % 8;
            if (sweep_position(bank, i, station) == spare || offset >= sweep_window) fits = 0;
          end
          if (fits) begin
            sweep_spare[n] = spare;
            sweep_spare_select[n] = SWEEP_SPARE_WINDOWS + 8*layout + first;
            spare_window_used[layout][first] = 1;
            if (spare_roads[layout] < first + sweep_window) spare_roads[layout] = first + sweep_window;
            placed = 1;
          end
        end
      end
      if (!placed) return 0;
    end
    return 1;
  endfunction

  // pair n = 21 b + i runs in sector n mod 12 of crossing n / 12 and carries n in its phi field
  function void plan_sweep(int start, int first_select);
    int bank;
    int i;
    int c;
    int s;
    logic [31:0] phi;
    logic [62:0] mask;
    for (int n = 0; n < SWEEP_PAIRS; n++) begin
      bank = n / 21;
      i = n % 21;
      c = start + (n / SECTORS) * SLOTS;
      s = n % SECTORS;
      mask = '0;
      for (int t = 0; t < 3; t++) mask[sweep_position(bank, i, t)] = 1'b1;
      mask[sweep_spare[n]] = 1'b1;
      phi = phi_word(first_select + sweep_claim_select(bank, i), sender_number);
      phi[19:8] = n;
      put_phi(c + s, s, phi);
      put_theta(c + s, s, {sender_number, random_bits(quality_percent), mask});
      phi = phi_word(first_select + sweep_spare_select[n], sender_number);
      phi[19:8] = n;
      put_phi(c + s + 14, s, phi);
      if (s == SECTORS - 1) sender_number = sender_number + 2'd1;
    end
  endfunction

endclass

module station_correlator_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SECTORS = 12;
  localparam int SLOTS = 28;
  localparam int FRAME_BITS = 1945;

  // clocks
  real period_ns = 0.891;
  real high_ns;
  real low_ns;
  int  now = 0;
  logic clk = 0;
  logic axi_clk = 0;
  logic scan_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      axi_clk = ~axi_clk;
      now++;
      clk = 1;
      #(high_ns);
      clk = 0;
    end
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
  logic          test_mode = 0;
  logic          scan_enable = 0;
  logic [15:0]   scan_in = 0;
  logic [15:0]   scan_out;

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

  station_correlator_scoreboard scoreboard (
    .clk           (clk),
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

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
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

  string test_name = "workload";
  int    errors = 0;
  int    seed = 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", now, text);
  endfunction

  // the bench drives its pins a little after each edge, so that no process races the design's flops
  real drive_delay = 0.05;

  logic       sampled_awvalid;
  logic       sampled_awready;
  logic       sampled_wready;
  logic       sampled_bvalid;
  logic [1:0] sampled_bresp;
  logic       sampled_arvalid;
  logic       sampled_arready;
  logic       sampled_rvalid;
  logic [1:0] sampled_rresp;
  logic [31:0] sampled_rdata;

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #(drive_delay);
  endtask

  task automatic wait_until(int c);
    while (now < c) @(posedge clk);
    #(drive_delay);
  endtask

  task automatic axi_edge();
    @(posedge axi_clk);
    sampled_awvalid = s_axi_awvalid;
    sampled_awready = s_axi_awready;
    sampled_wready = s_axi_wready;
    sampled_bvalid = s_axi_bvalid;
    sampled_bresp = s_axi_bresp;
    sampled_arvalid = s_axi_arvalid;
    sampled_arready = s_axi_arready;
    sampled_rvalid = s_axi_rvalid;
    sampled_rresp = s_axi_rresp;
    sampled_rdata = s_axi_rdata;
    #(drive_delay);
  endtask

  link_plan plan = new;

  initial forever begin
    logic [FRAME_BITS-1:0] f;
    @(posedge clk);
    #(drive_delay);
    f = '0;
    if (plan.frame.exists(now)) f = plan.frame[now];
    if (plan.strobe_running && now >= plan.strobe_start && (now - plan.strobe_start) % SLOTS == 0 &&
        !plan.strobe_skip.exists(now))
      f[1944] = 1'b1;
    if (plan.frame.exists(now - 64)) plan.frame.delete(now - 64);
    bx_start <= f[1944];
    theta_valid <= f[1943:1932];
    phi_valid <= f[1931:1920];
    theta_data <= f[1919:384];
    phi_data <= f[383:0];
  end

  // AXI4-Lite master

  int last_write_cycle = 0;
  int last_read_cycle = 0;
  int transfer_timeout = 400;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    bit aw_done;
    bit w_done;
    int waited;
    done = 0;
    response = 2'bxx;
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1;
    s_axi_bready <= 1;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      axi_edge();
      if (!axi_rst_n) begin
        s_axi_awvalid <= 0;
        s_axi_wvalid <= 0;
        s_axi_bready <= 0;
        return;
      end
      if (sampled_awready === 1'b1 && !aw_done) begin
        aw_done = 1;
        s_axi_awvalid <= 0;
      end
      if (sampled_wready === 1'b1 && !w_done) begin
        w_done = 1;
        s_axi_wvalid <= 0;
      end
      if (++waited > transfer_timeout) begin
        fail($sformatf("write of %h not accepted", address));
        s_axi_awvalid <= 0;
        s_axi_wvalid <= 0;
        return;
      end
    end
    last_write_cycle = now;
    waited = 0;
    do begin
      axi_edge();
      if (!axi_rst_n) begin
        s_axi_bready <= 0;
        return;
      end
      if (++waited > transfer_timeout) begin
        fail($sformatf("no response to the write of %h", address));
        s_axi_bready <= 0;
        return;
      end
    end while (sampled_bvalid !== 1'b1);
    response = sampled_bresp;
    s_axi_bready <= 0;
    done = 1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    int waited;
    done = 0;
    data = 'x;
    response = 2'bxx;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    s_axi_rready <= 1;
    waited = 0;
    do begin
      axi_edge();
      if (!axi_rst_n) begin
        s_axi_arvalid <= 0;
        s_axi_rready <= 0;
        return;
      end
      if (++waited > transfer_timeout) begin
        fail($sformatf("read of %h not accepted", address));
        s_axi_arvalid <= 0;
        return;
      end
    end while (sampled_arready !== 1'b1);
    s_axi_arvalid <= 0;
    last_read_cycle = now;
    waited = 0;
    do begin
      axi_edge();
      if (!axi_rst_n) begin
        s_axi_rready <= 0;
        return;
      end
      if (++waited > transfer_timeout) begin
        fail($sformatf("no read data for %h", address));
        s_axi_rready <= 0;
        return;
      end
    end while (sampled_rvalid !== 1'b1);
    data = sampled_rdata;
    response = sampled_rresp;
    s_axi_rready <= 0;
    done = 1;
  endtask

  // one process serves every transfer, so that the tests stay small after inlining
  localparam int WRITE = 0;
  localparam int READ = 1;
  localparam int WRITE_AND_READ = 2;

  typedef struct {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } request_t;

  request_t    requests [$];
  int          submitted = 0;
  int          served = 0;
  bit          reply_done;
  bit          reply_read_done;
  logic [1:0]  reply_response;
  logic [31:0] reply_data;

  initial begin
    request_t r;
    logic [1:0] read_response;
    forever begin
      wait (requests.size() > 0);
      r = requests.pop_front();
      reply_read_done = 0;
      case (r.kind)
        WRITE: axi_write(r.address, r.data, r.strobe, reply_response, reply_done);
        READ: axi_read(r.address, reply_data, reply_response, reply_done);
        default: fork
          axi_write(r.address, r.data, r.strobe, reply_response, reply_done);
          axi_read(r.address, reply_data, read_response, reply_read_done);
        join
      endcase
      served++;
    end
  end

  function automatic int submit(int kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    request_t r;
    r.kind = kind;
    r.address = address;
    r.data = data;
    r.strobe = strobe;
    requests.push_back(r);
    submitted++;
    return submitted;
  endfunction

  task automatic finished(int ticket);
    wait (served >= ticket);
  endtask

  // writes and reads whose data and response the scoreboard judges
  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    finished(submit(WRITE, address, data, strobe));
    if (!reply_done && axi_rst_n) fail($sformatf("write of %h did not complete", address));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    finished(submit(READ, address, 0, 0));
    data = reply_data;
    if (!reply_done && axi_rst_n) fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] want, string what);
    logic [31:0] data;
    read(address, data);
    if (data !== want) fail($sformatf("%s read %0d (%h), expected %0d", what, data, data, want));
  endtask

  task automatic check(logic [11:0] address);
    logic [31:0] data;
    read(address, data);
  endtask

  task automatic load_road(int index, logic [255:0] value);
    write(ROAD_ADDR, index);
    for (int j = 0; j < 8; j++)
      write(STAGING + 4*j, value[32*j +: 32]);
    write(ROAD_COMMIT, 0);
  endtask

  task automatic check_road(int index);
    write(ROAD_ADDR, index);
    for (int j = 0; j < 8; j++)
      check(ROAD_READ + 4*j);
  endtask

  task automatic set_control(bit enable, bit quality_only);
    write(CONTROL, {30'd0, quality_only, enable});
  endtask

  // resets, driven at an edge of both clocks

  task automatic reset_both(int core_cycles, int axi_cycles);
    axi_edge();
    rst_n <= 0;
    axi_rst_n <= 0;
    fork
      begin
        wait_cycles(core_cycles);
        rst_n <= 1;
      end
      begin
        repeat (axi_cycles) axi_edge();
        axi_rst_n <= 1;
      end
    join
    wait_cycles(6);
  endtask

  task automatic core_reset(int cycles);
    wait_cycles(1);
    rst_n <= 0;
    wait_cycles(cycles);
    rst_n <= 1;
  endtask

  task automatic axi_reset(int cycles);
    axi_edge();
    axi_rst_n <= 0;
    repeat (cycles) axi_edge();
    axi_rst_n <= 1;
  endtask

  // stimulus data

  // table set-ups

  task automatic load_selects(int count, int base_low, int base_span, bit thresholds);
    int select;
    logic [31:0] entry;
    plan.select_pool.delete();
    for (int i = 0; i < count; i++) begin
      do select = $urandom % 256; while (select inside {plan.select_pool});
      plan.select_pool.push_back(select);
      entry = $urandom;
      entry[9:0] = (base_low + ($urandom % base_span)) % 1024;
      entry[11:10] = thresholds ? i % 4 : 1;
      write(ROAD_SELECT + 4*select, entry);
    end
  endtask

  task automatic load_outputs(int count);
    int eta;
    plan.fine_eta_pool.delete();
    for (int i = 0; i < count; i++) begin
      do eta = $urandom % 256; while (eta inside {plan.fine_eta_pool});
      plan.fine_eta_pool.push_back(eta);
      write(OUTPUT_TABLE + 4*eta, $urandom);
    end
  endtask

  task automatic load_roads(int first, int count);
    for (int r = 0; r < count; r++)
      load_road((first + r) % 1024, plan.random_road());
  endtask

  task automatic standard_tables();
    load_outputs(24);
    load_roads(200, 24);
    load_roads(1016, 16);
    load_selects(8, 200, 16, 1);
    for (int i = 0; i < 4; i++) begin
      int select;
      logic [31:0] entry;
      do select = $urandom % 256; while (select inside {plan.select_pool});
      plan.select_pool.push_back(select);
      entry = $urandom;
      entry[9:0] = (1016 + ($urandom % 8)) % 1024;
      entry[11:10] = i;
      write(ROAD_SELECT + 4*select, entry);
    end
  endtask

  // the next cycle at or after from that is slot 0 of the bench's own crossings
  int traffic_start = 0;

  function automatic void start_strobes(int start);
    traffic_start = start;
    plan.strobe_start = start;
    plan.strobe_running = 1;
  endfunction

  function automatic int next_slot0(int from);
    int d;
    d = (from - traffic_start) % SLOTS;
    return d == 0 ? from : from + SLOTS - d;
  endfunction

  // an axi edge at which the model's slot counter stands in [low, high]
  task automatic wait_slot(int low, int high);
    do axi_edge(); while (!(scoreboard.running && scoreboard.slot >= low && scoreboard.slot <= high));
  endtask

  // result counting for the figures
  int counting_from = -1;
  int counting_to = -1;
  int counted = 0;

  always @(posedge clk)
    if (now - 1 >= counting_from && now - 1 < counting_to && result_valid === 1'b1)
      counted++;

  // workload: every sector, two candidates, every crossing

  task automatic test_workload();
    int start;
    int crossings;
    int window;
    real per_crossing;
    crossings = 30;
    reset_both(8, 4);
    check(BANKS_READ);
    load_outputs(48);
    load_roads(200, 40);
    load_roads(1016, 16);
    load_selects(40, 200, 32, 1);
    for (int i = 0; i < 8; i++) begin
      int select;
      logic [31:0] entry;
      do select = $urandom % 256; while (select inside {plan.select_pool});
      plan.select_pool.push_back(select);
      entry = $urandom;
      entry[9:0] = (1016 + ($urandom % 8)) % 1024;
      entry[11:10] = i % 4;
      write(ROAD_SELECT + 4*select, entry);
    end
    set_control(1, 0);

    start = now + 20;
    start_strobes(start);
    plan.plan_traffic(start, crossings + 1);
    window = crossings - 2;
    counting_from = start + 2 * SLOTS + 8;
    counting_to = counting_from + window * SLOTS;

    // status and counter reads take the free slots while the traffic runs
    while (now < counting_to) begin
      check(STATUS);
      check(LINK_ERRORS + 4 * ($urandom % 12));
      wait_cycles(40);
    end
    wait_until(start + (crossings + 2) * SLOTS + 20);

    per_crossing = real'(counted) / real'(window);
    if (counted % window == 0)
      $display("FIGURE results_per_crossing %0d", counted / window);
    else
      $display("FIGURE results_per_crossing %0.2f", per_crossing);
    if (counted != 24 * window)
      fail($sformatf("%0d results in %0d crossings, expected %0d", counted, window, 24 * window));
    check(STROBE_ERRORS);
  endtask

  // claim: adjacent sectors with their own masks, ties, thresholds, quality

  bit          tie_phase = 0;
  logic [6:0]  tie_expect [4][2];

  always @(posedge clk)
    if (tie_phase && result_valid === 1'b1 && result_data[3:0] < 4) begin
      logic [6:0] got;
      got = {result_data[5], result_data[7:6], result_data[11:8]};
      if (got !== tie_expect[result_data[3:0]][result_data[4]])
        fail($sformatf("tie case: sector %0d candidate %0d gave found %b stations %0d class %0d, expected %b %0d %0d",
                       result_data[3:0], result_data[4], got[6], got[5:4], got[3:0],
                       tie_expect[result_data[3:0]][result_data[4]][6],
                       tie_expect[result_data[3:0]][result_data[4]][5:4],
                       tie_expect[result_data[3:0]][result_data[4]][3:0]));
    end

  task automatic test_claim();
    int start;
    logic [255:0] r;
    reset_both(8, 4);
    check(BANKS_READ);
    load_outputs(32);

    // random windows with every threshold
    load_roads(400, 32);
    load_selects(16, 400, 24, 1);

    // tie windows: base 300 inside the bank order, base 1021 across the wrap
    r = plan.filler_road();
    for (int j = 0; j < 4; j++) r[32*j +: 32] = plan.pattern(3, 10, 17, 15, 0);
    r[32*4 +: 32] = plan.pattern(3, 10, 31, 4, 1);
    for (int j = 5; j < 8; j++) r[32*j +: 32] = plan.pattern(3, 10, 31, 5 + j, 1);
    load_road(300, r);
    r = plan.filler_road();
    r[0 +: 32] = plan.pattern(3, 10, 31, 9, 1);
    load_road(301, r);
    r = plan.filler_road();
    r[32*3 +: 32] = plan.pattern(31, 31, 5, 3, 1);
    load_road(302, r);
    for (int i = 303; i < 308; i++) load_road(i, plan.filler_road());
    r = plan.filler_road();
    r[0 +: 32] = plan.pattern(3, 10, 17, 14, 1);
    load_road(308, r);

    load_road(1021, plan.filler_road());
    r = plan.filler_road();
    r[32*5 +: 32] = plan.pattern(8, 15, 31, 5, 1);
    load_road(1022, r);
    r = plan.filler_road();
    r[0 +: 32] = plan.pattern(8, 31, 5, 6, 1);
    load_road(1023, r);
    r = plan.filler_road();
    r[32 +: 32] = plan.pattern(3, 10, 17, 1, 1);
    load_road(0, r);
    r = plan.filler_road();
    r[32 +: 32] = plan.pattern(3, 10, 17, 2, 1);
    load_road(1, r);
    for (int i = 2; i < 5; i++) load_road(i, plan.filler_road());
    r = plan.filler_road();
    r[0 +: 32] = plan.pattern(8, 15, 5, 14, 1);
    load_road(5, r);

    for (int i = 0; i < 4; i++) begin
      int select;
      do select = $urandom % 256; while (select inside {plan.select_pool});
      plan.fixed_select[i] = select;
      write(ROAD_SELECT + 4*select, {20'd0, 2'(i), i < 2 ? 10'd300 : 10'd1021});
    end
    for (int s = 4; s < SECTORS; s++) plan.fixed_select[s] = -1;
    for (int s = 0; s < 4; s++) begin
      plan.fixed_mask[s] = '0;
      plan.fixed_mask[s][3] = 1;
      plan.fixed_mask[s][31] = 1;
      plan.fixed_mask[s][59] = 1;
      plan.fixed_mask[s][8] = 1;
      plan.fixed_mask[s][36] = 1;
      plan.fixed_mask[s][47] = 1;
    end
    tie_expect[0][0] = {1'b1, 2'd2, 4'd4};
    tie_expect[0][1] = {1'b1, 2'd1, 4'd3};
    tie_expect[1][0] = {1'b1, 2'd2, 4'd4};
    tie_expect[1][1] = {1'b1, 2'd1, 4'd3};
    tie_expect[2][0] = {1'b1, 2'd3, 4'd1};
    tie_expect[2][1] = {1'b1, 2'd2, 4'd5};
    tie_expect[3][0] = {1'b1, 2'd3, 4'd1};
    tie_expect[3][1] = {1'b0, 2'd0, 4'd0};

    // both candidates of a sector look up one window
    set_control(1, 0);
    plan.same_select = 1;
    plan.hit_percent = 30;
    start = now + 20;
    start_strobes(start);
    plan.plan_traffic(start, 8);
    wait_until(start + 8 * SLOTS + 10);
    plan.plan_fixed(start + 8 * SLOTS, 4);
    wait_until(start + 9 * SLOTS + 8);
    tie_phase = 1;
    wait_until(start + 13 * SLOTS);
    tie_phase = 0;
    wait_until(start + 14 * SLOTS);

    // quality bits decide once QUALITY_ONLY is set
    set_control(0, 1);
    set_control(1, 1);
    plan.quality_percent = 50;
    plan.hit_percent = 45;
    start = next_slot0(now + 10);
    plan.plan_traffic(start, 6);
    wait_until(start + 7 * SLOTS + 20);
    check(CONTROL);

    if (scoreboard.claim_mattered == 0)
      fail("no second candidate lost its best pattern to its first");
    if (scoreboard.found_count == 0)
      fail("no candidate was found");
  endtask

  // claim sweep
  // a second candidate that finds more than its spare position saw part of its first candidate's claim left live

  localparam int SWEEP_SELECT = 16;
  localparam int SWEEP_CLAIM_ROAD = 512;
  localparam int SWEEP_SPARE_ROAD = 600;
  localparam int SWEEP_SPARE_LAYOUT = 16;

  bit sweep_phase = 0;
  int sweep_checked = 0;

  always @(posedge clk)
    if (sweep_phase && result_valid === 1'b1) check_sweep(result_data);

  function automatic void check_sweep(logic [47:0] result);
    int n;
    int bank;
    int i;
    int spare;
    logic [19:0] want;
    logic [19:0] got;
    n = int'(result[37:26]);
    if (n >= link_plan::SWEEP_PAIRS) begin
      fail($sformatf("claim sweep: result %h carries no pair number", result));
      return;
    end
    bank = n / 21;
    i = n % 21;
    spare = plan.sweep_spare[n];
    got = {result[5], result[7:6], result[11:8], result[21:12]};
    if (!result[4])
      want = {1'b1, 2'd3, 4'(8 + bank), 10'(192 + bank)};
    else
      want = {1'b1, 2'd1, 4'(1 + spare / 21), 10'(128 + spare)};
    if (got !== want) begin
      if (result[4] && result[5] && result[21:12] >= 128 && result[21:12] < 191)
        fail($sformatf("claim sweep: bank %0d pattern %0d left position %0d live for the second candidate (spare %0d)",
                       bank, i, int'(result[21:12]) - 128, spare));
      else
        fail($sformatf("claim sweep: bank %0d pattern %0d candidate %0d gave %h, expected %h", bank, i, result[4],
                       got, want));
    end
    sweep_checked++;
  endfunction

  task automatic test_claim_sweep();
    int start;
    int mattered;
    logic [255:0] r;
    int window;
    reset_both(8, 4);
    check(BANKS_READ);
    window = plan.sweep_window;
    if (window < 6 || window > 8 || !plan.plan_spares()) begin
      fail($sformatf("claim sweep: no spare windows for %0d roads", window));
      return;
    end

    // global eta equal to fine eta
    for (int e = 128; e < 200; e++) write(OUTPUT_TABLE + 4*e, e);

    // claim window w holds patterns 8w to 8w + 7 of every bank, bank b at offset b
    // below eight roads an upper window over the same roads ends at bank 7
    for (int w = 0; w < 3; w++) begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int j = 0; j < 8; j++)
          r[32*j +: 32] = 8*w + j < 21 ? plan.sweep_pattern(bank, 8*w + j) : link_plan::EMPTY_PATTERN;
        load_road(SWEEP_CLAIM_ROAD + 8*w + bank, r);
      end
      write(ROAD_SELECT + 4*(SWEEP_SELECT + w), {20'd0, 2'd1, 10'(SWEEP_CLAIM_ROAD + 8*w)});
      if (window < 8)
        write(ROAD_SELECT + 4*(SWEEP_SELECT + link_plan::SWEEP_UPPER_WINDOWS + w),
              {20'd0, 2'd1, 10'(SWEEP_CLAIM_ROAD + 8*w + 8 - window)});
    end

    // spare layouts, each road k a group of eight positions
    // at eight roads the last road repeats the first to put positions 0 to 7 last in the window one road on
    for (int layout = 0; layout < 2; layout++)
      for (int k = 0; k < plan.spare_roads[layout]; k++) begin
        for (int j = 0; j < 8; j++)
          r[32*j +: 32] = plan.spare_position(layout, k, j) < 63 ? plan.spare_pattern(plan.spare_position(layout, k, j)) :
                          link_plan::EMPTY_PATTERN;
        load_road(SWEEP_SPARE_ROAD + SWEEP_SPARE_LAYOUT*layout + k, r);
      end
    for (int layout = 0; layout < 2; layout++)
      for (int first = 0; first < 8; first++)
        if (plan.spare_window_used[layout][first])
          write(ROAD_SELECT + 4*(SWEEP_SELECT + link_plan::SWEEP_SPARE_WINDOWS + 8*layout + first),
                {20'd0, 2'd1, 10'(SWEEP_SPARE_ROAD + SWEEP_SPARE_LAYOUT*layout + first)});

    set_control(1, 0);
    mattered = scoreboard.claim_mattered;
    start = now + 20;
    start_strobes(start);
    plan.plan_sweep(start, SWEEP_SELECT);
    wait_until(start + SLOTS);
    sweep_phase = 1;
    wait_until(start + 16 * SLOTS);
    sweep_phase = 0;

    if (sweep_checked != 2 * link_plan::SWEEP_PAIRS)
      fail($sformatf("claim sweep: %0d results checked, expected %0d", sweep_checked, 2 * link_plan::SWEEP_PAIRS));
    if (scoreboard.claim_mattered - mattered != link_plan::SWEEP_PAIRS)
      fail($sformatf("claim sweep: the claim changed %0d second candidates, expected %0d",
                     scoreboard.claim_mattered - mattered, link_plan::SWEEP_PAIRS));
  endtask

  // tables

  task automatic write_and_read_together(logic [11:0] address, logic [31:0] data);
    axi_edge();
    finished(submit(WRITE_AND_READ, address, data, 4'hf));
    if (reply_data !== data)
      fail($sformatf("read offered with a write of %h returned %h, not the written %h", address, reply_data, data));
  endtask

  logic [11:0] unmapped_addresses [9] = '{12'h018, 12'h01c, 12'h074, 12'h07c, 12'h0a0, 12'h3fc, 12'hc00,
                                         12'hffc, 12'h0a3};

  task automatic test_tables();
    int start;
    logic [31:0] entry;
    int select;
    reset_both(8, 4);
    check(BANKS_READ);
    check(CONTROL);
    check(STATUS);

    // load from whatever the SRAMs hold at power-up
    load_outputs(24);
    load_roads(200, 24);
    load_selects(8, 200, 16, 1);
    foreach (plan.select_pool[i]) check(ROAD_SELECT + 4*plan.select_pool[i]);
    for (int i = 0; i < 4; i++) check(OUTPUT_TABLE + 4*plan.fine_eta_pool[i]);
    check_road(203);

    // two writes to one address
    do select = $urandom % 256; while (select inside {plan.select_pool});
    write(ROAD_SELECT + 4*select, 32'h0000_0100);
    write(ROAD_SELECT + 4*select, 32'h0000_00ff);
    check(ROAD_SELECT + 4*select);
    write(OUTPUT_TABLE + 4*200, 32'hdead_0100);
    write(OUTPUT_TABLE + 4*200, 32'h5a5a_00ff);
    check(OUTPUT_TABLE + 4*200);
    load_road(610, plan.random_road());
    load_road(610, plan.random_road());
    check_road(610);
    write(ROAD_SELECT + 4*select, 32'hffff_ffff);
    check(ROAD_SELECT + 4*select);
    write(ROAD_SELECT + 4*select, 32'h0000_0000);
    check(ROAD_SELECT + 4*select);

    // table windows take the whole word
    write(ROAD_SELECT + 4*select, 32'h1234_5678, 4'h1);
    check(ROAD_SELECT + 4*select);
    write(OUTPUT_TABLE + 4*201, 32'h8765_4321, 4'h0);
    check(OUTPUT_TABLE + 4*201);

    // byte strobes on CONTROL, ROAD_ADDR and STAGING
    write(CONTROL, 32'h3, 4'h0);
    check(CONTROL);
    write(CONTROL, 32'h3, 4'he);
    check(CONTROL);
    write(CONTROL, 32'h2, 4'h1);
    check(CONTROL);
    write(CONTROL, 32'h0);
    write(ROAD_ADDR, 32'h3ff);
    write(ROAD_ADDR, 32'h2a5, 4'h1);
    check(ROAD_ADDR);
    write(ROAD_ADDR, 32'h100, 4'h2);
    check(ROAD_ADDR);
    write(STAGING + 8, 32'haabb_ccdd);
    write(STAGING + 8, 32'h1122_3344, 4'h5);
    check(STAGING + 8);
    write(STAGING + 28, 32'h0102_0304, 4'ha);
    check(STAGING + 28);

    // read-only registers and unmapped addresses
    write(STATUS, 32'hffff_ffff);
    check(STATUS);
    write(BANKS_READ, 32'h3);
    check(BANKS_READ);
    write(LINK_ERRORS + 8, 32'h55);
    check(LINK_ERRORS + 8);
    write(STROBE_ERRORS, 32'h55);
    check(STROBE_ERRORS);
    write(ROAD_READ, 32'h55);
    foreach (unmapped_addresses[i]) begin
      write(unmapped_addresses[i], 32'hffff_ffff);
      check(unmapped_addresses[i]);
    end
    check(ROAD_SELECT + 4*select + 2);

    // register writes between loading STAGING and the commit leave STAGING alone
    for (int j = 0; j < 8; j++) write(STAGING + 4*j, 32'hc3a5_0f00 | j);
    write(ROAD_ADDR, 611);
    write(CONTROL, 32'h2);
    write(COMMAND, 32'h0);
    write(STATUS, 32'h0000_00ff);
    write(BANKS_READ, 32'h0000_0006);
    write(12'h018, 32'h0000_0018);
    write(12'h01c, 32'h0000_001c);
    write(ROAD_COMMIT, 0);
    write(CONTROL, 32'h0);
    check_road(611);
    for (int j = 0; j < 8; j++) check(STAGING + 4*j);

    // a write and a read offered in the same cycle
    write_and_read_together(ROAD_SELECT + 4*select, 32'h0bad_cafe);
    write_and_read_together(OUTPUT_TABLE + 4*202, 32'h0000_3c3c);

    // reads and commits in slots 24 to 27 with candidates in flight
    set_control(1, 0);
    start = now + 20;
    start_strobes(start);
    plan.plan_traffic(start, 50);
    wait_until(start + SLOTS);
    write(ROAD_ADDR, 0);
    for (int j = 0; j < 8; j++) write(STAGING + 4*j, $urandom);
    wait_slot(2, 10);
    write(ROAD_COMMIT, 0);
    write(ROAD_ADDR, 1021);
    for (int j = 0; j < 8; j++) write(STAGING + 4*j, $urandom);
    wait_slot(2, 10);
    write(ROAD_COMMIT, 0);
    check_road(0);
    check_road(1021);
    check(ROAD_SELECT + 4*plan.select_pool[1]);
    check(OUTPUT_TABLE + 4*plan.fine_eta_pool[2]);

    // candidates issued after an access see the new contents
    for (int i = 0; i < 3; i++) begin
      entry = $urandom;
      entry[9:0] = 200 + ($urandom % 16);
      entry[11:10] = i;
      wait_slot(2, 10);
      write(ROAD_SELECT + 4*plan.select_pool[i], entry);
      rewrite_output(i);
      wait_slot(2, 10);
      load_road(200 + 5*i, plan.random_road());
    end
    wait_until(start + 51 * SLOTS + 20);
    check(STATUS);
  endtask

  task automatic rewrite_output(int i);
    wait_slot(2, 10);
    write(OUTPUT_TABLE + 4*plan.fine_eta_pool[i], $urandom);
  endtask

  // AXI reset

  task automatic reset_after_handshake(int delay);
    do axi_edge(); while (!((sampled_awvalid && sampled_awready) || (sampled_arvalid && sampled_arready)));
    repeat (delay) axi_edge();
    axi_rst_n <= 0;
    repeat (4) axi_edge();
    axi_rst_n <= 1;
  endtask

  task automatic test_axi_reset();
    int ticket;
    int start;
    int span;
    logic [1:0] response;
    bit done;
    reset_both(8, 4);
    standard_tables();

    // length of one commit from handshake to response, in axi cycles
    write(ROAD_ADDR, 600);
    for (int j = 0; j < 8; j++) write(STAGING + 4*j, $urandom);
    start = now;
    write(ROAD_COMMIT, 0);
    span = (now - last_write_cycle) / 2 + 2;
    $display("commit: response %0d axi cycles after the handshake", span - 2);

    // reset in each cycle from request to acknowledge, then a commit at once
    for (int k = 0; k <= span; k++) begin
      write(STAGING, {8'(k), 24'h5a5a5a} ^ 32'h0f0f_0000);
      write(STAGING + 12, $urandom);
      ticket = submit(WRITE, ROAD_COMMIT, 0, 4'hf);
      reset_after_handshake(k);
      finished(ticket);
      write(ROAD_COMMIT, 0);
      check(ROAD_READ);
      check(ROAD_READ + 12);
    end

    // an output-table write in flight while the core issues candidates
    write(OUTPUT_TABLE + 4*240, 32'h0000_0f00);
    write(OUTPUT_TABLE + 4*241, 32'h0000_0f01);
    set_control(1, 0);
    start = now + 20;
    start_strobes(start);
    plan.plan_traffic(start, 60);
    wait_until(start + 2 * SLOTS);
    for (int k = 0; k < 16; k++) begin
      axi_edge();
      ticket = submit(WRITE, OUTPUT_TABLE + 4*240, {16'h1234, 8'(k), 8'h5a}, 4'hf);
      reset_after_handshake(k);
      finished(ticket);
      write(OUTPUT_TABLE + 4*241, {16'h4321, 8'(k), 8'ha5});
      check(OUTPUT_TABLE + 4*240);
      check(OUTPUT_TABLE + 4*241);
      check(CONTROL);
      set_control(1, 0);
      wait_cycles(2 * SLOTS);
    end

    // AXI reset alone in mid-traffic, then a read in its first cycle
    wait_slot(12, 14);
    axi_reset(4);
    check(CONTROL);
    set_control(1, 0);
    wait_cycles(3 * SLOTS);
    check(STATUS);
    plan.clear_frames(now + 2);
    wait_cycles(2 * SLOTS);
  endtask

  // core reset

  task automatic core_reset_after_handshake(int delay);
    do axi_edge(); while (!((sampled_awvalid && sampled_awready) || (sampled_arvalid && sampled_arready)));
    wait_cycles(delay);
    rst_n <= 0;
    wait_cycles(4);
    rst_n <= 1;
  endtask

  task automatic test_core_reset();
    int ticket;
    int start;
    int span;
    int results_before;
    int reset_at;
    logic [1:0] response;
    logic [31:0] data;
    bit done;

    // both resets at their minimum length from power-up
    reset_both(4, 4);
    standard_tables();
    plan.sender_number = 2;
    set_control(1, 0);
    start = now + 21;
    start_strobes(start);
    plan.plan_traffic(start, 24);

    // core reset alone at slot 10, then a read in the first cycle after it
    reset_at = start + 4 * SLOTS + 10;
    wait_until(reset_at - 1);
    core_reset(4);
    fork
      begin
        axi_edge();
        read_expect(LINK_ERRORS, 0, "LINK_ERRORS[0] after the core reset");
      end
    join
    results_before = scoreboard.results_matched;
    wait_until(start + 9 * SLOTS);
    if (scoreboard.results_matched - results_before < 2 * 24)
      fail($sformatf("results did not resume after the core reset: %0d in three crossings",
                     scoreboard.results_matched - results_before));
    check(STATUS);

    // both resets together at their minimum length in mid-traffic
    wait_slot(8, 9);
    fork
      begin
        rst_n <= 0;
        wait_cycles(4);
        rst_n <= 1;
      end
      axi_reset(4);
    join
    set_control(1, 0);
    results_before = scoreboard.results_matched;
    wait_until(start + 16 * SLOTS);
    if (scoreboard.results_matched - results_before < 2 * 24)
      fail("results did not resume after both resets");
    check(CONTROL);
    wait_until(start + 25 * SLOTS);
    plan.clear_frames(0);
    plan.strobe_running = 0;
    wait_cycles(SLOTS);

    // core reset in each clk cycle of a table access; the transfer must complete
    set_control(0, 0);
    core_reset(8);
    wait_cycles(8);
    write(ROAD_ADDR, 205);
    start = now;
    write(OUTPUT_TABLE + 4*250, 32'h0000_1111);
    span = now - last_write_cycle + 4;
    $display("output-table write: response %0d clk cycles after the handshake", span - 4);
    for (int k = 0; k <= span; k++) begin
      axi_edge();
      case (k % 4)
        0: ticket = submit(WRITE, OUTPUT_TABLE + 4*250, {16'h2222, 16'(k)}, 4'hf);
        1: ticket = submit(READ, OUTPUT_TABLE + 4*250, 0, 0);
        2: ticket = submit(READ, ROAD_READ + 4*(k % 8), 0, 0);
        default: ticket = submit(WRITE, COMMAND, 1, 4'hf);
      endcase
      core_reset_after_handshake(k);
      finished(ticket);
      done = reply_done;
      if (!done) fail($sformatf("transfer %0d with a core reset %0d cycles after its handshake did not complete", k % 4, k));
      wait_cycles(8);
      check(OUTPUT_TABLE + 4*250);
    end
  endtask

  // enable toggled in every slot

  task automatic test_enable();
    int start;
    logic [27:0] hit;
    bit enabled;
    reset_both(8, 4);
    standard_tables();
    hit = 0;
    for (int phase = 0; phase < 2; phase++) begin
      axi_edge();
      start = now + 20 + phase;
      start_strobes(start);
      plan.plan_traffic(start, 36);
      set_control(1, 0);
      enabled = 1;
      wait_until(start + SLOTS);
      for (int t = 0; t < 28; t += 2) begin
        wait_slot(t, t + 1);
        enabled = !enabled;
        write(CONTROL, {31'd0, enabled});
        if (scoreboard.last_write_slot >= 0) hit[scoreboard.last_write_slot] = 1;
        wait_cycles(SLOTS + 10);
      end
      wait_until(start + 37 * SLOTS);
      plan.clear_frames(0);
      plan.strobe_running = 0;
      core_reset(6);
      wait_cycles(10);
    end
    $display("enable written in slots %b, %0d crossings issued and %0d not issued at a change", hit,
             scoreboard.group_taken, scoreboard.group_dropped);
    if (hit != '1)
      fail($sformatf("CONTROL writes missed slots: %b", ~hit));
  endtask

  // link errors and strobes

  task automatic test_link_errors();
    int start;
    int c;
    reset_both(8, 4);
    standard_tables();
    set_control(1, 0);
    start = now + 20;
    start_strobes(start);
    for (int n = 0; n < 14; n++) begin
      plan.clear_faults();
      if (n == 2) begin
        plan.fault[3] = link_plan::FAULT_THIRD;
        plan.fault[4] = link_plan::FAULT_NO_THETA;
        plan.fault[5] = link_plan::FAULT_STRAY_THETA;
        plan.fault[6] = link_plan::FAULT_PHI_NUMBER;
        plan.fault[8] = link_plan::FAULT_DOUBLE;
        plan.fault[9] = link_plan::FAULT_THETA_SECOND;
        plan.fault[10] = link_plan::FAULT_THETA_NUMBER;
        plan.fault[11] = link_plan::FAULT_ONE;
      end
      if (n >= 6 && n <= 8) plan.fault[7] = link_plan::FAULT_LATE;
      if (n == 9) plan.fault[7] = link_plan::FAULT_SILENT;
      plan.plan_crossing(start + n * SLOTS, !(n inside {4, 5, 7, 11}));
      if (n inside {4, 5, 7, 11}) plan.strobe_skip[start + n * SLOTS] = 1;
    end
    plan.clear_faults();

    // early, late and missing strobes; one in slot 1 instead of slot 0
    plan.put_bx(start + 3 * SLOTS + 18, 1);
    plan.put_bx(start + 5 * SLOTS + 3, 1);
    plan.put_bx(start + 11 * SLOTS + 1, 1);
    wait_until(start + 15 * SLOTS + 20);
    for (int s = 0; s < SECTORS; s++) check(LINK_ERRORS + 4*s);
    read_expect(STROBE_ERRORS, 7, "STROBE_ERRORS");
    for (int s = 3; s < 12; s++)
      if (s != 7)
        read_expect(LINK_ERRORS + 4*s, s == 11 ? 0 : 1, $sformatf("LINK_ERRORS[%0d]", s));
    for (int s = 0; s < 3; s++)
      read_expect(LINK_ERRORS + 4*s, 0, $sformatf("LINK_ERRORS[%0d]", s));

    // resynchronize, then the senders' numbers jump
    write(COMMAND, 2);
    check(STATUS);
    plan.sender_number = plan.sender_number + 2'd2;
    start = next_slot0(now + 10);
    plan.plan_traffic(start, 5);
    wait_until(start + 6 * SLOTS + 20);
    check(STATUS);
    for (int s = 0; s < SECTORS; s++) check(LINK_ERRORS + 4*s);
    check(STROBE_ERRORS);
  endtask

  // error counters

  task automatic stray_theta(int c, int s);
    plan.put_theta(c, s, plan.theta_word(plan.sender_number));
  endtask

  task automatic test_counters();
    int start;
    int c;
    reset_both(8, 4);
    standard_tables();
    plan.active_sectors = 0;
    start = now + 20;
    start_strobes(start);
    plan.plan_traffic(start, 60);

    // odd and even cycles, and every sector in one cycle
    c = start + SLOTS + 5;
    for (int i = 0; i < 10; i++) stray_theta(c + i, 2);
    for (int i = 0; i < 5; i++) begin
      stray_theta(c + 2*i, 11);
      stray_theta(c + 2*i + 1, 10);
    end
    c = start + 2 * SLOTS + 10;
    for (int i = 0; i < 3; i++)
      for (int s = 0; s < SECTORS; s++) stray_theta(c + i, s);
    wait_until(start + 3 * SLOTS + 10);
    for (int s = 0; s < SECTORS; s++)
      read_expect(LINK_ERRORS + 4*s, s == 2 ? 13 : (s >= 10 ? 8 : 3), $sformatf("LINK_ERRORS[%0d]", s));
    read_expect(STROBE_ERRORS, 0, "STROBE_ERRORS");

    // saturation
    c = next_slot0(now + 20);
    for (int i = 0; i < 300; i++) begin
      stray_theta(c + i, 0);
      plan.put_bx(c + i, 1);
    end
    wait_until(c + 310);
    read_expect(LINK_ERRORS, 255, "LINK_ERRORS[0] saturated");
    read_expect(STROBE_ERRORS, 255, "STROBE_ERRORS saturated");
    for (int s = 1; s < SECTORS; s++) check(LINK_ERRORS + 4*s);

    // clear while nothing happens
    write(COMMAND, 1);
    for (int s = 0; s < SECTORS; s++) read_expect(LINK_ERRORS + 4*s, 0, $sformatf("LINK_ERRORS[%0d] cleared", s));
    read_expect(STROBE_ERRORS, 0, "STROBE_ERRORS cleared");

    // clear in the cycle of an increment: an enabled crossing puts the clear in slot 24
    set_control(1, 0);
    for (int round = 0; round < 2; round++) begin
      wait_slot(26, 27);
      wait_slot(2, 8);
      c = scoreboard.slot0_cycle;
      for (int t = 22 + round; t <= 26; t++) stray_theta(c + t, 1);
      for (int t = 22 + round; t <= 26; t++) stray_theta(c + t, 6 + round);
      plan.put_bx(c + 24, 1);
      plan.put_bx(c + 26 - round, 1);
      write(COMMAND, 1);
      wait_until(c + SLOTS + 4);
      read_expect(LINK_ERRORS + 4, 2, "LINK_ERRORS[1] after a clear in slot 24");
      read_expect(LINK_ERRORS + 4*(6 + round), 2, "LINK_ERRORS after a clear in slot 24");
      read_expect(STROBE_ERRORS, 1, "STROBE_ERRORS after a clear in slot 24");
      write(COMMAND, 1);
    end
    write(COMMAND, 3);
    check(STATUS);
  endtask

  // replay of the reference model's cases

  logic [31:0]           vector_axi [0:16383];
  logic [FRAME_BITS-1:0] vector_links [0:4095];
  logic [63:0]           vector_results [0:4095];
  string                 case_folder = "tests/cases";

  task automatic run_case(string name);
    int words;
    int cycles;
    int count;
    int index;
    int base;
    int relative;
    for (int i = 0; i < 16384; i++) vector_axi[i] = '1;
    for (int i = 0; i < 4096; i++) begin
      vector_links[i] = '1;
      vector_results[i] = '1;
    end
    $readmemh({case_folder, "/", name, ".axi.mem"}, vector_axi);
    $readmemh({case_folder, "/", name, ".links.mem"}, vector_links);
    $readmemh({case_folder, "/", name, ".results.mem"}, vector_results);
    words = 0;
    while (words < 16382 && !(vector_axi[words] == '1 && vector_axi[words + 1] == '1)) words += 2;
    cycles = 0;
    while (cycles < 4096 && vector_links[cycles] !== '1) cycles++;
    count = 0;
    while (count < 4096 && vector_results[count] !== '1) count++;
    if (words == 16382 || cycles == 0 || count == 4096) begin
      fail($sformatf("case %s: files missing or not terminated (%0d words, %0d cycles, %0d results)",
                     name, words, cycles, count));
      return;
    end
    $display("case %s: %0d writes, %0d cycles, %0d results", name, words / 2, cycles, count);

    plan.strobe_running = 0;
    reset_both(8, 4);
    for (int i = 0; i < words; i += 2)
      write(vector_axi[i][11:0], vector_axi[i + 1]);
    base = now + 10;
    for (int i = 0; i < cycles; i++)
      plan.frame[base + i] = vector_links[i];
    index = 0;
    for (int c = base; c < base + cycles + 3 * SLOTS; c++) begin
      wait_until(c);
      relative = c - base;
      if (index < count && vector_results[index][63:48] == relative) begin
        if (result_valid !== 1'b1 || result_data !== vector_results[index][47:0])
          fail($sformatf("case %s cycle %0d: result %b %h, expected %h", name, relative, result_valid,
                         result_data, vector_results[index][47:0]));
        index++;
      end else if (result_valid !== 1'b0)
        fail($sformatf("case %s cycle %0d: result %h where none is expected", name, relative, result_data));
    end
    if (index != count)
      fail($sformatf("case %s: %0d of %0d results fall after the replay", name, count - index, count));
  endtask

  task automatic test_vectors();
    string list;
    string name;
    int cases;
    cases = 0;
    if (!$value$plusargs("cases=%s", list)) begin
      fail("no case named: give +cases=NAME[,NAME...]");
      return;
    end
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0) begin
          run_case(name);
          cases++;
        end
        name = "";
      end else
        name = {name, string'(list[i])};
    end
    if (cases == 0) fail("no case named");
  endtask

  // run

  int budget = 120000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", budget));
    void'($value$plusargs("case_folder=%s", case_folder));
    void'($value$plusargs("banks_read=%d", plan.sweep_window));
    void'($urandom(seed));
    case (test_name)
      "workload": test_workload();
      "claim": test_claim();
      "claim_sweep": test_claim_sweep();
      "tables": test_tables();
      "axi_reset": test_axi_reset();
      "core_reset": test_core_reset();
      "enable": test_enable();
      "link_errors": test_link_errors();
      "counters": test_counters();
      "vectors": test_vectors();
      default: fail({"unknown test ", test_name});
    endcase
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
    total = errors + scoreboard.errors;
    $display("%s: %0d results seen, %0d checked, %0d found, %0d claims that changed a second candidate, %0d writes, %0d reads",
             test_name, scoreboard.results_seen, scoreboard.results_matched, scoreboard.found_count,
             scoreboard.claim_mattered, scoreboard.writes_done, scoreboard.reads_done);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
      $fatal(1, "%s failed", test_name);
    end
  endtask

endmodule
