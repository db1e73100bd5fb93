module sc_reset_sync #(
  parameter bit ASYNC_ENTRY = 1'b0
) (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage_n;
  logic second_stage_n;

  if (ASYNC_ENTRY) begin : gen_async_entry
    // the pin clears both stages at once, so the domain is in reset from the
    // first edge that samples it low; the release still passes both stages
    always_ff @(posedge clk or negedge reset_pin_n) begin
      if (!reset_pin_n) begin
        first_stage_n <= 1'b0;
        second_stage_n <= 1'b0;
      end else begin
        first_stage_n <= 1'b1;
        second_stage_n <= first_stage_n;
      end
    end
  end else begin : gen_sync_entry
    // two stages on the pin; the flops behind take a synchronous reset
    always_ff @(posedge clk) begin
      first_stage_n <= reset_pin_n;
      second_stage_n <= first_stage_n;
    end
  end

  // shift mode holds the domain out of reset
  assign reset = ~second_stage_n & ~test_mode;

endmodule
