module sc_matcher (
  input  logic [14:0] positions,
  input  logic        valid,
  input  logic        enable,
  input  logic [62:0] live_mask,
  output logic        at_least_one,
  output logic        at_least_two,
  output logic        at_least_three,
  output logic [62:0] clear_mask
);

  // one-hot positions, empty for p above 20
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int p = 0; p < 21; p++) begin
        clear_mask[21 * s + p] = positions[5 * s +: 5] == 5'(p);
      end
    end
  end

  // station matches
  logic [2:0] station_match;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      station_match[s] = |(clear_mask[21 * s +: 21] & live_mask[21 * s +: 21]);
    end
  end

  // station count as flags
  // The count stays a set of flat flags, because the kit update bans adder
  // and majority cells and an adder here would sit in the claim loop.
  logic counted;

  assign counted = valid & enable;
  assign at_least_one = counted & (station_match[0] | station_match[1] | station_match[2]);
  assign at_least_two = counted & ((station_match[0] & station_match[1]) | (station_match[0] & station_match[2]) | (station_match[1] & station_match[2]));
  assign at_least_three = counted & station_match[0] & station_match[1] & station_match[2];

endmodule
