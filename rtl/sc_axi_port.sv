module sc_axi_port (
  input  logic         axi_clk,
  input  logic         axi_reset,
  input  logic         core_reset,
  input  logic         scan_enable,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic         control_enable,
  output logic         control_quality_only,
  output logic         table_request,
  output logic [2:0]   table_code,
  output logic [9:0]   table_index,
  output logic [2:0]   table_pattern,
  output logic [31:0]  table_write_data,
  output logic [255:0] staging,
  input  logic         table_ack,
  input  logic         core_busy,
  input  logic [31:0]  table_read_data,
  input  logic [4:0]   core_status,
  input  logic [95:0]  link_errors,
  input  logic [7:0]   strobe_errors
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        write_accept;
  logic        read_accept;
  logic        access_write;
  logic [9:0]  access_word;
  logic [3:0]  write_strobe;
  logic [9:0]  road_address;
  logic        write_error;
  logic        read_error;

  logic        write_offered;
  logic        port_idle;
  logic        core_idle;
  logic        start_write;
  logic        start_read;
  logic        write_taken;
  logic        read_taken;
  logic        access_taken;
  logic        register_write;
  logic        table_done;

  logic        in_registers;
  logic        hit_control;
  logic        hit_status;
  logic        hit_banks_read;
  logic        hit_command;
  logic        hit_road_address;
  logic        hit_road_commit;
  logic        hit_staging;
  logic        hit_link_errors;
  logic        hit_strobe_errors;
  logic        hit_road_read;
  logic        hit_road_select;
  logic        hit_output_table;
  logic        mapped;
  logic        table_access;
  logic [2:0]  access_code;
  logic [9:0]  access_index;
  logic [7:0]  staging_word_write;
  logic [31:0] register_read_data;
  logic [3:0]  unused_address_bits;

  // byte lanes within a word are not decoded
  assign unused_address_bits = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // acceptance
  // The ready outputs come from registers because the AXI input and output
  // budgets leave no time for a path from a valid to a ready. A transfer is
  // chosen in one cycle and taken in the next, and only if its valid signals
  // still stand then, since a master in reset withdraws them.
  // The core levels are sampled at the choice, so a core reset that starts
  // in the second clk cycle of a ready cycle does not stop that transfer, and
  // a table access taken then waits in its request for the reset to end.
  assign write_offered = s_axi_awvalid & s_axi_wvalid;
  assign port_idle = ~write_accept & ~read_accept & ~table_request & ~s_axi_bvalid & ~s_axi_rvalid;
  assign core_idle = ~core_reset & ~core_busy & ~table_ack;
  assign start_write = ~axi_reset & port_idle & core_idle & write_offered;
  assign start_read = ~axi_reset & port_idle & core_idle & ~write_offered & s_axi_arvalid;

  assign s_axi_awready = write_accept & ~axi_reset;
  assign s_axi_wready = write_accept & ~axi_reset;
  assign s_axi_arready = read_accept & ~axi_reset;

  assign write_taken = write_accept & write_offered & ~axi_reset;
  assign read_taken = read_accept & s_axi_arvalid & ~axi_reset;
  assign access_taken = write_taken | read_taken;
  assign register_write = write_taken;

  always_ff @(posedge axi_clk) begin
    if (start_write | start_read) begin
      access_write <= write_offered;
      access_word <= write_offered ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
    end
    if (start_write) begin
      write_strobe <= s_axi_wstrb;
      table_write_data <= s_axi_wdata;
    end
  end

  // address decode
  assign in_registers = access_word[9:8] == 2'b00;
  assign hit_control = in_registers & (access_word[7:0] == 8'd0);
  assign hit_status = in_registers & (access_word[7:0] == 8'd1);
  assign hit_banks_read = in_registers & (access_word[7:0] == 8'd2);
  assign hit_command = in_registers & (access_word[7:0] == 8'd3);
  assign hit_road_address = in_registers & (access_word[7:0] == 8'd4);
  assign hit_road_commit = in_registers & (access_word[7:0] == 8'd5);
  assign hit_staging = in_registers & (access_word[7:3] == 5'd1);
  assign hit_link_errors = in_registers & (access_word[7:4] == 4'd1) & (access_word[3:0] < 4'd12);
  assign hit_strobe_errors = in_registers & (access_word[7:0] == 8'd28);
  assign hit_road_read = in_registers & (access_word[7:3] == 5'd4);
  assign hit_road_select = access_word[9:8] == 2'b01;
  assign hit_output_table = access_word[9:8] == 2'b10;

  assign mapped = hit_control | hit_status | hit_banks_read | hit_command | hit_road_address
                | hit_road_commit | hit_staging | hit_link_errors | hit_strobe_errors
                | hit_road_read | hit_road_select | hit_output_table;

  assign table_access = access_write ? (hit_command | hit_road_commit | hit_road_select | hit_output_table)
                                     : (hit_road_read | hit_road_select | hit_output_table);

  always_comb begin
    if (hit_road_select) begin
      access_code = access_write ? sc_pkg::TABLE_ROAD_SELECT_WRITE : sc_pkg::TABLE_ROAD_SELECT_READ;
    end else if (hit_output_table) begin
      access_code = access_write ? sc_pkg::TABLE_OUTPUT_WRITE : sc_pkg::TABLE_OUTPUT_READ;
    end else if (hit_road_commit) begin
      access_code = sc_pkg::TABLE_ROAD_COMMIT;
    end else if (hit_road_read) begin
      access_code = sc_pkg::TABLE_ROAD_READ;
    end else begin
      access_code = sc_pkg::TABLE_COMMAND;
    end
  end

  assign access_index = (hit_road_select | hit_output_table) ? {2'b00, access_word[7:0]} : road_address;

  // table request
  // Code, index and pattern have no reset and change only when an access is
  // taken, which needs the core idle, so an access that the core issued
  // before an AXI reset completes with the values it was given.
  always_ff @(posedge axi_clk) begin
    if (access_taken & table_access) begin
      table_code <= access_code;
      table_index <= access_index;
      table_pattern <= access_word[2:0];
    end
  end

  assign table_done = table_request & table_ack;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
      table_request <= 1'b0;
    end else begin
      write_accept <= start_write;
      read_accept <= start_read;
      if (access_taken) begin
        table_request <= table_access;
      end else if (table_ack) begin
        table_request <= 1'b0;
      end
    end
  end

  // write response
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      if ((write_taken & ~table_access) | (table_done & access_write)) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (write_taken) begin
        write_error <= ~mapped;
      end
    end
  end

  assign s_axi_bresp = write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // read response
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      if ((read_taken & ~table_access) | (table_done & ~access_write)) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
      if (read_taken) begin
        read_error <= ~mapped;
      end
    end
  end

  assign s_axi_rresp = read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  always_ff @(posedge axi_clk) begin
    if (read_taken) begin
      s_axi_rdata <= register_read_data;
    end else if (table_done & ~access_write) begin
      s_axi_rdata <= table_read_data;
    end
  end

  // register read
  always_comb begin
    register_read_data = '0;
    if (hit_control) begin
      register_read_data[1:0] = {control_quality_only, control_enable};
    end
    if (hit_status) begin
      register_read_data[4:0] = core_status;
    end
    if (hit_banks_read) begin
      register_read_data[7:0] = 8'(sc_pkg::BANKS_READ);
    end
    if (hit_road_address) begin
      register_read_data[9:0] = road_address;
    end
    for (int word = 0; word < 8; word++) begin
      if (hit_staging & (access_word[2:0] == 3'(word))) begin
        register_read_data = register_read_data | staging[32 * word +: 32];
      end
    end
    for (int sector = 0; sector < 12; sector++) begin
      if (hit_link_errors & (access_word[3:0] == 4'(sector))) begin
        register_read_data[7:0] = register_read_data[7:0] | link_errors[8 * sector +: 8];
      end
    end
    if (hit_strobe_errors) begin
      register_read_data[7:0] = register_read_data[7:0] | strobe_errors;
    end
  end

  // control
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      control_enable <= 1'b0;
      control_quality_only <= 1'b0;
    end else if (register_write & hit_control & write_strobe[0]) begin
      control_enable <= table_write_data[0];
      control_quality_only <= table_write_data[1];
    end
  end

  // road address
  always_ff @(posedge axi_clk) begin
    if (register_write & hit_road_address & write_strobe[0]) begin
      road_address[7:0] <= table_write_data[7:0];
    end
    if (register_write & hit_road_address & write_strobe[1]) begin
      road_address[9:8] <= table_write_data[9:8];
    end
  end

  // staging
  for (genvar word = 0; word < 8; word++) begin : gen_staging_write
    assign staging_word_write[word] = register_write & hit_staging & (access_word[2:0] == 3'(word));
  end

  sc_axi_staging u_staging (
    .axi_clk     (axi_clk),
    .scan_enable (scan_enable),
    .word_write  (staging_word_write),
    .byte_strobe (write_strobe),
    .write_data  (table_write_data),
    .staging     (staging)
  );

endmodule
