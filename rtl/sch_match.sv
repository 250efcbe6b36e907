// ----------------------------------------------------------------------------
// sch_match.sv
// Request-grant-accept matcher, four iterations per slot
// ----------------------------------------------------------------------------

module sch_match (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          slot_end,
  input  logic          grant_cycle,
  input  logic          first_iteration,
  input  logic          ready,
  input  logic [1023:0] snapshot,
  input  logic [31:0]   input_enable,
  input  logic [31:0]   output_enable,
  input  logic [31:0]   xb_egress_ready,
  input  logic          xb_slot_skip,
  output logic [31:0]   final_valid,
  output logic [159:0]  final_output,
  output logic          skip,
  output logic          skip_event,
  output logic [31:0]   dequeue_valid,
  output logic [159:0]  dequeue_output,
  output logic          xb_cfg_valid,
  output logic [31:0]   xb_cfg_en,
  output logic [159:0]  xb_cfg_sel
);

  function automatic logic [31:0] thermometer(input logic [4:0] pointer);
    logic [31:0] mask;
    for (int position = 0; position < 32; position++) begin
      mask[position] = 5'(position) >= pointer;
    end
    return mask;
  endfunction

  function automatic logic [4:0] one_hot_index(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int position = 0; position < 32; position++) begin
      index = index | ({5{one_hot[position]}} & 5'(position));
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Load enables
  // --------------------------------------------------------------------------

  logic accept_cycle;
  logic second_grant;
  logic stage_load;
  logic pointer_load;
  logic configuration_load;

  assign accept_cycle = ~grant_cycle;

  // Slot cycle 2
  always_ff @(posedge clk) begin
    if (reset) begin
      second_grant <= 1'b0;
    end else begin
      second_grant <= first_iteration & accept_cycle;
    end
  end

  assign stage_load = second_grant;

  // Each load is a single term. A skip reaches the configuration through
  // its data, so holding pointers and configuration on a skip only edits
  // these two lines.
  assign pointer_load       = slot_end;
  assign configuration_load = slot_end;

  // --------------------------------------------------------------------------
  // State shared by the grant columns and accept rows
  // --------------------------------------------------------------------------

  logic [31:0]   input_free;
  logic [31:0]   output_free;
  logic [159:0]  grant_pointer;
  logic [159:0]  accept_pointer;
  logic [1023:0] accept_mask;

  // Output j grants input i at bit 32j + i
  logic [1023:0] grant_matrix;
  logic [159:0]  grant_index;
  logic [31:0]   grant_any;

  // Input i accepts output j at bit 32i + j
  logic [1023:0] accept_matrix;
  logic [159:0]  accept_index;
  logic [31:0]   accept_any;
  logic [31:0]   output_accepted;

  // --------------------------------------------------------------------------
  // Grant columns
  // --------------------------------------------------------------------------

  for (genvar column = 0; column < 32; column++) begin : g_grant
    logic [31:0] requests;
    logic [31:0] pointer_mask;
    logic [31:0] grant;
    logic        grant_clock;
    logic [31:0] grant_q;

    for (genvar row = 0; row < 32; row++) begin : g_request
      assign requests[row] = snapshot[32*row + column] & input_free[row] & output_free[column];
    end

    // The pointer decode runs beside the free-flag fan-out, so the grant
    // side keeps the 5-bit pointer. The index is encoded from the grant
    // register in the accept cycle, off the grant path.
    assign pointer_mask = thermometer(grant_pointer[5*column +: 5]);

    // verilator lint_off PINCONNECTEMPTY
    sch_rr_arbiter u_arbiter (
      .requests     (requests),
      .pointer_mask (pointer_mask),
      .grant        (grant),
      .grant_index  (),
      .grant_any    ()
    );
    // verilator lint_on PINCONNECTEMPTY

    // Grant register
    sch_clock_gate u_grant_gate (
      .clk         (clk),
      .enable      (grant_cycle | reset),
      .test_enable (scan_en),
      .gated_clk   (grant_clock)
    );

    always_ff @(posedge grant_clock) begin
      if (reset) begin
        grant_q <= '0;
      end else begin
        grant_q <= grant;
      end
    end

    assign grant_matrix[32*column +: 32] = grant_q;
    assign grant_index[5*column +: 5]    = one_hot_index(grant_q);
    assign grant_any[column]             = |grant_q;
  end

  // --------------------------------------------------------------------------
  // Accept rows
  // --------------------------------------------------------------------------

  for (genvar row = 0; row < 32; row++) begin : g_accept
    logic [31:0] grants;

    for (genvar column = 0; column < 32; column++) begin : g_grant_bit
      assign grants[column] = grant_matrix[32*column + row];
    end

    sch_rr_arbiter u_arbiter (
      .requests     (grants),
      .pointer_mask (accept_mask[32*row +: 32]),
      .grant        (accept_matrix[32*row +: 32]),
      .grant_index  (accept_index[5*row +: 5]),
      .grant_any    (accept_any[row])
    );
  end

  always_comb begin
    output_accepted = '0;
    for (int row = 0; row < 32; row++) begin
      output_accepted = output_accepted | accept_matrix[32*row +: 32];
    end
  end

  // --------------------------------------------------------------------------
  // Free flags and partial match
  // --------------------------------------------------------------------------

  logic [31:0]  input_match_valid;
  logic [159:0] input_match_output;
  logic [31:0]  output_match_valid;
  logic [159:0] output_match_input;
  logic [159:0] accepted_input;

  // Input granted by each accepted output, zero elsewhere
  always_comb begin
    for (int column = 0; column < 32; column++) begin
      accepted_input[5*column +: 5] = grant_index[5*column +: 5] & {5{output_accepted[column]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_free  <= '0;
      output_free <= '0;
    end else if (slot_end) begin
      input_free  <= input_enable;
      output_free <= output_enable & xb_egress_ready;
    end else if (accept_cycle) begin
      input_free  <= input_free & ~accept_any;
      output_free <= output_free & ~output_accepted;
    end
  end

  // A matched input or output gets no further grant in the slot, so each
  // entry is written at most once and the accepts can be ORed in.
  always_ff @(posedge clk) begin
    if (reset || slot_end) begin
      input_match_valid  <= '0;
      input_match_output <= '0;
      output_match_valid <= '0;
      output_match_input <= '0;
    end else if (accept_cycle) begin
      input_match_valid  <= input_match_valid | accept_any;
      input_match_output <= input_match_output | accept_index;
      output_match_valid <= output_match_valid | output_accepted;
      output_match_input <= output_match_input | accepted_input;
    end
  end

  // Final matching, valid in slot cycle 7
  assign final_valid  = input_match_valid | accept_any;
  assign final_output = input_match_output | accept_index;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // The first iteration's outcome is staged in slot cycle 2, when the
  // grant register and partial match still hold it alone, and copied into
  // the pointers at the slot end. Iterations 2 to 4 must still arbitrate
  // from the old pointers.
  logic [159:0]  grant_pointer_update;
  logic [159:0]  accept_pointer_update;
  logic [159:0]  grant_pointer_staged;
  logic [159:0]  accept_pointer_staged;
  logic [1023:0] accept_mask_staged;
  logic          stage_clock;
  logic          pointer_clock;

  always_comb begin
    for (int port = 0; port < 32; port++) begin
      if (!grant_any[port]) begin
        grant_pointer_update[5*port +: 5] = grant_pointer[5*port +: 5];
      end else if (output_match_valid[port]) begin
        grant_pointer_update[5*port +: 5] = grant_index[5*port +: 5] + 5'd1;
      end else begin
        grant_pointer_update[5*port +: 5] = grant_index[5*port +: 5];
      end

      if (input_match_valid[port]) begin
        accept_pointer_update[5*port +: 5] = input_match_output[5*port +: 5] + 5'd1;
      end else begin
        accept_pointer_update[5*port +: 5] = accept_pointer[5*port +: 5];
      end

      accept_mask_staged[32*port +: 32] = thermometer(accept_pointer_staged[5*port +: 5]);
    end
  end

  sch_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      grant_pointer_staged  <= '0;
      accept_pointer_staged <= '0;
    end else begin
      grant_pointer_staged  <= grant_pointer_update;
      accept_pointer_staged <= accept_pointer_update;
    end
  end

  // The accept side keeps a thermometer copy of each pointer, because its
  // requests come straight from the grant register and a decode there would
  // sit in series with the arbiter.
  sch_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load | reset),
    .test_enable (scan_en),
    .gated_clk   (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (reset) begin
      grant_pointer  <= '0;
      accept_pointer <= '0;
      accept_mask    <= '1;
    end else begin
      grant_pointer  <= grant_pointer_staged;
      accept_pointer <= accept_pointer_staged;
      accept_mask    <= accept_mask_staged;
    end
  end

  // --------------------------------------------------------------------------
  // Slot skip
  // --------------------------------------------------------------------------

  // Sampled every cycle and read only in slot cycle 7, where it holds the
  // pin value of slot cycle 6.
  always_ff @(posedge clk) begin
    if (reset) begin
      skip <= 1'b0;
    end else begin
      skip <= xb_slot_skip;
    end
  end

  assign skip_event = skip & slot_end;

  // --------------------------------------------------------------------------
  // Configuration register
  // --------------------------------------------------------------------------

  logic configuration_clock;
  logic slot_start;

  sch_clock_gate u_configuration_gate (
    .clk         (clk),
    .enable      (configuration_load | reset),
    .test_enable (scan_en),
    .gated_clk   (configuration_clock)
  );

  always_ff @(posedge configuration_clock) begin
    if (reset || skip) begin
      xb_cfg_en  <= '0;
      xb_cfg_sel <= '0;
    end else begin
      xb_cfg_en  <= output_match_valid | output_accepted;
      xb_cfg_sel <= output_match_input | accepted_input;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= slot_end;
    end
  end

  assign xb_cfg_valid = slot_start & ready;

  // --------------------------------------------------------------------------
  // Dequeue list
  // --------------------------------------------------------------------------

  logic dequeue_clock;

  sch_clock_gate u_dequeue_gate (
    .clk         (clk),
    .enable      (slot_end | reset),
    .test_enable (scan_en),
    .gated_clk   (dequeue_clock)
  );

  always_ff @(posedge dequeue_clock) begin
    if (reset || skip) begin
      dequeue_valid  <= '0;
      dequeue_output <= '0;
    end else begin
      dequeue_valid  <= final_valid;
      dequeue_output <= final_output;
    end
  end

endmodule
