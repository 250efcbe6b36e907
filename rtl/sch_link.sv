// ----------------------------------------------------------------------------
// sch_link.sv
// Link bank shared by a lane group's two queue tables
// ----------------------------------------------------------------------------

module sch_link #(
  parameter int LANE       = 0,
  parameter int LINK_DEPTH = 128
) (
  input  logic                                    clk,
  input  logic [1:0]                              read_enable,
  input  logic [2*$clog2(LINK_DEPTH)-1:0]         read_row,
  output logic [$clog2(LINK_DEPTH)+18:0]          read_data,
  input  logic [1:0]                              write_enable,
  input  logic [2*$clog2(LINK_DEPTH)-1:0]         write_row,
  input  logic [2*($clog2(LINK_DEPTH)+19)-1:0]    write_data
);

  localparam int ROW_WIDTH   = $clog2(LINK_DEPTH);
  localparam int ENTRY_WIDTH = ROW_WIDTH + 19;

  // --------------------------------------------------------------------------
  // Port select
  // --------------------------------------------------------------------------

  logic [ROW_WIDTH-1:0]   read_address;
  logic [ROW_WIDTH-1:0]   write_address;
  logic [ENTRY_WIDTH-1:0] write_entry;

  assign read_address  = read_enable[1] ? read_row[ROW_WIDTH +: ROW_WIDTH] : read_row[0 +: ROW_WIDTH];
  assign write_address = write_enable[1] ? write_row[ROW_WIDTH +: ROW_WIDTH] : write_row[0 +: ROW_WIDTH];
  assign write_entry   = write_enable[1] ? write_data[ENTRY_WIDTH +: ENTRY_WIDTH] : write_data[0 +: ENTRY_WIDTH];

  // --------------------------------------------------------------------------
  // Link memory
  // --------------------------------------------------------------------------

  sch_ram #(
    .DEPTH (LINK_DEPTH),
    .WIDTH (ENTRY_WIDTH)
  ) u_link (
    .clk           (clk),
    .read_enable   (|read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (|write_enable),
    .write_address (write_address),
    .write_data    (write_entry)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // In simulation these checks sit beside the bank's instance, where the
  // core reset is seen, so that they wait for a reset to have passed.
`ifdef SYNTHESIS
  // Case inequality lets unknown enables pass before the queue tables have
  // been reset, since this bank has no reset of its own.
  always_ff @(posedge clk) begin
    assert (read_enable !== 2'b11)
      else $error("link bank %0d: two reads in one cycle", LANE);
    assert (write_enable !== 2'b11)
      else $error("link bank %0d: two writes in one cycle", LANE);
  end
`endif

endmodule
