// ----------------------------------------------------------------------------
// sch_arrival.sv
// Arrival lane register, checks and enqueue delay
// ----------------------------------------------------------------------------

module sch_arrival #(
  parameter int LANE       = 0,
  parameter int LINK_DEPTH = 128
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                arr_valid,
  input  logic [37:0]                         arr_desc,
  input  logic [2:0]                          slot_cycle,
  input  logic                                ready,
  input  logic [7:0]                          input_full,
  output logic                                increment_valid,
  output logic [4:0]                          increment_input,
  output logic [4:0]                          increment_output,
  output logic                                decided_accept,
  output logic [4:0]                          decided_drop,
  output logic                                credit_return_valid,
  output logic [4:0]                          credit_return_input,
  output logic                                same_valid,
  output logic [4:0]                          same_output,
  output logic                                enqueue_valid,
  output logic [4:0]                          enqueue_output,
  output logic [$clog2(LINK_DEPTH)-1:0]       enqueue_row,
  output logic [18:0]                         enqueue_lenflags
);

  localparam int         ROW_WIDTH = $clog2(LINK_DEPTH);
  localparam logic [1:0] GROUP     = 2'(LANE);

  // --------------------------------------------------------------------------
  // Lane register (arrival cycle c)
  // --------------------------------------------------------------------------

  logic        lane_valid;
  logic [37:0] lane_desc;
  logic        lane_ready;
  logic        lane_full;
  logic [2:0]  lane_position;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= arr_valid;
    end
  end

  // An input's occupancy never changes at the end of its own arrival cycle,
  // so its full flag is sampled here and the check in c+1 starts at a flop.
  always_ff @(posedge clk) begin
    lane_desc     <= arr_desc;
    lane_ready    <= ready;
    lane_full     <= input_full[slot_cycle];
    lane_position <= slot_cycle;
  end

  // --------------------------------------------------------------------------
  // Checks (cycle c+1)
  // --------------------------------------------------------------------------

  logic [4:0]  lane_input;
  logic [4:0]  lane_output;
  logic [1:0]  lane_group;
  logic [6:0]  lane_row;
  logic [18:0] lane_lenflags;
  logic [4:0]  expected_input;

  assign lane_input     = lane_desc[37:33];
  assign lane_output    = lane_desc[32:28];
  assign lane_group     = lane_desc[27:26];
  assign lane_row       = lane_desc[25:19];
  assign lane_lenflags  = lane_desc[18:0];
  assign expected_input = {GROUP, lane_position};

  logic [4:0] check_failed;
  logic [4:0] drop_reason;
  logic       earlier_failed;
  logic       accept;

  assign check_failed[0] = !lane_ready;
  assign check_failed[1] = lane_full;
  assign check_failed[2] = lane_input != expected_input;
  assign check_failed[3] = lane_group != GROUP;
  assign check_failed[4] = (LINK_DEPTH == 64) && lane_row[6];

  // First failing check
  always_comb begin
    earlier_failed = 1'b0;
    for (int reason = 0; reason < 5; reason++) begin
      drop_reason[reason] = lane_valid && check_failed[reason] && !earlier_failed;
      earlier_failed      = earlier_failed || check_failed[reason];
    end
  end

  assign accept = lane_valid && !earlier_failed;

  assign increment_valid  = accept;
  assign increment_input  = expected_input;
  assign increment_output = lane_output;

  // --------------------------------------------------------------------------
  // Decision registers (cycle c+2)
  // --------------------------------------------------------------------------

  logic                 decided_valid;
  logic [4:0]           decided_output;
  logic [ROW_WIDTH-1:0] decided_row;
  logic [18:0]          decided_lenflags;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided_valid       <= 1'b0;
      decided_drop        <= '0;
      credit_return_valid <= 1'b0;
    end else begin
      decided_valid       <= accept;
      decided_drop        <= drop_reason;
      credit_return_valid <= |drop_reason[4:2];
    end
  end

  always_ff @(posedge clk) begin
    credit_return_input <= expected_input;
    decided_output      <= lane_output;
    decided_row         <= lane_row[ROW_WIDTH-1:0];
    decided_lenflags    <= lane_lenflags;
  end

  assign decided_accept = decided_valid;
  assign same_valid     = decided_valid;
  assign same_output    = decided_output;

  // --------------------------------------------------------------------------
  // Delay to the enqueue read (cycles c+3 and c+4)
  // --------------------------------------------------------------------------

  logic                 delay_valid;
  logic [4:0]           delay_output;
  logic [ROW_WIDTH-1:0] delay_row;
  logic [18:0]          delay_lenflags;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid   <= 1'b0;
      enqueue_valid <= 1'b0;
    end else begin
      delay_valid   <= decided_valid;
      enqueue_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay_output     <= decided_output;
    delay_row        <= decided_row;
    delay_lenflags   <= decided_lenflags;
    enqueue_output   <= delay_output;
    enqueue_row      <= delay_row;
    enqueue_lenflags <= delay_lenflags;
  end

endmodule
