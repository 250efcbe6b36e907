// ----------------------------------------------------------------------------
// sch_depart.sv
// Lane group reload select and departure lane register
// ----------------------------------------------------------------------------

module sch_depart #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  bank_reload_valid,
  input  logic [9:0]  bank_reload_input,
  input  logic [9:0]  bank_reload_output,
  input  logic [3:0]  bank_reload_class,
  input  logic [1:0]  bank_departure_valid,
  input  logic [75:0] bank_departure_desc,
  output logic        reload_valid,
  output logic [4:0]  reload_input,
  output logic [4:0]  reload_output,
  output logic [1:0]  reload_class,
  output logic        departure_valid,
  output logic [4:0]  departure_input,
  output logic        dep_valid,
  output logic [37:0] dep_desc
);

  // --------------------------------------------------------------------------
  // Bank select
  // --------------------------------------------------------------------------

  logic [37:0] departure_desc;

  assign reload_valid    = |bank_reload_valid;
  assign reload_input    = bank_reload_valid[1] ? bank_reload_input[9:5]  : bank_reload_input[4:0];
  assign reload_output   = bank_reload_valid[1] ? bank_reload_output[9:5] : bank_reload_output[4:0];
  assign reload_class    = bank_reload_valid[1] ? bank_reload_class[3:2]  : bank_reload_class[1:0];
  assign departure_valid = |bank_departure_valid;
  assign departure_desc  = bank_departure_valid[1] ? bank_departure_desc[75:38] : bank_departure_desc[37:0];
  assign departure_input = departure_desc[37:33];

  // --------------------------------------------------------------------------
  // Departure lane register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      dep_valid <= 1'b0;
    end else begin
      dep_valid <= departure_valid;
    end
  end

  // The descriptor has no reset and must keep its contents through a core
  // reset, so the gate is closed while the reset is asserted.
  logic desc_clk;

  sch_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (departure_valid && !reset),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    dep_desc <= departure_desc;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The bank stages hold any value from a random start until the end of the
  // first reset cycle, so the check waits for a reset to have passed. Synthesis
  // reads the check as it stood at RTL freeze, so the netlist is unchanged.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (bank_departure_valid !== 2'b11)
        else $error("departure lane %0d: both banks dequeue in one cycle", LANE);
    end
  end
`else
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (bank_departure_valid !== 2'b11)
        else $error("departure lane %0d: both banks dequeue in one cycle", LANE);
    end
  end
`endif

endmodule
