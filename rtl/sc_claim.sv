module sc_claim (
  input  logic         clk,
  input  logic         reset,
  input  logic [2:0]   s2_base_low,
  input  logic [1:0]   s2_threshold,
  input  logic         s3_take_claimed,
  input  logic [62:0]  s3_fresh_mask,
  output logic [62:0]  live_mask,
  input  logic [15:0]  winner_count,
  input  logic [503:0] winner_clear,
  input  logic [63:0]  winner_eta,
  input  logic [31:0]  winner_class,
  input  logic [255:0] return_data,
  input  logic         s5_candidate,
  output logic         s6_found,
  output logic [1:0]   s6_count,
  output logic [7:0]   s6_eta,
  output logic [3:0]   s6_class,
  output logic [31:0]  s6_return_data
);

  // bank pairs (a, b) with a < b, numbered in order
  localparam int PAIRS = 28;

  // base and threshold into s3
  logic [2:0] s3_base_low;
  logic [1:0] s3_threshold;

  always_ff @(posedge clk) begin
    s3_base_low <= s2_base_low;
    s3_threshold <= s2_threshold;
  end

  // rank order
  // Bit n is set when the lower bank a of pair n has the lower road offset,
  // so it wins a tie against bank b. Working it out here leaves s5 without
  // subtraction.
  logic [PAIRS-1:0] s3_first;

  always_comb begin
    int pair;
    logic [2:0] offset_a;
    logic [2:0] offset_b;
    pair = 0;
    s3_first = '0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        offset_a = 3'(a) - s3_base_low;
        offset_b = 3'(b) - s3_base_low;
        s3_first[pair] = offset_a < offset_b;
        pair++;
      end
    end
  end

  // delay to s5
  logic [PAIRS-1:0] s4_first;
  logic [1:0]       s4_threshold;
  logic [PAIRS-1:0] s5_first;
  logic [1:0]       s5_threshold;

  always_ff @(posedge clk) begin
    s4_first <= s3_first;
    s4_threshold <= s3_threshold;
    s5_first <= s4_first;
    s5_threshold <= s4_threshold;
  end

  // copy of the voted mask
  logic [62:0] voted_mask;

  always_ff @(posedge clk) begin
    voted_mask <= live_mask;
  end

  // count flags of the bank winners
  logic [7:0] at_least_one;
  logic [7:0] at_least_two;
  logic [7:0] at_least_three;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      at_least_one[b] = winner_count[2 * b] | winner_count[2 * b + 1];
      at_least_two[b] = winner_count[2 * b + 1];
      at_least_three[b] = winner_count[2 * b] & winner_count[2 * b + 1];
    end
  end

  // best of eight banks
  // In every pair exactly one bank beats the other, by count and then by
  // the rank bit, so the winner is the bank that beats all seven others.
  logic [7:0] wins;

  always_comb begin
    int pair;
    logic greater;
    logic not_less;
    logic beats;
    pair = 0;
    wins = '1;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        greater = (at_least_one[a] & ~at_least_one[b]) | (at_least_two[a] & ~at_least_two[b]) | (at_least_three[a] & ~at_least_three[b]);
        not_less = (at_least_one[a] | ~at_least_one[b]) & (at_least_two[a] | ~at_least_two[b]) & (at_least_three[a] | ~at_least_three[b]);
        beats = greater | (s5_first[pair] & not_less);
        wins[a] &= beats;
        wins[b] &= ~beats;
        pair++;
      end
    end
  end

  // threshold
  logic any_one;
  logic any_two;
  logic any_three;
  logic meets_threshold;
  logic found;

  assign any_one = |at_least_one;
  assign any_two = |at_least_two;
  assign any_three = |at_least_three;

  always_comb begin
    case (s5_threshold)
      2'd3: meets_threshold = any_three;
      2'd2: meets_threshold = any_two;
      default: meets_threshold = any_one;
    endcase
  end

  assign found = s5_candidate & meets_threshold;

  // claim select
  logic [7:0]  claim;
  logic [62:0] selected_clear;
  logic [7:0]  selected_eta;
  logic [3:0]  selected_class;
  logic [31:0] returned;

  assign claim = wins & {8{found}};

  always_comb begin
    selected_clear = '0;
    selected_eta = '0;
    selected_class = '0;
    returned = '0;
    for (int b = 0; b < 8; b++) begin
      selected_clear |= winner_clear[63 * b +: 63] & {63{claim[b]}};
      selected_eta |= winner_eta[8 * b +: 8] & {8{claim[b]}};
      selected_class |= winner_class[4 * b +: 4] & {4{claim[b]}};
      returned |= return_data[32 * b +: 32];
    end
  end

  // next live mask
  always_ff @(posedge clk) begin
    live_mask <= s3_take_claimed ? voted_mask & ~selected_clear : s3_fresh_mask;
  end

  // s6 result
  always_ff @(posedge clk) begin
    if (reset) begin
      s6_found <= 1'b0;
    end else begin
      s6_found <= found;
    end
  end

  always_ff @(posedge clk) begin
    s6_count[1] <= found & any_two;
    s6_count[0] <= found & (any_three | ~any_two);
    s6_eta <= selected_eta;
    s6_class <= selected_class;
    s6_return_data <= returned;
  end

endmodule
