module station_correlator_scoreboard (
  input logic          clk,
  input logic          axi_clk,
  input logic          rst_n,
  input logic          axi_rst_n,
  input logic          bx_start,
  input logic [11:0]   phi_valid,
  input logic [383:0]  phi_data,
  input logic [11:0]   theta_valid,
  input logic [1535:0] theta_data,
  input logic          result_valid,
  input logic [47:0]   result_data,
  input logic [11:0]   s_axi_awaddr,
  input logic          s_axi_awvalid,
  input logic          s_axi_awready,
  input logic [31:0]   s_axi_wdata,
  input logic [3:0]    s_axi_wstrb,
  input logic          s_axi_wvalid,
  input logic          s_axi_wready,
  input logic [1:0]    s_axi_bresp,
  input logic          s_axi_bvalid,
  input logic          s_axi_bready,
  input logic [11:0]   s_axi_araddr,
  input logic          s_axi_arvalid,
  input logic          s_axi_arready,
  input logic [31:0]   s_axi_rdata,
  input logic [1:0]    s_axi_rresp,
  input logic          s_axi_rvalid,
  input logic          s_axi_rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SECTORS = 12;
  localparam int SLOTS = 28;
  localparam int LATENCY = 8;
  localparam int HISTORY = 256;

  // expectation kinds
  localparam int MUST = 0;
  localparam int GROUP = 1;
  localparam int MAY = 2;
  localparam int ANY = 3;

  typedef struct {
    logic [47:0] data;
    int          kind;
    int          group;
    int          issue;
  } expectation_t;

  // bookkeeping
  int errors = 0;
  int cycle = -1;
  int armed_from = -1;
  int results_seen = 0;
  int results_matched = 0;
  int latency_first = -1;
  int latency_min = 1000;
  int latency_max = -1;
  int claim_mattered = 0;
  int found_count = 0;
  int unknown_reads = 0;
  int group_taken = 0;
  int group_dropped = 0;

  expectation_t expected [int];
  int           group_state [int];
  int           next_group = 1;

  // tables as written through the port
  logic [31:0]  road_select [256];
  bit           road_select_known [256];
  logic [31:0]  road_select_alt [256];
  bit           road_select_has_alt [256];
  logic [31:0]  output_table [256];
  bit           output_table_known [256];
  logic [31:0]  output_table_alt [256];
  bit           output_table_has_alt [256];
  logic [255:0] road [1024];
  bit           road_known [1024];
  logic [255:0] road_alt [1024];
  bit           road_has_alt [1024];
  logic [255:0] staging;
  logic [7:0]   staging_known;
  logic [9:0]   road_address;
  bit           road_address_known = 0;
  logic [1:0]   control = 2'b00;
  int           banks_read = 8;
  int           expected_banks_read = 8;

  // enable as seen at slot 0
  bit enable_old = 0;
  bit enable_new = 0;
  int enable_window_end = -1;

  // core state
  bit         running = 0;
  int         slot = 0;
  int         slot0_cycle = -1;
  bit         issued_current = 0;
  bit         issued_uncertain = 0;
  bit         loaded = 0;
  logic [1:0] reference = 0;
  bit         status_exact = 1;
  int         link_errors [SECTORS];
  int         strobe_errors = 0;
  bit         counters_exact = 1;
  int         crossings_started = 0;

  logic [31:0]  rx_phi [SECTORS][2];
  logic [127:0] rx_theta [SECTORS];
  int           rx_count [SECTORS];
  bit           rx_theta_valid [SECTORS];
  bit           rx_error [SECTORS];
  bit           rx_taint [SECTORS];
  logic [31:0]  is_phi [SECTORS][2];
  logic [127:0] is_theta [SECTORS];
  int           is_count [SECTORS];
  bit           is_theta_valid [SECTORS];
  bit           is_error [SECTORS];
  bit           is_taint [SECTORS];

  // pending command effects
  int  command_cycle = -1;
  bit  command_clear = 0;
  bit  command_resync = 0;
  bit  command_window = 0;

  // reset pins as sampled
  logic [1:0] core_pin_history = 2'b11;
  logic [1:0] axi_pin_history = 2'b11;
  bit         axi_in_reset = 0;
  int         axi_reset_edge_cycle = -100;

  // port transfers
  bit         aw_taken = 0;
  bit         w_taken = 0;
  logic [11:0] aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  bit         write_pending = 0;
  logic [1:0] write_expected_response;
  int         write_kind = 0;
  int         write_index = 0;
  int         write_cycle = 0;
  bit         read_pending = 0;
  logic [11:0] read_address;
  int         read_cycle = 0;
  int         writes_done = 0;
  int         last_write_slot = -1;
  int         reads_done = 0;
  logic [31:0] last_read_data;

  // history for reads of live registers
  int         history_cycle [HISTORY];
  logic [4:0] history_status [HISTORY];
  bit         history_status_exact [HISTORY];
  logic [7:0] history_counter [HISTORY][SECTORS + 1];
  bit         history_counter_exact [HISTORY];

  initial begin
    for (int i = 0; i < 256; i++) begin
      road_select_known[i] = 0;
      road_select_has_alt[i] = 0;
      output_table_known[i] = 0;
      output_table_has_alt[i] = 0;
    end
    for (int i = 0; i < 1024; i++) begin
      road_known[i] = 0;
      road_has_alt[i] = 0;
    end
    staging_known = 0;
    void'($value$plusargs("banks_read=%d", expected_banks_read));
    banks_read = expected_banks_read;
    for (int i = 0; i < HISTORY; i++)
      history_cycle[i] = -1;
    clear_core();
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // address decode

  function automatic bit unmapped(logic [11:0] address);
    logic [11:0] a;
    a = {address[11:2], 2'b00};
    if (a <= 12'h014) return 0;
    if (a >= 12'h020 && a <= 12'h03c) return 0;
    if (a >= 12'h040 && a <= 12'h070) return 0;
    if (a >= 12'h080 && a <= 12'h09c) return 0;
    if (a >= 12'h400) return a >= 12'hc00;
    return 1;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] r;
    for (int b = 0; b < 4; b++)
      r[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    return r;
  endfunction

  // core reset and buffers

  function automatic void clear_buffers(bit receive_only);
    for (int s = 0; s < SECTORS; s++) begin
      rx_count[s] = 0;
      rx_theta_valid[s] = 0;
      rx_error[s] = 0;
      rx_taint[s] = 0;
      if (!receive_only) begin
        is_count[s] = 0;
        is_theta_valid[s] = 0;
        is_error[s] = 0;
        is_taint[s] = 0;
      end
    end
  endfunction

  function automatic void clear_core();
    running = 0;
    slot = 0;
    issued_current = 0;
    issued_uncertain = 0;
    loaded = 0;
    reference = 0;
    status_exact = 1;
    for (int s = 0; s < SECTORS; s++)
      link_errors[s] = 0;
    strobe_errors = 0;
    counters_exact = 1;
    clear_buffers(0);
  endfunction

  // vote and claim

  function automatic logic [62:0] claim_of(logic [31:0] pattern);
    logic [62:0] m;
    m = '0;
    for (int s = 0; s < 3; s++)
      if (pattern[5*s +: 5] <= 20)
        m[21*s + pattern[5*s +: 5]] = 1'b1;
    return m;
  endfunction

  function automatic int count_of(logic [31:0] pattern, logic [62:0] mask);
    int n;
    n = 0;
    if (!pattern[27]) return 0;
    for (int s = 0; s < 3; s++)
      if (pattern[5*s +: 5] <= 20 && mask[21*s + pattern[5*s +: 5]])
        n++;
    return n;
  endfunction

  // returns 0 when a table entry that the candidate needs is unknown
  function automatic bit vote(logic [31:0] phi, int sector, int index, logic [62:0] mask,
                              output logic [47:0] result, output logic [62:0] claim);
    logic [7:0]  select;
    logic [31:0] entry;
    logic [31:0] pattern;
    logic [31:0] winner;
    logic [31:0] out_entry;
    int base;
    int threshold;
    int best;
    int count;
    int road_index;
    bit found;
    select = phi[7:0];
    result = '0;
    claim = '0;
    if (!road_select_known[select] || road_select_has_alt[select]) return 0;
    entry = road_select[select];
    base = int'(entry[9:0]);
    threshold = int'(entry[11:10]);
    if (threshold == 0) threshold = 1;
    best = -1;
    winner = '0;
    for (int k = 0; k < banks_read; k++) begin
      road_index = (base + k) % 1024;
      if (!road_known[road_index] || road_has_alt[road_index]) return 0;
      for (int j = 0; j < 8; j++) begin
        pattern = road[road_index][32*j +: 32];
        count = count_of(pattern, mask);
        if (count > best) begin
          best = count;
          winner = pattern;
        end
      end
    end
    found = best >= threshold;
    result[3:0] = sector[3:0];
    result[4] = index[0];
    result[5] = found;
    result[37:26] = phi[19:8];
    result[42:38] = phi[4:0];
    result[43] = phi[22];
    result[45:44] = phi[21:20];
    result[47:46] = phi[24:23];
    if (found) begin
      if (!output_table_known[winner[22:15]] || output_table_has_alt[winner[22:15]]) return 0;
      out_entry = output_table[winner[22:15]];
      result[7:6] = best[1:0];
      result[11:8] = winner[26:23];
      result[21:12] = out_entry[9:0];
      result[25:22] = out_entry[13:10];
      claim = claim_of(winner);
    end
    return 1;
  endfunction

  function automatic logic [62:0] fresh_mask(int sector);
    logic [62:0] m;
    m = is_theta[sector][62:0];
    if (control[1])
      m = m & is_theta[sector][125:63];
    return m;
  endfunction

  function automatic void expect_result(int at, logic [47:0] data, int kind, int group, int issue);
    expectation_t e;
    e.data = data;
    e.kind = kind;
    e.group = group;
    e.issue = issue;
    if (expected.exists(at))
      fail($sformatf("scoreboard: two results expected in cycle %0d", at));
    expected[at] = e;
  endfunction

  function automatic void issue_crossing(int start, bit uncertain);
    logic [62:0] voted [SECTORS];
    logic [62:0] mask;
    logic [62:0] claim;
    logic [62:0] unused_claim;
    logic [47:0] result;
    logic [47:0] fresh_result;
    bit first_present [SECTORS];
    int group;
    int sector;
    int index;
    int kind;
    bit present;
    group = 0;
    if (uncertain) begin
      group = next_group;
      next_group++;
      group_state[group] = 0;
    end
    for (int s = 0; s < SECTORS; s++)
      first_present[s] = 0;
    for (int t = 0; t < 24; t++) begin
      sector = (t / 4) * 2 + (t % 2);
      index = (t % 4) / 2;
      present = is_count[sector] > index && !is_error[sector] && is_theta_valid[sector];
      if (!present) continue;
      if (index == 1 && first_present[sector])
        mask = voted[sector];
      else
        mask = fresh_mask(sector);
      kind = uncertain ? GROUP : MUST;
      if (is_taint[sector])
        kind = ANY;
      if (!vote(is_phi[sector][index], sector, index, mask, result, claim)) begin
        unknown_reads++;
        if (unknown_reads <= 5)
          fail($sformatf("scoreboard: sector %0d candidate %0d reads a table entry never loaded", sector, index));
        kind = ANY;
      end
      if (index == 1 && first_present[sector]) begin
        void'(vote(is_phi[sector][index], sector, index, fresh_mask(sector), fresh_result, unused_claim));
        if (fresh_result != result)
          claim_mattered++;
      end
      if (result[5])
        found_count++;
      voted[sector] = mask & ~claim;
      if (index == 0)
        first_present[sector] = 1;
      expect_result(start + t + LATENCY, result, kind, group, start + t);
    end
  endfunction

  // reception of one cycle

  function automatic void receive();
    int lowest;
    bit error;
    logic [31:0]  phi;
    logic [127:0] theta;
    int arrived;
    if (!loaded && |theta_valid) begin
      lowest = 0;
      while (!theta_valid[lowest]) lowest++;
      reference = theta_data[128*lowest + 126 +: 2];
      loaded = 1;
    end
    for (int s = 0; s < SECTORS; s++) begin
      error = 0;
      phi = phi_data[32*s +: 32];
      theta = theta_data[128*s +: 128];
      arrived = rx_count[s];
      if (phi_valid[s]) begin
        if (loaded && phi[24:23] != reference) error = 1;
        if (arrived >= 2)
          error = 1;
        else begin
          if (arrived == 0 && !theta_valid[s]) error = 1;
          rx_phi[s][arrived] = phi;
        end
        if (rx_count[s] < 3) rx_count[s]++;
      end
      if (theta_valid[s]) begin
        if (loaded && theta[127:126] != reference) error = 1;
        if (!(phi_valid[s] && arrived == 0))
          error = 1;
        else begin
          rx_theta[s] = theta;
          rx_theta_valid[s] = 1;
        end
      end
      if (error) begin
        rx_error[s] = 1;
        if (link_errors[s] < 255) link_errors[s]++;
        if (command_window) counters_exact = 0;
      end
    end
  endfunction

  // one clk cycle of the core

  function automatic void core_cycle(bit axi_gate, bit axi_gate_uncertain);
    bit start;
    bit uncertain;
    start = 0;
    if (!running) begin
      if (bx_start) begin
        running = 1;
        slot = 0;
        start = 1;
      end
    end else
      slot = (slot == SLOTS - 1) ? 0 : slot + 1;

    if (running) begin
      if (!start && (bx_start != (slot == 0))) begin
        if (strobe_errors < 255) strobe_errors++;
        if (command_window) counters_exact = 0;
      end

      if (slot == 0) begin
        slot0_cycle = cycle;
        crossings_started++;
        if (loaded && !start) reference = reference + 2'd1;
        for (int s = 0; s < SECTORS; s++) begin
          is_phi[s] = rx_phi[s];
          is_theta[s] = rx_theta[s];
          is_count[s] = rx_count[s];
          is_theta_valid[s] = rx_theta_valid[s];
          is_error[s] = rx_error[s];
          is_taint[s] = rx_taint[s];
        end
        clear_buffers(1);
        uncertain = cycle <= enable_window_end && enable_old != enable_new;
        issued_current = enable_new;
        issued_uncertain = uncertain;
        if (enable_new || uncertain)
          issue_crossing(cycle, uncertain);
      end

      if (axi_gate_uncertain) begin
        for (int s = 0; s < SECTORS; s++)
          if (phi_valid[s] || theta_valid[s]) rx_taint[s] = 1;
      end
      if (!axi_gate)
        receive();
    end

    if (command_cycle == cycle) begin
      if (command_clear) begin
        for (int s = 0; s < SECTORS; s++)
          link_errors[s] = 0;
        strobe_errors = 0;
      end
      if (command_resync)
        loaded = 0;
      command_cycle = -1;
    end
  endfunction

  // results

  function automatic void compare();
    expectation_t e;
    bit have;
    have = expected.exists(cycle);
    if (have) e = expected[cycle];
    if (result_valid === 1'b1) results_seen++;
    if (cycle < armed_from || armed_from < 0) begin
      if (have) expected.delete(cycle);
      return;
    end
    if (!have) begin
      if (result_valid !== 1'b0)
        mismatch($sformatf("result_valid %b with no result expected, data %h", result_valid, result_data));
      return;
    end
    expected.delete(cycle);
    case (e.kind)
      MUST: begin
        if (result_valid !== 1'b1)
          mismatch($sformatf("missing result %h (issued in cycle %0d)", e.data, e.issue));
        else if (result_data !== e.data)
          mismatch($sformatf("result %h, expected %h (issued in cycle %0d)", result_data, e.data, e.issue));
        else
          matched(e);
      end
      GROUP: begin
        if (group_state[e.group] == 0) begin
          if (result_valid === 1'b1) begin
            group_state[e.group] = 1;
            group_taken++;
          end else if (result_valid === 1'b0) begin
            group_state[e.group] = 2;
            group_dropped++;
          end
        end
        if (group_state[e.group] == 1) begin
          if (result_valid !== 1'b1)
            mismatch($sformatf("crossing issued in part: result %h missing (issued in cycle %0d)", e.data, e.issue));
          else if (result_data !== e.data)
            mismatch($sformatf("result %h, expected %h (issued in cycle %0d)", result_data, e.data, e.issue));
          else
            matched(e);
        end else if (result_valid !== 1'b0)
          mismatch($sformatf("crossing issued in part: result %h where the crossing was not issued", result_data));
      end
      MAY: begin
        if (result_valid === 1'b1) begin
          if (result_data !== e.data)
            mismatch($sformatf("result %h, expected %h or none (issued in cycle %0d)", result_data, e.data, e.issue));
          else
            matched(e);
        end else if (result_valid !== 1'b0)
          mismatch("result_valid unknown");
      end
      default: ;
    endcase
  endfunction

  function automatic void matched(expectation_t e);
    int latency;
    latency = cycle - e.issue;
    results_matched++;
    if (latency_first < 0) latency_first = latency;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
  endfunction

  // on a mismatch, look for the same result expected nearby to report the latency seen
  function automatic void mismatch(string text);
    int latency;
    fail({"result: ", text});
    if (result_valid !== 1'b1) return;
    for (int d = -4; d <= 4; d++) begin
      if (d == 0 || !expected.exists(cycle + d)) continue;
      if (expected[cycle + d].data === result_data) begin
        latency = cycle - expected[cycle + d].issue;
        $display("  result %h matches the candidate issued in cycle %0d: latency %0d", result_data,
                 expected[cycle + d].issue, latency);
        if (latency_first < 0) latency_first = latency;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        return;
      end
    end
  endfunction

  // results within the reset synchronizer delay may still leave, later ones are lost
  function automatic void drop_results_after(int horizon);
    int keys [$];
    expectation_t e;
    foreach (expected[c]) keys.push_back(c);
    foreach (keys[i]) begin
      if (keys[i] > horizon)
        expected.delete(keys[i]);
      else begin
        e = expected[keys[i]];
        if (e.kind == MUST || e.kind == GROUP) e.kind = MAY;
        expected[keys[i]] = e;
      end
    end
  endfunction

  // status and counters for reads taken at an unknown cycle

  function automatic void record_history();
    int i;
    i = cycle % HISTORY;
    history_cycle[i] = cycle;
    history_status[i] = {issued_current, reference, loaded, running};
    history_status_exact[i] = status_exact && !issued_uncertain;
    for (int s = 0; s < SECTORS; s++)
      history_counter[i][s] = link_errors[s][7:0];
    history_counter[i][SECTORS] = strobe_errors[7:0];
    history_counter_exact[i] = counters_exact;
  endfunction

  function automatic bit live_register_seen(int from, int to, int which, logic [31:0] data, output bit judged);
    int i;
    judged = 0;
    for (int c = from; c <= to; c++) begin
      i = c % HISTORY;
      if (history_cycle[i] != c) continue;
      if (which < 0) begin
        if (!history_status_exact[i]) return 1;
        judged = 1;
        if (history_status[i][1] && data == {27'd0, history_status[i]}) return 1;
        if (!history_status[i][1] && data[31:5] == 0 && data[4] == history_status[i][4] &&
            data[1:0] == history_status[i][1:0]) return 1;
      end else begin
        if (!history_counter_exact[i]) return 1;
        judged = 1;
        if (data == {24'd0, history_counter[i][which]}) return 1;
      end
    end
    return !judged;
  endfunction

  // port transfers

  function automatic void table_write(int kind, int index, logic [31:0] data);
    case (kind)
      1: begin
        road_select[index] = data;
        road_select_known[index] = 1;
        road_select_has_alt[index] = 0;
      end
      2: begin
        output_table[index] = data;
        output_table_known[index] = 1;
        output_table_has_alt[index] = 0;
      end
      3: begin
        road[index] = staging;
        road_known[index] = staging_known == 8'hff;
        road_has_alt[index] = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic void write_taken();
    logic [11:0] a;
    logic [31:0] old;
    int kind;
    int index;
    a = {aw_address[11:2], 2'b00};
    kind = 0;
    index = 0;
    write_expected_response = unmapped(a) ? 2'b10 : 2'b00;
    write_cycle = cycle;
    last_write_slot = running ? slot : -1;
    if (a == 12'h000) begin
      old = {30'd0, control};
      old = merge(old, w_data, w_strobe);
      if (old[0] != control[0]) begin
        enable_old = control[0];
        enable_new = old[0];
        enable_window_end = cycle + 3;
      end
      control = old[1:0];
    end else if (a == 12'h00c) begin
      kind = 4;
      if (w_data[1:0] != 0) begin
        command_clear = w_data[0];
        command_resync = w_data[1];
        if (running && issued_current && !issued_uncertain && slot <= 16)
          command_cycle = slot0_cycle + 24;
        else begin
          command_cycle = cycle + 1;
          command_window = 1;
          if (w_data[1]) status_exact = 0;
        end
      end
    end else if (a == 12'h010) begin
      old = {22'd0, road_address};
      old = merge(old, w_data, w_strobe);
      if (w_strobe[0] && w_strobe[1]) road_address_known = 1;
      road_address = old[9:0];
    end else if (a == 12'h014) begin
      kind = 3;
      index = int'(road_address);
      old = road[index][31:0];
      road_alt[index] = road[index];
      if (!road_address_known)
        fail("bench: road commit before ROAD_ADDR was written");
      table_write(3, index, 0);
    end else if (a >= 12'h020 && a <= 12'h03c) begin
      index = int'(a[4:2]);
      staging[32*index +: 32] = merge(staging[32*index +: 32], w_data, w_strobe);
      if (w_strobe == 4'hf) staging_known[index] = 1;
    end else if (a >= 12'h400 && a <= 12'h7fc) begin
      kind = 1;
      index = int'(a[9:2]);
      road_select_alt[index] = road_select[index];
      road_select_has_alt[index] = 0;
      table_write(1, index, w_data);
    end else if (a >= 12'h800 && a <= 12'hbfc) begin
      kind = 2;
      index = int'(a[9:2]);
      output_table_alt[index] = output_table[index];
      table_write(2, index, w_data);
    end
    write_kind = kind;
    write_index = index;
    write_pending = 1;
  endfunction

  // the port was reset before the response: the access may or may not have run
  function automatic void write_dropped();
    case (write_kind)
      1: road_select_has_alt[write_index] = 1;
      2: output_table_has_alt[write_index] = 1;
      3: road_has_alt[write_index] = 1;
      4: begin
        counters_exact = 0;
        status_exact = 0;
        command_cycle = -1;
      end
      default: ;
    endcase
  endfunction

  function automatic void check_read(logic [31:0] data, logic [1:0] response);
    logic [11:0] a;
    logic [31:0] want;
    bit known;
    bit judged;
    int index;
    a = {read_address[11:2], 2'b00};
    known = 1;
    want = 0;
    last_read_data = data;
    if (unmapped(a)) begin
      if (response !== 2'b10) fail($sformatf("read of unmapped %h answered %b, not SLVERR", a, response));
      if (data !== 0) fail($sformatf("read of unmapped %h returned %h, not 0", a, data));
      return;
    end
    if (response !== 2'b00) begin
      fail($sformatf("read of %h answered %b, not OKAY", a, response));
      return;
    end
    if (a == 12'h000)
      want = {30'd0, control};
    else if (a == 12'h004) begin
      if (!live_register_seen(read_cycle, cycle, -1, data, judged))
        fail($sformatf("STATUS read %h, never held from cycle %0d to %0d (now %h)", data, read_cycle, cycle,
                       {issued_current, reference, loaded, running}));
      return;
    end else if (a == 12'h008) begin
      if (data !== 32'(expected_banks_read))
        fail($sformatf("BANKS_READ read %0d, expected %0d", data, expected_banks_read));
      if (data >= 6 && data <= 8) banks_read = int'(data);
      return;
    end else if (a == 12'h00c || a == 12'h014)
      known = 0;
    else if (a == 12'h010) begin
      want = {22'd0, road_address};
      known = road_address_known;
    end else if (a >= 12'h020 && a <= 12'h03c) begin
      index = int'(a[4:2]);
      want = staging[32*index +: 32];
      known = staging_known[index];
    end else if (a >= 12'h040 && a <= 12'h070) begin
      index = (a == 12'h070) ? SECTORS : int'((a - 12'h040) >> 2);
      if (!live_register_seen(read_cycle, cycle, index, data, judged))
        fail($sformatf("%s read %0d, never held from cycle %0d to %0d (now %0d)",
                       index == SECTORS ? "STROBE_ERRORS" : $sformatf("LINK_ERRORS[%0d]", index),
                       data, read_cycle, cycle, index == SECTORS ? strobe_errors : link_errors[index]));
      return;
    end else if (a >= 12'h080 && a <= 12'h09c) begin
      index = int'(road_address);
      known = road_known[index] && road_address_known;
      want = road[index][32*a[4:2] +: 32];
      if (road_has_alt[index] && known) begin
        if (data === road_alt[index][32*a[4:2] +: 32] && data !== want) begin
          road[index] = road_alt[index];
        end else if (data === want) begin
        end else
          fail($sformatf("ROAD_READ[%0d] of road %0d read %h, expected %h or %h", a[4:2], index, data, want,
                         road_alt[index][32*a[4:2] +: 32]));
        road_has_alt[index] = 0;
        return;
      end
    end else if (a >= 12'h400 && a <= 12'h7fc) begin
      index = int'(a[9:2]);
      known = road_select_known[index];
      want = road_select[index];
      if (road_select_has_alt[index] && known) begin
        if (data !== want && data !== road_select_alt[index])
          fail($sformatf("ROAD_SELECT[%0d] read %h, expected %h or %h", index, data, want, road_select_alt[index]));
        else
          road_select[index] = data;
        road_select_has_alt[index] = 0;
        return;
      end
    end else if (a >= 12'h800 && a <= 12'hbfc) begin
      index = int'(a[9:2]);
      known = output_table_known[index];
      want = output_table[index];
      if (output_table_has_alt[index] && known) begin
        if (data !== want && data !== output_table_alt[index])
          fail($sformatf("OUTPUT_TABLE[%0d] read %h, expected %h or %h", index, data, want, output_table_alt[index]));
        else
          output_table[index] = data;
        output_table_has_alt[index] = 0;
        return;
      end
    end
    if (known && data !== want)
      fail($sformatf("read of %h returned %h, expected %h", a, data, want));
  endfunction

  function automatic void axi_edge();
    axi_pin_history = {axi_pin_history[0], axi_rst_n};
    if (axi_pin_history[1] === 1'b0) begin
      if (!axi_in_reset) begin
        if (control[0]) begin
          enable_old = 1;
          enable_new = 0;
          enable_window_end = cycle + 4;
        end
        control = 0;
        if (write_pending) write_dropped();
        write_pending = 0;
        read_pending = 0;
        aw_taken = 0;
        w_taken = 0;
      end
      if (!axi_in_reset) axi_reset_edge_cycle = cycle;
      axi_in_reset = 1;
      return;
    end
    if (axi_in_reset) begin
      axi_in_reset = 0;
      axi_reset_edge_cycle = cycle;
    end

    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      if (!write_pending)
        fail("write response with no write taken");
      else if (s_axi_bresp !== write_expected_response)
        fail($sformatf("write of %h answered %b, expected %b", {aw_address[11:2], 2'b00}, s_axi_bresp,
                       write_expected_response));
      write_pending = 0;
      command_window = 0;
      writes_done++;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
      if (!read_pending)
        fail("read data with no read taken");
      else
        check_read(s_axi_rdata, s_axi_rresp);
      read_pending = 0;
      reads_done++;
    end
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
      if (write_pending || aw_taken) fail("write address taken while a transfer is open");
      aw_taken = 1;
      aw_address = s_axi_awaddr;
    end
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      if (write_pending || w_taken) fail("write data taken while a transfer is open");
      w_taken = 1;
      w_data = s_axi_wdata;
      w_strobe = s_axi_wstrb;
    end
    if (aw_taken && w_taken) begin
      aw_taken = 0;
      w_taken = 0;
      write_taken();
    end
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      if (read_pending) fail("read address taken while a read is open");
      read_pending = 1;
      read_address = s_axi_araddr;
      read_cycle = cycle;
    end
  endfunction

  // the cycle sampled at this edge is numbered one less than the edge
  always @(posedge clk) begin
    bit core_reset;
    bit gate;
    bit gate_uncertain;
    cycle++;

    if (core_pin_history[0] === 1'b1 && rst_n === 1'b0)
      drop_results_after(cycle + 4);
    core_reset = core_pin_history[1] !== 1'b1;
    core_pin_history = {core_pin_history[0], rst_n};

    gate = axi_in_reset;
    gate_uncertain = cycle - axi_reset_edge_cycle <= 4;

    compare();

    if (core_reset) begin
      drop_results_after(cycle + 2);
      clear_core();
      command_cycle = -1;
      if (armed_from < 0 || armed_from > cycle + 3)
        armed_from = cycle + 3;
    end else
      core_cycle(gate, gate_uncertain);

    record_history();

    if (axi_clk === 1'b1)
      axi_edge();
  end

endmodule
