module sc_sequencer
  import sc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        control_enable,

  input  logic        slot_running,
  input  logic        slot_active,
  input  logic        slot_first,
  input  logic [4:0]  slot,

  output logic [3:0]  s0_sector,
  output logic        s0_index,
  input  logic        s0_buffer,
  input  logic        s0_valid,
  input  logic [24:0] s0_phi,

  output logic        s0_candidate,
  output logic        s0_table_select,
  output logic [7:0]  s0_select_address,
  output logic        s0_table_read,
  output logic        s0_table_write,
  output logic        clear_errors,
  output logic        unload_crossing,

  output logic [11:0] s1_sector_select,
  output logic        s1_index,
  output logic        s1_buffer,
  input  logic        s1_present,
  input  logic        s1_first_present,
  output logic        s1_candidate,
  output logic        s1_road_read,
  output logic        s1_road_commit,
  input  logic [31:0] select_read_data,

  output logic [3:0]  s2_sector,
  output logic        s2_buffer,
  output logic        s3_take_claimed,

  output logic        s5_candidate,

  input  logic [31:0] s6_return_data,
  output logic        s6_table_read,
  output logic        s6_table_write,

  output logic        s7_present,
  output logic [3:0]  s7_sector,
  output logic        s7_index,
  output logic [21:0] s7_fields,
  input  logic [31:0] output_read_data,

  input  logic        table_request,
  input  logic [2:0]  table_code,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] table_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        table_ack,
  output logic        core_busy,
  output logic [31:0] table_read_data,

  output logic        crossing_issued
);

  localparam int LAST_STAGE = 7;

  typedef struct packed {
    logic       candidate;
    logic       present;
    logic       first_present;
    logic [2:0] code;
  } stage_control_t;

  typedef struct packed {
    logic [3:0]  sector;
    logic        index;
    logic        buffer;
    logic [21:0] fields;
  } stage_data_t;

  stage_control_t stage_control [1:LAST_STAGE];
  stage_data_t    stage_data [1:LAST_STAGE];

  // issue decision
  logic running_enabled;
  logic running_candidate;
  logic start_candidate;
  logic issue_candidate;
  logic take_table;

  assign running_enabled = (slot == 5'd0) ? control_enable : crossing_issued;
  assign running_candidate = ~reset & slot_running & running_enabled & (slot < 5'(CANDIDATE_SLOTS));
  assign issue_candidate = running_candidate | start_candidate;
  assign take_table = ~reset & ~issue_candidate & table_request & ~core_busy & ~table_ack;

  // The first bx_start after a reset opens slot 0 while both issue buffers are
  // empty, so there it only keeps a table access out of the slot. The SRAM
  // address and the candidate read are kept off this late input.
  assign start_candidate = ~slot_running & slot_active & control_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      crossing_issued <= 1'b0;
    end else if (slot_first) begin
      crossing_issued <= control_enable;
    end
  end

  // slot 4p + r issues sector 2p + r[0], candidate r[1]
  assign s0_sector = {slot[4:2], slot[0]};
  assign s0_index = slot[1];

  assign s0_candidate = running_candidate & s0_valid;
  assign s0_table_select = ~running_candidate;
  assign s0_select_address = s0_phi[7:0];
  assign s0_table_read = take_table & (table_code == TABLE_ROAD_SELECT_READ);
  assign s0_table_write = take_table & (table_code == TABLE_ROAD_SELECT_WRITE);
  assign clear_errors = take_table & (table_code == TABLE_COMMAND) & table_write_data[0];
  assign unload_crossing = take_table & (table_code == TABLE_COMMAND) & table_write_data[1];

  // delay line
  stage_control_t issue_control;
  stage_data_t    issue_data;

  always_comb begin
    issue_control.candidate = issue_candidate;
    issue_control.present = 1'b0;
    issue_control.first_present = 1'b0;
    issue_control.code = take_table ? table_code : 3'd0;
    issue_data.sector = s0_sector;
    issue_data.index = s0_index;
    issue_data.buffer = s0_buffer;
    issue_data.fields = {s0_phi[24:23], s0_phi[21:20], s0_phi[22], s0_phi[4:0], s0_phi[19:8]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 1; i <= LAST_STAGE; i++) begin
        stage_control[i] <= '0;
      end
    end else begin
      stage_control[1] <= issue_control;
      stage_control[2].candidate <= stage_control[1].candidate;
      stage_control[2].present <= stage_control[1].candidate & s1_present;
      stage_control[2].first_present <= stage_control[1].candidate & s1_first_present;
      stage_control[2].code <= stage_control[1].code;
      for (int i = 3; i <= LAST_STAGE; i++) begin
        stage_control[i] <= stage_control[i-1];
      end
    end
  end

  // one-hot sector for the presence lookup at S1
  always_ff @(posedge clk) begin
    for (int s = 0; s < SECTORS; s++) begin
      s1_sector_select[s] <= s0_sector == 4'(s);
    end
  end

  always_ff @(posedge clk) begin
    stage_data[1] <= issue_data;
    for (int i = 2; i <= LAST_STAGE; i++) begin
      stage_data[i] <= stage_data[i-1];
    end
  end

  // S1
  assign s1_index = stage_data[1].index;
  assign s1_buffer = stage_data[1].buffer;
  assign s1_candidate = stage_control[1].candidate & s1_present;
  assign s1_road_read = stage_control[1].code == TABLE_ROAD_READ;
  assign s1_road_commit = stage_control[1].code == TABLE_ROAD_COMMIT;

  // S2
  assign s2_sector = stage_data[2].sector;
  assign s2_buffer = stage_data[2].buffer;

  // S3
  assign s3_take_claimed = stage_data[3].index & stage_control[3].first_present;

  // S5
  assign s5_candidate = stage_control[5].present;

  // S6
  assign s6_table_read = stage_control[6].code == TABLE_OUTPUT_READ;
  assign s6_table_write = stage_control[6].code == TABLE_OUTPUT_WRITE;

  // S7
  assign s7_present = stage_control[7].present;
  assign s7_sector = stage_data[7].sector;
  assign s7_index = stage_data[7].index;
  assign s7_fields = stage_data[7].fields;

  // read holding register
  always_ff @(posedge clk) begin
    if (stage_control[1].code == TABLE_ROAD_SELECT_READ) begin
      table_read_data <= select_read_data;
    end else if (stage_control[6].code == TABLE_ROAD_READ) begin
      table_read_data <= s6_return_data;
    end else if (stage_control[7].code == TABLE_OUTPUT_READ) begin
      table_read_data <= output_read_data;
    end
  end

  // table handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      table_ack <= 1'b0;
      core_busy <= 1'b0;
    end else if (table_ack & ~table_request) begin
      table_ack <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      if (stage_control[LAST_STAGE].code != 3'd0) begin
        table_ack <= 1'b1;
      end
      if (take_table) begin
        core_busy <= 1'b1;
      end
    end
  end

endmodule
