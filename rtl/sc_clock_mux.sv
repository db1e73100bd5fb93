module sc_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic tree_clk
);

  assign tree_clk = test_mode ? scan_clk : functional_clk;

endmodule
