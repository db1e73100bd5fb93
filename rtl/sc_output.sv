module sc_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        s6_found,
  input  logic [1:0]  s6_count,
  input  logic [7:0]  s6_eta,
  input  logic [3:0]  s6_class,
  input  logic        s6_table_read,
  input  logic        s6_table_write,
  input  logic [7:0]  table_index,
  input  logic [31:0] table_write_data,

  input  logic        s7_present,
  input  logic [3:0]  s7_sector,
  input  logic        s7_index,
  input  logic [21:0] s7_fields,
  output logic [31:0] read_data,

  output logic        result_valid,
  output logic [47:0] result_data
);

  // S6 output table, read only for a found winner
  logic       table_access;
  logic [7:0] address;

  assign table_access = s6_table_read | s6_table_write;
  assign address = table_access ? table_index : s6_eta;

  sc_sram_256x32 u_sram (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .chip_enable  (s6_found | table_access),
    .write_enable (s6_table_write),
    .address      (address),
    .write_data   (table_write_data),
    .read_data    (read_data)
  );

  // S7 winner fields
  logic       s7_found;
  logic [1:0] s7_count;
  logic [3:0] s7_class;

  always_ff @(posedge clk) begin
    s7_found <= s6_found;
    s7_count <= s6_count;
    s7_class <= s6_class;
  end

  // S7 format
  logic [19:0] match_fields;

  assign match_fields = {read_data[13:10], read_data[9:0], s7_class, s7_count} & {20{s7_found}};

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= s7_present;
    end
  end

  always_ff @(posedge clk) begin
    result_data <= {s7_fields, match_fields, s7_found, s7_index, s7_sector};
  end

endmodule
