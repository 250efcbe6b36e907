// ----------------------------------------------------------------------------
// sch_rr_arbiter.sv
// 32-way round-robin arbiter for grant and accept
// ----------------------------------------------------------------------------

module sch_rr_arbiter (
  input  logic [31:0] requests,
  input  logic [31:0] pointer_mask,
  output logic [31:0] grant,
  output logic [4:0]  grant_index,
  output logic        grant_any
);

  function automatic logic [4:0] one_hot_index(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int position = 0; position < 32; position++) begin
      index = index | ({5{one_hot[position]}} & 5'(position));
    end
    return index;
  endfunction

  // Requests at or above the pointer (the set bits of the thermometer
  // pointer_mask) fill the low half and every request the high half, so one
  // 64-bit lowest-first search wraps without a select between two searches.
  logic [63:0] ordered;
  logic [63:0] lower_any;
  logic [63:0] first;

  assign ordered = {requests, requests & pointer_mask};

  // Lowest set bit, through six shift-OR levels
  always_comb begin
    lower_any = ordered;
    for (int level = 0; level < 6; level++) begin
      lower_any = lower_any | (lower_any << (1 << level));
    end
  end

  assign first = ordered & ~(lower_any << 1);

  // Fold the halves
  assign grant       = first[31:0] | first[63:32];
  assign grant_index = one_hot_index(first[31:0]) | one_hot_index(first[63:32]);
  assign grant_any   = |requests;

endmodule
