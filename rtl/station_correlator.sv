module station_correlator
  import sc_pkg::*;
(
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          scan_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,

  input  logic [11:0]   phi_valid,
  input  logic [383:0]  phi_data,
  input  logic [11:0]   theta_valid,
  input  logic [1535:0] theta_data,
  input  logic          bx_start,

  output logic          result_valid,
  output logic [47:0]   result_data,

  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  input  logic          test_mode,
  input  logic          scan_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]   scan_out
);

  // the chains are stitched after placement
  assign scan_out = 16'b0;

  // clocks and resets
  logic core_clk;
  logic port_clk;
  logic core_reset;
  logic axi_reset;

  sc_clock_mux u_clk_mux (
    .functional_clk (clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .tree_clk       (core_clk)
  );

  sc_clock_mux u_axi_clk_mux (
    .functional_clk (axi_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .tree_clk       (port_clk)
  );

  sc_reset_sync u_reset_sync (
    .clk         (core_clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  sc_reset_sync #(
    .ASYNC_ENTRY (1'b1)
  ) u_axi_reset_sync (
    .clk         (port_clk),
    .reset_pin_n (axi_rst_n),
    .test_mode   (test_mode),
    .reset       (axi_reset)
  );

  // AXI port outputs
  logic         control_enable;
  logic         control_quality_only;
  logic         table_request;
  logic [2:0]   table_code;
  logic [9:0]   table_index;
  logic [2:0]   table_pattern;
  logic [31:0]  table_write_data;
  logic [STAGING_BITS-1:0] staging;

  // core levels and status
  logic         table_ack;
  logic         core_busy;
  logic [31:0]  table_read_data;
  logic [4:0]   core_status;
  logic [95:0]  link_errors;
  logic [7:0]   strobe_errors;

  // aligner and sequencer
  logic         slot_running;
  logic         slot_active;
  logic         slot_first;
  logic [4:0]   slot;
  logic         crossing_loaded;
  logic [1:0]   crossing_number;
  logic         crossing_issued;
  logic         clear_errors;
  logic         unload_crossing;

  logic [3:0]   s0_sector;
  logic         s0_index;
  logic         s0_buffer;
  logic         s0_valid;
  logic [24:0]  s0_phi;
  logic         s0_candidate;
  logic         s0_table_select;
  logic [7:0]   s0_select_address;
  logic         s0_table_read;
  logic         s0_table_write;

  logic [11:0]  s1_sector_select;
  logic         s1_index;
  logic         s1_buffer;
  logic         s1_present;
  logic         s1_first_present;
  logic         s1_candidate;
  logic         s1_road_read;
  logic         s1_road_commit;
  logic [31:0]  select_read_data;

  logic [7:0]   s2_read;
  logic [7:0]   s2_vote;
  logic [7:0]   s2_write;
  logic [55:0]  s2_word;
  logic [2:0]   s2_base_low;
  logic [1:0]   s2_threshold;

  logic [3:0]   s2_sector;
  logic         s2_buffer;
  logic         s3_take_claimed;
  logic [62:0]  s3_fresh_mask;

  logic [62:0]  live_mask;
  logic [15:0]  winner_count;
  logic [503:0] winner_clear;
  logic [63:0]  winner_eta;
  logic [31:0]  winner_class;
  logic [255:0] return_data;
  logic         s5_candidate;

  logic         s6_found;
  logic [1:0]   s6_count;
  logic [7:0]   s6_eta;
  logic [3:0]   s6_class;
  logic [31:0]  s6_return_data;
  logic         s6_table_read;
  logic         s6_table_write;

  logic         s7_present;
  logic [3:0]   s7_sector;
  logic         s7_index;
  logic [21:0]  s7_fields;
  logic [31:0]  output_read_data;

  assign core_status = {crossing_issued, crossing_number, crossing_loaded, slot_running};

  sc_aligner u_aligner (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_enable          (scan_enable),
    .phi_valid            (phi_valid),
    .phi_data             (phi_data),
    .theta_valid          (theta_valid),
    .theta_data           (theta_data),
    .bx_start             (bx_start),
    .control_quality_only (control_quality_only),
    .slot_running         (slot_running),
    .slot_active          (slot_active),
    .slot_first           (slot_first),
    .slot                 (slot),
    .s0_sector            (s0_sector),
    .s0_index             (s0_index),
    .s0_buffer            (s0_buffer),
    .s0_valid             (s0_valid),
    .s0_phi               (s0_phi),
    .s1_sector_select     (s1_sector_select),
    .s1_index             (s1_index),
    .s1_buffer            (s1_buffer),
    .s1_present           (s1_present),
    .s1_first_present     (s1_first_present),
    .s2_sector            (s2_sector),
    .s2_buffer            (s2_buffer),
    .s3_fresh_mask        (s3_fresh_mask),
    .clear_errors         (clear_errors),
    .unload_crossing      (unload_crossing),
    .crossing_loaded      (crossing_loaded),
    .crossing_number      (crossing_number),
    .link_errors          (link_errors),
    .strobe_errors        (strobe_errors)
  );

  sc_sequencer u_sequencer (
    .clk               (core_clk),
    .reset             (core_reset),
    .control_enable    (control_enable),
    .slot_running      (slot_running),
    .slot_active       (slot_active),
    .slot_first        (slot_first),
    .slot              (slot),
    .s0_sector         (s0_sector),
    .s0_index          (s0_index),
    .s0_buffer         (s0_buffer),
    .s0_valid          (s0_valid),
    .s0_phi            (s0_phi),
    .s0_candidate      (s0_candidate),
    .s0_table_select   (s0_table_select),
    .s0_select_address (s0_select_address),
    .s0_table_read     (s0_table_read),
    .s0_table_write    (s0_table_write),
    .clear_errors      (clear_errors),
    .unload_crossing   (unload_crossing),
    .s1_sector_select  (s1_sector_select),
    .s1_index          (s1_index),
    .s1_buffer         (s1_buffer),
    .s1_present        (s1_present),
    .s1_first_present  (s1_first_present),
    .s1_candidate      (s1_candidate),
    .s1_road_read      (s1_road_read),
    .s1_road_commit    (s1_road_commit),
    .select_read_data  (select_read_data),
    .s2_sector         (s2_sector),
    .s2_buffer         (s2_buffer),
    .s3_take_claimed   (s3_take_claimed),
    .s5_candidate      (s5_candidate),
    .s6_return_data    (s6_return_data),
    .s6_table_read     (s6_table_read),
    .s6_table_write    (s6_table_write),
    .s7_present        (s7_present),
    .s7_sector         (s7_sector),
    .s7_index          (s7_index),
    .s7_fields         (s7_fields),
    .output_read_data  (output_read_data),
    .table_request     (table_request),
    .table_code        (table_code),
    .table_write_data  (table_write_data),
    .table_ack         (table_ack),
    .core_busy         (core_busy),
    .table_read_data   (table_read_data),
    .crossing_issued   (crossing_issued)
  );

  sc_road_select u_road_select (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_enable       (scan_enable),
    .s0_candidate      (s0_candidate),
    .s0_table_select   (s0_table_select),
    .s0_select_address (s0_select_address),
    .s0_table_read     (s0_table_read),
    .s0_table_write    (s0_table_write),
    .table_index       (table_index),
    .table_write_data  (table_write_data),
    .s1_candidate      (s1_candidate),
    .s1_road_read      (s1_road_read),
    .s1_road_commit    (s1_road_commit),
    .read_data         (select_read_data),
    .s2_read           (s2_read),
    .s2_vote           (s2_vote),
    .s2_write          (s2_write),
    .s2_word           (s2_word),
    .s2_base_low       (s2_base_low),
    .s2_threshold      (s2_threshold)
  );

  // vote and claim array
  for (genvar b = 0; b < BANKS; b++) begin : g_tile
    sc_bank_tile #(.BANK(b)) u_tile (
      .clk          (core_clk),
      .reset        (core_reset),
      .scan_enable  (scan_enable),
      .s2_read      (s2_read[b]),
      .s2_vote      (s2_vote[b]),
      .s2_write     (s2_write[b]),
      .s2_word      (s2_word[7*b +: 7]),
      .staging      (staging),
      .live_mask    (live_mask),
      .read_pattern (table_pattern),
      .winner_count (winner_count[2*b +: 2]),
      .winner_clear (winner_clear[63*b +: 63]),
      .winner_eta   (winner_eta[8*b +: 8]),
      .winner_class (winner_class[4*b +: 4]),
      .return_data  (return_data[32*b +: 32])
    );
  end

  sc_claim u_claim (
    .clk             (core_clk),
    .reset           (core_reset),
    .s2_base_low     (s2_base_low),
    .s2_threshold    (s2_threshold),
    .s3_take_claimed (s3_take_claimed),
    .s3_fresh_mask   (s3_fresh_mask),
    .live_mask       (live_mask),
    .winner_count    (winner_count),
    .winner_clear    (winner_clear),
    .winner_eta      (winner_eta),
    .winner_class    (winner_class),
    .return_data     (return_data),
    .s5_candidate    (s5_candidate),
    .s6_found        (s6_found),
    .s6_count        (s6_count),
    .s6_eta          (s6_eta),
    .s6_class        (s6_class),
    .s6_return_data  (s6_return_data)
  );

  sc_output u_output (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_enable      (scan_enable),
    .s6_found         (s6_found),
    .s6_count         (s6_count),
    .s6_eta           (s6_eta),
    .s6_class         (s6_class),
    .s6_table_read    (s6_table_read),
    .s6_table_write   (s6_table_write),
    .table_index      (table_index[7:0]),
    .table_write_data (table_write_data),
    .s7_present       (s7_present),
    .s7_sector        (s7_sector),
    .s7_index         (s7_index),
    .s7_fields        (s7_fields),
    .read_data        (output_read_data),
    .result_valid     (result_valid),
    .result_data      (result_data)
  );

  sc_axi_port u_axi_port (
    .axi_clk              (port_clk),
    .axi_reset            (axi_reset),
    .core_reset           (core_reset),
    .scan_enable          (scan_enable),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .control_enable       (control_enable),
    .control_quality_only (control_quality_only),
    .table_request        (table_request),
    .table_code           (table_code),
    .table_index          (table_index),
    .table_pattern        (table_pattern),
    .table_write_data     (table_write_data),
    .staging              (staging),
    .table_ack            (table_ack),
    .core_busy            (core_busy),
    .table_read_data      (table_read_data),
    .core_status          (core_status),
    .link_errors          (link_errors),
    .strobe_errors        (strobe_errors)
  );

endmodule
