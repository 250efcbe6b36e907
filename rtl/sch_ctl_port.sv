// ----------------------------------------------------------------------------
// sch_ctl_port.sv
// Control port handshake on clk_ctl
// ----------------------------------------------------------------------------

module sch_ctl_port (
  input  logic        clk,
  input  logic        reset,

  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [11:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,

  output logic        request,
  output logic        write,
  output logic [11:0] address,
  output logic [31:0] write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  typedef enum logic [1:0] {
    IDLE = 2'b00,
    BUSY = 2'b01,
    DONE = 2'b10
  } state_t;

  logic   port_request;
  logic   acknowledge_sync;
  state_t state;
  state_t state_next;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      port_request <= 1'b0;
    end else begin
      port_request <= ctl_req;
    end
  end

  // The operands are taken with the request: only out of reset, while
  // ctl_req is high and at an edge after which the machine is in IDLE. The
  // machine enters BUSY only at the edge after one that sampled ctl_req high
  // in that way, so the operands of the access are loaded a clk_ctl cycle
  // before the crossing request rises, and they hold through BUSY, DONE and
  // a control reset. A requester that lowers ctl_req and changes its
  // operands during a control reset therefore cannot change the access that
  // the core performs. They need no reset.
  logic operand_load;

  assign operand_load = !reset && ctl_req && state_next == IDLE;

  always_ff @(posedge clk) begin
    if (operand_load) begin
      write      <= ctl_we;
      address    <= ctl_addr;
      write_data <= ctl_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  sch_sync u_acknowledge_sync (
    .clk      (clk),
    .rst      (reset),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_sync)
  );

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (port_request && !acknowledge_sync) begin
          state_next = BUSY;
        end
      end
      BUSY: begin
        if (acknowledge_sync) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!port_request) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // The crossing request and ctl_ack are state flip-flops, so neither can
  // glitch. The request falls at the edge that raises ctl_ack.
  assign request = state[0];
  assign ctl_ack = state[1];

  // Read data
  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_rdata <= '0;
    end else if (state == BUSY && acknowledge_sync) begin
      ctl_rdata <= core_read_data;
    end
  end

endmodule
