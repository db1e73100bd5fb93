module sc_axi_staging (
  input  logic         axi_clk,
  input  logic         scan_enable,
  input  logic [7:0]   word_write,
  input  logic [3:0]   byte_strobe,
  input  logic [31:0]  write_data,
  output logic [255:0] staging
);

  // one clock gate per word, the byte strobes select within it
  for (genvar word = 0; word < 8; word++) begin : gen_word
    logic        word_clk;
    logic [31:0] word_data;

    sc_clock_gate u_gate (
      .clk         (axi_clk),
      .enable      (word_write[word]),
      .scan_enable (scan_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (byte_strobe[byte_index]) begin
          word_data[8 * byte_index +: 8] <= write_data[8 * byte_index +: 8];
        end
      end
    end

    assign staging[32 * word +: 32] = word_data;
  end

endmodule
