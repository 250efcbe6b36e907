// ----------------------------------------------------------------------------
// sch_reset_sync.sv
// Reset synchronizer, active-low pin to active-high reset
// ----------------------------------------------------------------------------

module sch_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Both assertion and release are synchronous, so every register in the
  // domain takes a synchronous reset and none has an asynchronous pin.
  always_ff @(posedge clk) begin
    stage1 <= reset_n_pin;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
