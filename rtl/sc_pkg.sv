package sc_pkg;

  // sizes
  localparam int SECTORS = 12;
  localparam int BANKS = 8;
  localparam int SLOTS = 28;
  localparam int CANDIDATE_SLOTS = 24;
  localparam int MASK_BITS = 63;
  localparam int STAGING_BITS = 256;
  localparam int COUNTER_BITS = 8;

  // roads read per candidate, 6 to 8
  localparam int BANKS_READ = 8;

  // table access codes, AXI port to sequencer
  localparam logic [2:0] TABLE_ROAD_SELECT_READ = 3'd1;
  localparam logic [2:0] TABLE_ROAD_SELECT_WRITE = 3'd2;
  localparam logic [2:0] TABLE_OUTPUT_READ = 3'd3;
  localparam logic [2:0] TABLE_OUTPUT_WRITE = 3'd4;
  localparam logic [2:0] TABLE_ROAD_COMMIT = 3'd5;
  localparam logic [2:0] TABLE_ROAD_READ = 3'd6;
  localparam logic [2:0] TABLE_COMMAND = 3'd7;

endpackage
