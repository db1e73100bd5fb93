module sc_road_select
  import sc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        s0_candidate,
  input  logic        s0_table_select,
  input  logic [7:0]  s0_select_address,
  input  logic        s0_table_read,
  input  logic        s0_table_write,
  input  logic [9:0]  table_index,
  input  logic [31:0] table_write_data,

  input  logic        s1_candidate,
  input  logic        s1_road_read,
  input  logic        s1_road_commit,
  output logic [31:0] read_data,

  output logic [7:0]  s2_read,
  output logic [7:0]  s2_vote,
  output logic [7:0]  s2_write,
  output logic [55:0] s2_word,
  output logic [2:0]  s2_base_low,
  output logic [1:0]  s2_threshold
);

  // S0 road-select table
  logic [7:0] address;

  assign address = s0_table_select ? table_index[7:0] : s0_select_address;

  sc_sram_256x32 u_sram (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .chip_enable  (s0_candidate | s0_table_read | s0_table_write),
    .write_enable (s0_table_write),
    .address      (address),
    .write_data   (table_write_data),
    .read_data    (read_data)
  );

  // S1 road window
  logic [9:0] base;
  logic [1:0] threshold;
  logic [6:0] base_word;
  logic [6:0] next_word;
  logic       road_access;

  assign base = read_data[9:0];
  assign threshold = read_data[11:10];
  assign base_word = base[9:3];
  assign next_word = base[9:3] + 7'd1;
  assign road_access = s1_road_read | s1_road_commit;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [3:0] offset;
    logic       in_window;
    logic       addressed;
    logic [6:0] word;

    // offset k in bits 2:0, and a borrow when the bank lies below the base bank
    assign offset = 4'(b) - {1'b0, base[2:0]};
    assign in_window = {1'b0, offset[2:0]} < 4'(BANKS_READ);
    assign addressed = table_index[2:0] == 3'(b);

    // a borrow puts the road one word up
    always_comb begin
      if (road_access) begin
        word = table_index[9:3];
      end else if (offset[3]) begin
        word = next_word;
      end else begin
        word = base_word;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        s2_read[b] <= 1'b0;
        s2_vote[b] <= 1'b0;
        s2_write[b] <= 1'b0;
      end else begin
        s2_read[b] <= (s1_candidate & in_window) | (s1_road_read & addressed);
        s2_vote[b] <= s1_candidate & in_window;
        s2_write[b] <= s1_road_commit & addressed;
      end
    end

    always_ff @(posedge clk) begin
      s2_word[7*b +: 7] <= word;
    end
  end

  always_ff @(posedge clk) begin
    s2_base_low <= base[2:0];
    s2_threshold <= threshold;
  end

endmodule
