// ----------------------------------------------------------------------------
// sch_slot.sv
// Slot cycle and mode machines, queue-table sweep
// ----------------------------------------------------------------------------

module sch_slot (
  input  logic       clk,
  input  logic       reset,
  output logic [2:0] slot_cycle,
  output logic       slot_end,
  output logic       grant_cycle,
  output logic       first_iteration,
  output logic       ready,
  output logic       ready_set,
  output logic       sweep_active,
  output logic [6:0] sweep_row,
  output logic       cr_slot_start,
  output logic       cr_ready
);

  // --------------------------------------------------------------------------
  // Cycle machine
  // --------------------------------------------------------------------------

  // The decodes are registered from the next state so that every matcher
  // and queue-table control starts at a flop.
  logic [2:0] cycle_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_state     <= 3'd7;
      slot_end        <= 1'b1;
      grant_cycle     <= 1'b0;
      first_iteration <= 1'b0;
      cr_slot_start   <= 1'b0;
    end else begin
      cycle_state     <= cycle_state + 3'd1;
      slot_end        <= cycle_state == 3'd6;
      grant_cycle     <= cycle_state[0];
      first_iteration <= cycle_state == 3'd7 || cycle_state == 3'd0;
      cr_slot_start   <= cycle_state == 3'd7;
    end
  end

  assign slot_cycle = cycle_state;

  // --------------------------------------------------------------------------
  // Mode machine
  // --------------------------------------------------------------------------

  // The codes make sweep_active and ready plain state bits.
  typedef enum logic [1:0] {
    MODE_WAIT  = 2'b00,
    MODE_SWEEP = 2'b01,
    MODE_READY = 2'b10
  } mode_t;

  mode_t mode_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_state <= MODE_SWEEP;
      sweep_row  <= 7'd0;
    end else begin
      case (mode_state)
        MODE_SWEEP: begin
          sweep_row <= sweep_row + 7'd1;
          if (sweep_row == 7'd127) begin
            mode_state <= MODE_WAIT;
          end
        end
        MODE_WAIT: begin
          if (slot_end) begin
            mode_state <= MODE_READY;
          end
        end
        default: begin
          mode_state <= MODE_READY;
        end
      endcase
    end
  end

  assign sweep_active = mode_state[0];
  assign ready        = mode_state[1];
  assign ready_set    = mode_state == MODE_WAIT && slot_end;
  assign cr_ready     = ready;

endmodule
