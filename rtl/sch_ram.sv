// ----------------------------------------------------------------------------
// sch_ram.sv
// One-read one-write register file macro wrapper
// ----------------------------------------------------------------------------

module sch_ram #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  read_enable,
  input  logic [ADDR_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]      read_data,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data
);

  logic [63:0] macro_read_data;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  // Unused columns
  assign macro_write_data = 64'(write_data);
  assign macro_write_mask = {{(64 - WIDTH){1'b0}}, {WIDTH{1'b1}}};
  assign read_data = macro_read_data[WIDTH-1:0];

  if (DEPTH == 128) begin : g_depth128
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (macro_read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (macro_write_data),
      .wmask_in  (macro_write_mask)
    );
  end else begin : g_depth64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (macro_read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (macro_write_data),
      .wmask_in  (macro_write_mask)
    );
  end

endmodule
