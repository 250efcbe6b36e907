// ----------------------------------------------------------------------------
// sch_credit.sv
// Per-input occupancy counters and credit return
// ----------------------------------------------------------------------------

module sch_credit #(
  parameter int LINK_DEPTH = 128
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         ready_set,
  input  logic [3:0]   increment_valid,
  input  logic [19:0]  increment_input,
  input  logic [3:0]   departure_valid,
  input  logic [19:0]  departure_input,
  input  logic [3:0]   credit_return_valid,
  input  logic [19:0]  credit_return_input,
  output logic [31:0]  input_full,
  output logic [159:0] occupancy,
  output logic [31:0]  cr_credit
);

  localparam logic [4:0] CELLS_PER_INPUT = 5'(LINK_DEPTH / 8);

  // --------------------------------------------------------------------------
  // Per-input counters
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 32; i++) begin : g_input
    localparam int         LANE  = i / 8;
    localparam logic [4:0] INPUT = 5'(i);

    // Events of this input
    logic arrival;
    logic departure;
    logic drop_return;

    assign arrival     = increment_valid[LANE] && increment_input[5*LANE +: 5] == INPUT;
    assign departure   = departure_valid[LANE] && departure_input[5*LANE +: 5] == INPUT;
    assign drop_return = credit_return_valid[LANE] && credit_return_input[5*LANE +: 5] == INPUT;

    // Occupancy
    logic [4:0] held;

    always_ff @(posedge clk) begin
      if (reset) begin
        held <= '0;
      end else begin
        held <= held + 5'(arrival) - 5'(departure);
      end
    end

    assign occupancy[5*i +: 5] = held;
    assign input_full[i]       = held == CELLS_PER_INPUT;

    // Owed credits, one returned per cycle. The count stays at or below 16,
    // because an input has at most two credit events per slot.
    logic [4:0] owed;
    logic [4:0] owed_sum;

    assign owed_sum = owed
                    + 5'(departure)
                    + 5'(drop_return)
                    + (ready_set ? CELLS_PER_INPUT : 5'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        owed         <= '0;
        cr_credit[i] <= 1'b0;
      end else if (owed_sum != 5'd0) begin
        owed         <= owed_sum - 5'd1;
        cr_credit[i] <= 1'b1;
      end else begin
        owed         <= '0;
        cr_credit[i] <= 1'b0;
      end
    end
  end

endmodule
