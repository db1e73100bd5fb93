module sc_sram_256x32 (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data
);

  // shifting must never write or read a table entry
  logic chip_enable_gated;
  logic write_enable_gated;

  assign chip_enable_gated = chip_enable & ~scan_enable;
  assign write_enable_gated = write_enable & ~scan_enable;

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable_gated),
    .we_in   (write_enable_gated),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
