// ----------------------------------------------------------------------------
// sch_regs.sv
// Core-side register file and control access
// ----------------------------------------------------------------------------

module sch_regs #(
  parameter int LINK_DEPTH = 128
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         request,
  input  logic         write,
  input  logic [11:0]  address,
  input  logic [31:0]  write_data,
  output logic         acknowledge,
  output logic [31:0]  read_data,

  input  logic         ready,
  input  logic         sweep_active,
  input  logic [3:0]   decided_accept,
  input  logic [19:0]  decided_drop,
  input  logic [3:0]   dep_valid,
  input  logic         skip_event,
  input  logic [159:0] occupancy,

  output logic [31:0]  input_enable,
  output logic [31:0]  output_enable
);

  localparam logic [31:0] ID_VALUE        = 32'h4152_5301;
  localparam logic [4:0]  CELLS_PER_INPUT = 5'(LINK_DEPTH / 8);

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h001;
  localparam logic [11:0] ADDR_INPUT_ENABLE  = 12'h002;
  localparam logic [11:0] ADDR_OUTPUT_ENABLE = 12'h003;
  localparam logic [11:0] ADDR_ERROR_STATUS  = 12'h004;
  localparam logic [8:0]  PAGE_COUNTER       = 9'h001;
  localparam logic [6:0]  PAGE_OCCUPANCY     = 7'h01;

  // Counter order follows the addresses 0x008 to 0x00F
  localparam int ARRIVAL    = 0;
  localparam int DEPARTURE  = 1;
  localparam int SKIP       = 2;
  localparam int FIRST_DROP = 3;

  // --------------------------------------------------------------------------
  // Access handshake
  // --------------------------------------------------------------------------

  logic request_sync;
  logic access;

  sch_sync u_request_sync (
    .clk      (clk),
    .rst      (reset),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Following the synchronized request makes the acknowledge rise at the
  // access edge and fall at the first edge that sees the request low.
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign access = request_sync & ~acknowledge & ~reset;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       write_access;
  logic       input_enable_write;
  logic       output_enable_write;
  logic       error_status_write;
  logic [7:0] counter_write;

  assign write_access        = access & write;
  assign input_enable_write  = write_access && address == ADDR_INPUT_ENABLE;
  assign output_enable_write = write_access && address == ADDR_OUTPUT_ENABLE;
  assign error_status_write  = write_access && address == ADDR_ERROR_STATUS;

  for (genvar k = 0; k < 8; k++) begin : g_counter_write
    assign counter_write[k] = write_access && address[11:3] == PAGE_COUNTER && address[2:0] == 3'(k);
  end

  // --------------------------------------------------------------------------
  // Enables
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      input_enable <= '1;
    end else if (input_enable_write) begin
      input_enable <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_enable <= '1;
    end else if (output_enable_write) begin
      output_enable <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic [3:0] event_lanes [8];
  logic [2:0] event_count [8];
  logic [7:0] event_any;

  assign event_lanes[ARRIVAL]   = decided_accept;
  assign event_lanes[DEPARTURE] = dep_valid;
  assign event_lanes[SKIP]      = {3'b000, skip_event};

  for (genvar reason = 0; reason < 5; reason++) begin : g_drop
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign event_lanes[FIRST_DROP + reason][lane] = decided_drop[5 * lane + reason];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_event
    assign event_count[k] = 3'(event_lanes[k][0]) + 3'(event_lanes[k][1]) + 3'(event_lanes[k][2]) + 3'(event_lanes[k][3]);
    assign event_any[k]   = |event_lanes[k];
  end

  // --------------------------------------------------------------------------
  // Error status
  // --------------------------------------------------------------------------

  logic [4:0] error_status;
  logic [4:0] error_clear;

  assign error_clear = error_status_write ? write_data[4:0] : 5'b00000;

  // Set wins over a write-one-to-clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      error_status <= '0;
    end else begin
      error_status <= (error_status & ~error_clear) | event_any[FIRST_DROP +: 5];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [31:0] counter [8];

  for (genvar k = 0; k < 8; k++) begin : g_counter
    logic        counter_load;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_load = event_any[k] | counter_write[k] | reset;

    sch_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_load),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // A write drops the events of its own cycle
    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
      end else if (counter_write[k]) begin
        count <= write_data;
      end else begin
        count <= count + 32'(event_count[k]);
      end
    end

    assign counter[k] = count;
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {19'b0, CELLS_PER_INPUT, 6'b0, sweep_active, ready};

  always_comb begin
    read_value = '0;
    if (address[11:3] == PAGE_COUNTER) begin
      read_value = counter[address[2:0]];
    end else if (address[11:5] == PAGE_OCCUPANCY) begin
      read_value = {27'b0, occupancy[5 * address[4:0] +: 5]};
    end else begin
      case (address)
        ADDR_ID:            read_value = ID_VALUE;
        ADDR_STATUS:        read_value = status;
        ADDR_INPUT_ENABLE:  read_value = input_enable;
        ADDR_OUTPUT_ENABLE: read_value = output_enable;
        ADDR_ERROR_STATUS:  read_value = {27'b0, error_status};
        default:            read_value = '0;
      endcase
    end
  end

  // No reset, so that an acknowledge already crossing when a core reset
  // starts still returns its own read data. Only an access loads it.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= write ? 32'h0000_0000 : read_value;
    end
  end

endmodule
