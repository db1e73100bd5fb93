module sc_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset
);

  // two stages on the pin; the flops behind take a synchronous reset
  logic first_stage_n;
  logic second_stage_n;

  always_ff @(posedge clk) begin
    first_stage_n <= reset_pin_n;
    second_stage_n <= first_stage_n;
  end

  // shift mode holds the domain out of reset
  assign reset = ~second_stage_n & ~test_mode;

endmodule
