module sc_bank_tile #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         s2_read,
  input  logic         s2_vote,
  input  logic         s2_write,
  input  logic [6:0]   s2_word,
  input  logic [255:0] staging,
  input  logic [62:0]  live_mask,
  input  logic [2:0]   read_pattern,
  output logic [1:0]   winner_count,
  output logic [62:0]  winner_clear,
  output logic [7:0]   winner_eta,
  output logic [3:0]   winner_class,
  output logic [31:0]  return_data
);

  import sc_pkg::*;

  // the bank index names one of the eight banks
  bank_in_range : assert property (@(posedge clk) BANK >= 0 && BANK < BANKS);

  // staging holds still across a commit
  // The constraints drop the hold check from the staging register to the SRAM
  // write data, because the AXI port takes no STAGING write while a table
  // access is outstanding. This assertion holds every simulation to that.
  staging_still_after_write : assert property (@(posedge clk) disable iff (reset) s2_write |=> $stable(staging));

  // road srams
  logic         access;
  logic         enable_a;
  logic         enable_b;
  logic [255:0] read_data_a;
  logic [255:0] read_data_b;

  assign access = s2_read | s2_write;
  assign enable_a = access & ~s2_word[6];
  assign enable_b = access & s2_word[6];

  sc_sram_64x256 u_sram_a (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .chip_enable  (enable_a),
    .write_enable (s2_write),
    .address      (s2_word[5:0]),
    .write_data   (staging),
    .read_data    (read_data_a)
  );

  sc_sram_64x256 u_sram_b (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .chip_enable  (enable_b),
    .write_enable (s2_write),
    .address      (s2_word[5:0]),
    .write_data   (staging),
    .read_data    (read_data_b)
  );

  // read and vote flags
  logic s3_vote;
  logic s3_road_read;
  logic s3_select_b;
  logic s4_vote;
  logic s4_road_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_vote <= 1'b0;
      s3_road_read <= 1'b0;
      s4_vote <= 1'b0;
      s4_road_read <= 1'b0;
    end else begin
      s3_vote <= s2_read & s2_vote;
      s3_road_read <= s2_read & ~s2_vote;
      s4_vote <= s3_vote;
      s4_road_read <= s3_road_read;
    end
  end

  always_ff @(posedge clk) begin
    s3_select_b <= s2_word[6];
  end

  // pattern register
  logic         s3_read;
  logic         road_clk;
  logic [255:0] road;

  assign s3_read = s3_vote | s3_road_read;

  sc_clock_gate u_road_gate (
    .clk         (clk),
    .enable      (s3_read),
    .scan_enable (scan_enable),
    .gated_clk   (road_clk)
  );

  always_ff @(posedge road_clk) begin
    road <= s3_select_b ? read_data_b : read_data_a;
  end

  // matchers
  logic [7:0]  at_least_one;
  logic [7:0]  at_least_two;
  logic [7:0]  at_least_three;
  logic [62:0] clear_mask [8];

  for (genvar j = 0; j < 8; j++) begin : g_matcher
    sc_matcher u_matcher (
      .positions      (road[32 * j +: 15]),
      .valid          (road[32 * j + 27]),
      .enable         (s4_vote),
      .live_mask      (live_mask),
      .at_least_one   (at_least_one[j]),
      .at_least_two   (at_least_two[j]),
      .at_least_three (at_least_three[j]),
      .clear_mask     (clear_mask[j])
    );
  end

  // best of eight
  // Pattern j wins when it has a count and beats every lower index by count
  // and ties or beats every higher one. The pairwise form keeps the select
  // flat, so the one-hot winner is ready a few gates after the flags.
  logic [7:0] wins;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      wins[j] = at_least_one[j];
      for (int i = 0; i < 8; i++) begin
        if (i < j) begin
          wins[j] &= (at_least_one[j] & ~at_least_one[i]) | (at_least_two[j] & ~at_least_two[i]) | (at_least_three[j] & ~at_least_three[i]);
        end
        if (i > j) begin
          wins[j] &= (at_least_one[j] | ~at_least_one[i]) & (at_least_two[j] | ~at_least_two[i]) & (at_least_three[j] | ~at_least_three[i]);
        end
      end
    end
  end

  logic [1:0] best_count;

  assign best_count[1] = |at_least_two;
  assign best_count[0] = (|at_least_three) | ((|at_least_one) & ~(|at_least_two));

  // winner fields
  logic [62:0] selected_clear;
  logic [7:0]  selected_eta;
  logic [3:0]  selected_class;

  always_comb begin
    selected_clear = '0;
    selected_eta = '0;
    selected_class = '0;
    for (int j = 0; j < 8; j++) begin
      selected_clear |= clear_mask[j] & {63{wins[j]}};
      selected_eta |= road[32 * j + 15 +: 8] & {8{wins[j]}};
      selected_class |= road[32 * j + 23 +: 4] & {4{wins[j]}};
    end
  end

  // road read return
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    for (int j = 0; j < 8; j++) begin
      if (read_pattern == 3'(j)) begin
        read_word = road[32 * j +: 32];
      end
    end
  end

  // bank winner registers
  always_ff @(posedge clk) begin
    winner_count <= best_count;
    winner_clear <= selected_clear;
    winner_eta <= selected_eta;
    winner_class <= selected_class;
    return_data <= read_word & {32{s4_road_read}};
  end

endmodule
