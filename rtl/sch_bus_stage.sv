// ----------------------------------------------------------------------------
// sch_bus_stage.sv
// One pipeline stage of the pass-through bus
// ----------------------------------------------------------------------------

module sch_bus_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic data_load;
  logic data_clk;

  // Valid
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data, no reset
  assign data_load = in_valid & ~reset;

  sch_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
