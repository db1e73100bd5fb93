`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int OBSERVED = 128;
  localparam real PERIOD = 10.0;

  logic              scan_clk = 0;
  logic              test_mode = 1;
  logic              scan_enable = 1;
  logic [CHAINS-1:0] scan_in = 0;
  wire  [CHAINS-1:0] scan_out;

  station_correlator dut (
    .clk           (1'b0),
    .axi_clk       (1'b0),
    .scan_clk      (scan_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bx_start      (1'b0),
    .phi_valid     (12'd0),
    .phi_data      (384'd0),
    .theta_valid   (12'd0),
    .theta_data    (1536'd0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .result_valid  (),
    .result_data   ()
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + OBSERVED];
  int mismatches [CHAINS];

  // chain lengths from the stitching report
  initial begin
    string chain_file;
    string clock_name;
    string first_name;
    string last_name;
    int file;
    int chain;
    int chain_length;
    int found;
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "no +chains=FILE");
    found = 0;
    file = $fopen(chain_file, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", chain_file);
    while ($fscanf(file, "chain %d clock %s length %d first %s last %s\n",
                   chain, clock_name, chain_length, first_name, last_name) == 5) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH)
        $fatal(1, "chain %0d of length %0d is out of range", chain, chain_length);
      length[chain] = chain_length;
      // every SDFH drives the next scan input from QN, so each flop inverts
      inverted[chain] = chain_length % 2;
      found++;
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "%s lists %0d chains, not %0d", chain_file, found, CHAINS);
  end

  // a different pseudo-random pattern in each chain
  initial begin
    bit [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hace1 ^ (16'(chain) * 16'h3b17);
      for (int bit_index = 0; bit_index < MAX_LENGTH + OBSERVED; bit_index++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  initial begin
    int shifts;
    int longest;
    int failed;
    #1;
    longest = 0;
    failed = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];
    shifts = longest + OBSERVED;

    // inputs change and outputs are read at the falling edge
    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD / 2);
      scan_clk = 1;
      #(PERIOD / 2);
      scan_clk = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = cycle + 1 - length[chain];
        if (bit_index >= 0 && bit_index < OBSERVED) begin
          if (scan_out[chain] !== (pattern[chain][bit_index] ^ inverted[chain])) begin
            if (mismatches[chain] < 3)
              $display("chain %0d: shift %0d gives %b, expected %b", chain, cycle + 1,
                       scan_out[chain], pattern[chain][bit_index] ^ inverted[chain]);
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %s, %0d of %0d bits wrong", chain, length[chain],
               inverted[chain] ? "inverting" : "not inverting", mismatches[chain], OBSERVED);
      if (mismatches[chain] > 0)
        failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0)
      $error("scan shift: %0d chains wrong", failed);
    $finish;
  end

endmodule
