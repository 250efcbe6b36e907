// ----------------------------------------------------------------------------
// sch_request.sv
// VOQ occupancy classes and slot request snapshot
// ----------------------------------------------------------------------------

module sch_request (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          slot_end,
  input  logic [3:0]    increment_valid,
  input  logic [19:0]   increment_input,
  input  logic [19:0]   increment_output,
  input  logic [3:0]    reload_valid,
  input  logic [19:0]   reload_input,
  input  logic [19:0]   reload_output,
  input  logic [7:0]    reload_class,
  input  logic [31:0]   final_valid,
  input  logic [159:0]  final_output,
  input  logic          skip,
  // Only inputs at positions 5 to 7 of a lane group read the dequeue list.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]   dequeue_valid,
  input  logic [159:0]  dequeue_output,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1023:0] snapshot
);

  // --------------------------------------------------------------------------
  // Lane decodes
  // --------------------------------------------------------------------------

  // Lane g only carries inputs 8g to 8g+7, so each lane is decoded once
  // into eight row selects and 32 column selects, and a class cell ANDs
  // one of each.
  logic [3:0][7:0]  increment_row;
  logic [3:0][31:0] increment_column;
  logic [3:0][7:0]  reload_row;
  logic [3:0][31:0] reload_column;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_comb begin
      for (int position = 0; position < 8; position++) begin
        increment_row[lane][position] = increment_valid[lane] && increment_input[5*lane +: 5] == 5'(8*lane + position);
        reload_row[lane][position]    = reload_valid[lane] && reload_input[5*lane +: 5] == 5'(8*lane + position);
      end

      for (int column = 0; column < 32; column++) begin
        increment_column[lane][column] = increment_output[5*lane +: 5] == 5'(column);
        reload_column[lane][column]    = reload_output[5*lane +: 5] == 5'(column);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Class and snapshot rows
  // --------------------------------------------------------------------------

  for (genvar row = 0; row < 32; row++) begin : g_row
    localparam int LANE        = row / 8;
    localparam int POSITION    = row % 8;
    localparam bit LATE_RELOAD = POSITION >= 5;

    logic [31:0][1:0] voq_class;
    logic [31:0]      pending_column;
    logic [31:0]      final_column;
    logic [31:0]      request_if_unmatched;
    logic [31:0]      request_if_matched;
    logic [31:0]      snapshot_row;
    logic             snapshot_clock;

    // Class update
    always_ff @(posedge clk) begin
      if (reset) begin
        voq_class <= '0;
      end else begin
        for (int column = 0; column < 32; column++) begin
          if (reload_row[LANE][POSITION] && reload_column[LANE][column]) begin
            voq_class[column] <= reload_class[2*LANE +: 2];
          end else if (increment_row[LANE][POSITION] && increment_column[LANE][column] && voq_class[column] != 2'd3) begin
            voq_class[column] <= voq_class[column] + 2'd1;
          end
        end
      end
    end

    // Matches not yet in the class. An input at position 5 to 7 reloads at
    // or after the snapshot edge, so its dequeue list entry still counts.
    // The final matching settles late in slot cycle 7, so the request is
    // prepared for both outcomes and the final match only selects.
    always_comb begin
      for (int column = 0; column < 32; column++) begin
        pending_column[column]       = LATE_RELOAD && dequeue_valid[row] && dequeue_output[5*row +: 5] == 5'(column);
        final_column[column]         = final_valid[row] && !skip && final_output[5*row +: 5] == 5'(column);
        request_if_unmatched[column] = voq_class[column] > 2'(pending_column[column]);
        request_if_matched[column]   = voq_class[column] > 2'(pending_column[column]) + 2'd1;
      end
    end

    // Snapshot
    sch_clock_gate u_snapshot_gate (
      .clk         (clk),
      .enable      (slot_end | reset),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
      if (reset) begin
        snapshot_row <= '0;
      end else begin
        for (int column = 0; column < 32; column++) begin
          snapshot_row[column] <= final_column[column] ? request_if_matched[column] : request_if_unmatched[column];
        end
      end
    end

    assign snapshot[32*row +: 32] = snapshot_row;
  end

endmodule
