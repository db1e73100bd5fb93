module sc_aligner
  import sc_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_enable,

  input  logic [11:0]   phi_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [383:0]  phi_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [11:0]   theta_valid,
  input  logic [1535:0] theta_data,
  input  logic          bx_start,
  input  logic          control_quality_only,

  output logic          slot_running,
  output logic          slot_active,
  output logic          slot_first,
  output logic [4:0]    slot,

  input  logic [3:0]    s0_sector,
  input  logic          s0_index,
  output logic          s0_buffer,
  output logic          s0_valid,
  output logic [24:0]   s0_phi,

  input  logic [11:0]   s1_sector_select,
  input  logic          s1_index,
  input  logic          s1_buffer,
  output logic          s1_present,
  output logic          s1_first_present,

  input  logic [3:0]    s2_sector,
  input  logic          s2_buffer,
  output logic [62:0]   s3_fresh_mask,

  input  logic          clear_errors,
  input  logic          unload_crossing,

  output logic          crossing_loaded,
  output logic [1:0]    crossing_number,
  output logic [95:0]   link_errors,
  output logic [7:0]    strobe_errors
);

  localparam int THETA_BITS = 2 * MASK_BITS;
  localparam int PHI_BITS = 25;

  // slot counter
  logic       running;
  logic [4:0] slot_count;
  logic       last_slot;
  logic       receive_index;

  assign slot_active = ~reset & (running | bx_start);
  assign slot_first = slot_active & (slot_count == 5'd0);
  assign last_slot = running & (slot_count == 5'(SLOTS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      slot_count <= 5'd0;
    end else if (slot_active) begin
      running <= 1'b1;
      if (last_slot) begin
        slot_count <= 5'd0;
      end else begin
        slot_count <= slot_count + 5'd1;
      end
    end
  end

  assign slot_running = running;
  assign slot = slot_count;

  // buffer swap at the start of slot 0
  // The issue side keeps its own copy of the index, to spare the S0 select the
  // fan-out of the receive side.
  logic issue_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      receive_index <= 1'b0;
      issue_buffer <= 1'b1;
    end else if (last_slot) begin
      receive_index <= ~receive_index;
      issue_buffer <= ~issue_buffer;
    end
  end

  // receive buffers
  logic [1:0]            phi_first_valid [SECTORS];
  logic [1:0]            phi_second_valid [SECTORS];
  logic [1:0]            link_error_flag [SECTORS];
  logic [PHI_BITS-1:0]   phi_first [SECTORS][2];
  logic [PHI_BITS-1:0]   phi_second [SECTORS][2];
  logic [THETA_BITS-1:0] theta [SECTORS][2];

  logic [SECTORS-1:0] take_first;
  logic [SECTORS-1:0] take_second;
  logic [SECTORS-1:0] take_theta;
  logic [SECTORS-1:0] framing_error;
  logic [SECTORS-1:0] link_error;

  logic [SECTORS-1:0] event_framing;
  logic [SECTORS-1:0] event_phi;
  logic [SECTORS-1:0] event_theta;
  logic [1:0]         event_phi_number [SECTORS];
  logic [1:0]         event_theta_number [SECTORS];
  logic               event_buffer;

  for (genvar s = 0; s < SECTORS; s++) begin : g_sector
    logic phi_take;
    logic receive_first;
    logic receive_second;

    assign phi_take = slot_active & phi_valid[s];
    assign receive_first = phi_first_valid[s][receive_index];
    assign receive_second = phi_second_valid[s][receive_index];
    assign take_first[s] = phi_take & ~receive_first;
    assign take_second[s] = phi_take & receive_first & ~receive_second;
    assign take_theta[s] = slot_active & theta_valid[s];

    // third phi word, first phi word without theta, theta without first phi word
    assign framing_error[s] = (phi_take & receive_second)
                            | (take_first[s] & ~take_theta[s])
                            | (take_theta[s] & ~take_first[s]);

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      logic receive_here;
      logic phi_first_clk;
      logic phi_second_clk;
      logic theta_clk;

      assign receive_here = (receive_index == 1'(b));

      always_ff @(posedge clk) begin
        if (reset) begin
          phi_first_valid[s][b] <= 1'b0;
          phi_second_valid[s][b] <= 1'b0;
        end else if (last_slot & ~receive_here) begin
          phi_first_valid[s][b] <= 1'b0;
          phi_second_valid[s][b] <= 1'b0;
        end else if (receive_here) begin
          if (take_first[s]) begin
            phi_first_valid[s][b] <= 1'b1;
          end
          if (take_second[s]) begin
            phi_second_valid[s][b] <= 1'b1;
          end
        end
      end

      // errors are flagged a cycle late, from the event registers
      always_ff @(posedge clk) begin
        if (reset) begin
          link_error_flag[s][b] <= 1'b0;
        end else if (last_slot & ~receive_here) begin
          link_error_flag[s][b] <= 1'b0;
        end else if (link_error[s] & (event_buffer == 1'(b))) begin
          link_error_flag[s][b] <= 1'b1;
        end
      end

      // word registers load at most once a crossing
      sc_clock_gate u_phi_first_gate (
        .clk         (clk),
        .enable      (take_first[s] & receive_here),
        .scan_enable (scan_enable),
        .gated_clk   (phi_first_clk)
      );

      sc_clock_gate u_phi_second_gate (
        .clk         (clk),
        .enable      (take_second[s] & receive_here),
        .scan_enable (scan_enable),
        .gated_clk   (phi_second_clk)
      );

      sc_clock_gate u_theta_gate (
        .clk         (clk),
        .enable      (take_theta[s] & receive_here),
        .scan_enable (scan_enable),
        .gated_clk   (theta_clk)
      );

      logic [PHI_BITS-1:0]   phi_first_word;
      logic [PHI_BITS-1:0]   phi_second_word;
      logic [THETA_BITS-1:0] theta_word;

      always_ff @(posedge phi_first_clk) begin
        phi_first_word <= phi_data[32*s +: PHI_BITS];
      end

      always_ff @(posedge phi_second_clk) begin
        phi_second_word <= phi_data[32*s +: PHI_BITS];
      end

      always_ff @(posedge theta_clk) begin
        theta_word <= theta_data[128*s +: THETA_BITS];
      end

      assign phi_first[s][b] = phi_first_word;
      assign phi_second[s][b] = phi_second_word;
      assign theta[s][b] = theta_word;
    end
  end

  // issue buffer at S0, where an error of the last cycle is not yet flagged
  logic [1:0]          word_valid;
  logic [PHI_BITS-1:0] word [2];

  assign s0_buffer = issue_buffer;

  // the word is selected in both buffers, then by the buffer index
  always_comb begin
    word_valid = '0;
    for (int b = 0; b < 2; b++) begin
      word[b] = '0;
      for (int s = 0; s < SECTORS; s++) begin
        if (s0_sector == 4'(s)) begin
          if (s0_index) begin
            word_valid[b] = phi_second_valid[s][b] & ~link_error_flag[s][b];
            word[b] = phi_second[s][b];
          end else begin
            word_valid[b] = phi_first_valid[s][b] & ~link_error_flag[s][b];
            word[b] = phi_first[s][b];
          end
        end
      end
    end
  end

  assign s0_valid = word_valid[issue_buffer];
  assign s0_phi = word[issue_buffer];

  // presence at S1, once the last cycle's errors are flagged
  logic [1:0] first_present;
  logic [1:0] second_present;

  always_comb begin
    first_present = '0;
    second_present = '0;
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SECTORS; s++) begin
        first_present[b] |= s1_sector_select[s] & phi_first_valid[s][b] & ~link_error_flag[s][b];
        second_present[b] |= s1_sector_select[s] & phi_second_valid[s][b] & ~link_error_flag[s][b];
      end
    end
  end

  assign s1_first_present = first_present[s1_buffer];
  assign s1_present = s1_index ? second_present[s1_buffer] : first_present[s1_buffer];

  // hit mask fetch
  // The mask is fetched on the S2 tap and registered for S3, because the
  // buffers sit in the west strip and the live mask in the centre. The issue
  // buffer does not change before the swap, so S2 and S3 read the same word.
  logic [THETA_BITS-1:0] fetched_theta;

  always_comb begin
    fetched_theta = '0;
    for (int s = 0; s < SECTORS; s++) begin
      if (s2_sector == 4'(s)) begin
        fetched_theta = theta[s][s2_buffer];
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_fresh_mask <= fetched_theta[MASK_BITS-1:0] & (fetched_theta[THETA_BITS-1:MASK_BITS] | {MASK_BITS{~control_quality_only}});
  end

  // Link events are registered at the pins and judged in the next cycle, so the
  // crossing number and the error flags run one cycle behind the links, and the
  // counters two. The clear and resynchronize commands are delayed alike to keep
  // their order against the events.
  logic event_last_slot;
  logic event_clear;
  logic event_unload;
  logic event_strobe;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_framing <= '0;
      event_phi <= '0;
      event_theta <= '0;
      event_last_slot <= 1'b0;
      event_clear <= 1'b0;
      event_unload <= 1'b0;
      event_strobe <= 1'b0;
    end else begin
      event_framing <= framing_error;
      event_phi <= phi_valid & {SECTORS{slot_active}};
      event_theta <= take_theta;
      event_last_slot <= last_slot;
      event_clear <= clear_errors;
      event_unload <= unload_crossing;
      event_strobe <= running & (bx_start ^ (slot_count == 5'd0));
    end
  end

  always_ff @(posedge clk) begin
    event_buffer <= receive_index;
    for (int s = 0; s < SECTORS; s++) begin
      event_phi_number[s] <= phi_data[32*s+23 +: 2];
      event_theta_number[s] <= theta_data[128*s+126 +: 2];
    end
  end

  // crossing number
  logic       any_theta;
  logic [1:0] load_number;
  logic [1:0] compare_number;
  logic       compare_enable;

  assign any_theta = |event_theta;

  always_comb begin
    load_number = '0;
    for (int s = SECTORS - 1; s >= 0; s--) begin
      if (event_theta[s]) begin
        load_number = event_theta_number[s];
      end
    end
  end

  assign compare_number = crossing_loaded ? crossing_number : load_number;
  assign compare_enable = crossing_loaded | any_theta;

  always_ff @(posedge clk) begin
    if (reset | event_unload) begin
      crossing_loaded <= 1'b0;
      crossing_number <= 2'd0;
    end else if (~crossing_loaded & any_theta) begin
      crossing_loaded <= 1'b1;
      crossing_number <= load_number + 2'(event_last_slot);
    end else if (crossing_loaded & event_last_slot) begin
      crossing_number <= crossing_number + 2'd1;
    end
  end

  for (genvar s = 0; s < SECTORS; s++) begin : g_error
    logic phi_mismatch;
    logic theta_mismatch;

    assign phi_mismatch = event_phi[s] & (event_phi_number[s] != compare_number);
    assign theta_mismatch = event_theta[s] & (event_theta_number[s] != compare_number);
    assign link_error[s] = event_framing[s] | (compare_enable & (phi_mismatch | theta_mismatch));
  end

  // error counters
  logic [SECTORS-1:0]      count_link;
  logic                    count_strobe;
  logic                    count_clear;
  logic [COUNTER_BITS-1:0] link_count [SECTORS];
  logic [COUNTER_BITS-1:0] strobe_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_link <= '0;
      count_strobe <= 1'b0;
      count_clear <= 1'b0;
    end else begin
      count_link <= link_error;
      count_strobe <= event_strobe;
      count_clear <= event_clear;
    end
  end

  for (genvar s = 0; s < SECTORS; s++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset | count_clear) begin
        link_count[s] <= '0;
      end else if (count_link[s] & ~&link_count[s]) begin
        link_count[s] <= link_count[s] + 1'b1;
      end
    end

    assign link_errors[COUNTER_BITS*s +: COUNTER_BITS] = link_count[s];
  end

  always_ff @(posedge clk) begin
    if (reset | count_clear) begin
      strobe_count <= '0;
    end else if (count_strobe & ~&strobe_count) begin
      strobe_count <= strobe_count + 1'b1;
    end
  end

  assign strobe_errors = strobe_count;

endmodule
