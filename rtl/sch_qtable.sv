// ----------------------------------------------------------------------------
// sch_qtable.sv
// Queue-table bank with enqueue and dequeue read-modify-write
// ----------------------------------------------------------------------------

module sch_qtable #(
  parameter int BANK       = 0,
  parameter int LINK_DEPTH = 128
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic [2:0]                          slot_cycle,
  input  logic                                sweep_active,
  input  logic [6:0]                          sweep_row,

  input  logic                                enqueue_valid,
  input  logic [4:0]                          enqueue_output,
  input  logic [$clog2(LINK_DEPTH)-1:0]       enqueue_row,
  input  logic [18:0]                         enqueue_lenflags,
  input  logic [3:0]                          dequeue_valid,
  input  logic [19:0]                         dequeue_output,
  input  logic                                same_valid,
  input  logic [4:0]                          same_output,

  output logic                                link_read_enable,
  output logic [$clog2(LINK_DEPTH)-1:0]       link_read_row,
  input  logic [$clog2(LINK_DEPTH)+18:0]      link_read_data,
  output logic                                link_write_enable,
  output logic [$clog2(LINK_DEPTH)-1:0]       link_write_row,
  output logic [$clog2(LINK_DEPTH)+18:0]      link_write_data,

  output logic                                reload_valid,
  output logic [4:0]                          reload_input,
  output logic [4:0]                          reload_output,
  output logic [1:0]                          reload_class,
  output logic                                departure_valid,
  output logic [37:0]                         departure_desc
);

  localparam int         ROW_WIDTH = $clog2(LINK_DEPTH);
  localparam logic       HALF      = 1'(BANK % 2);
  localparam logic [1:0] GROUP     = 2'(BANK / 2);
  localparam logic [2:0] BANK_ID   = 3'(BANK);

  typedef struct packed {
    logic [6:0]  head;
    logic [6:0]  tail;
    logic [18:0] lenflags;
    logic [14:0] enqueue_count;
    logic [14:0] dequeue_count;
  } queue_row_t;

  // --------------------------------------------------------------------------
  // Read select (cycle c for a dequeue, c+4 for an enqueue)
  // --------------------------------------------------------------------------

  logic       dequeue_phase;
  logic [1:0] read_position;
  logic [4:0] read_output;
  logic       read_dequeue;
  logic       read_enqueue;
  logic [6:0] read_address;

  assign dequeue_phase = slot_cycle[2] == HALF;
  assign read_position = slot_cycle[1:0];
  assign read_output   = dequeue_phase ? dequeue_output[5*read_position +: 5] : enqueue_output;
  assign read_dequeue  = dequeue_phase && dequeue_valid[read_position];
  assign read_enqueue  = !dequeue_phase && enqueue_valid;
  assign read_address  = {read_position, read_output};

  // --------------------------------------------------------------------------
  // Table memory
  // --------------------------------------------------------------------------

  queue_row_t table_read_data;
  logic       table_write_enable;
  logic [6:0] table_write_address;
  queue_row_t table_write_data;

  sch_ram #(
    .DEPTH (128),
    .WIDTH ($bits(queue_row_t))
  ) u_table (
    .clk           (clk),
    .read_enable   (read_dequeue || read_enqueue),
    .read_address  (read_address),
    .read_data     (table_read_data),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    (table_write_data)
  );

  // --------------------------------------------------------------------------
  // Stage 1: row read back (read + 1)
  // --------------------------------------------------------------------------

  logic                 stage1_dequeue;
  logic                 stage1_enqueue;
  logic [6:0]           stage1_address;
  logic [ROW_WIDTH-1:0] stage1_new_row;
  logic [18:0]          stage1_new_lenflags;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_dequeue <= 1'b0;
      stage1_enqueue <= 1'b0;
    end else begin
      stage1_dequeue <= read_dequeue;
      stage1_enqueue <= read_enqueue;
    end
  end

  always_ff @(posedge clk) begin
    stage1_address      <= read_address;
    stage1_new_row      <= enqueue_row;
    stage1_new_lenflags <= enqueue_lenflags;
  end

  logic [14:0] count;
  logic        count_empty;
  logic        count_multiple;
  logic [1:0]  class_without;
  logic [1:0]  class_with;

  // Reload classes for a = 0 and a = 1, precomputed so that only the select
  // by the same-slot arrival lies after the stage 2 register.
  assign count          = table_read_data.enqueue_count - table_read_data.dequeue_count;
  assign count_empty    = count == 15'd0;
  assign count_multiple = count > 15'd1;
  assign class_without  = (count > 15'd3) ? 2'd3 : 2'(count - 15'd1);
  assign class_with     = (count > 15'd2) ? 2'd3 : 2'(count);

  // --------------------------------------------------------------------------
  // Stage 2: link access, reload and departure (read + 2)
  // --------------------------------------------------------------------------

  logic                 stage2_dequeue;
  logic                 stage2_enqueue;
  logic [6:0]           stage2_address;
  queue_row_t           stage2_row;
  logic                 stage2_empty;
  logic                 stage2_multiple;
  logic [1:0]           stage2_class_without;
  logic [1:0]           stage2_class_with;
  logic [ROW_WIDTH-1:0] stage2_new_row;
  logic [18:0]          stage2_new_lenflags;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_dequeue <= 1'b0;
      stage2_enqueue <= 1'b0;
    end else begin
      stage2_dequeue <= stage1_dequeue;
      stage2_enqueue <= stage1_enqueue;
    end
  end

  always_ff @(posedge clk) begin
    stage2_address       <= stage1_address;
    stage2_row           <= table_read_data;
    stage2_empty         <= count_empty;
    stage2_multiple      <= count_multiple;
    stage2_class_without <= class_without;
    stage2_class_with    <= class_with;
    stage2_new_row       <= stage1_new_row;
    stage2_new_lenflags  <= stage1_new_lenflags;
  end

  // Link read at the head, link write at the old tail
  assign link_read_enable  = stage2_dequeue && stage2_multiple;
  assign link_read_row     = stage2_row.head[ROW_WIDTH-1:0];
  assign link_write_enable = stage2_enqueue && !stage2_empty;
  assign link_write_row    = stage2_row.tail[ROW_WIDTH-1:0];
  assign link_write_data   = {stage2_new_row, stage2_new_lenflags};

  // Reload and departure
  logic same_queue;

  assign same_queue      = same_valid && same_output == stage2_address[4:0];
  assign reload_valid    = stage2_dequeue;
  assign reload_input    = {BANK_ID, stage2_address[6:5]};
  assign reload_output   = stage2_address[4:0];
  assign reload_class    = same_queue ? stage2_class_with : stage2_class_without;
  assign departure_valid = stage2_dequeue;
  assign departure_desc  = {reload_input, reload_output, GROUP, stage2_row.head, stage2_row.lenflags};

  // Updated row
  queue_row_t updated_row;

  always_comb begin
    updated_row = stage2_row;
    if (stage2_enqueue) begin
      updated_row.enqueue_count = stage2_row.enqueue_count + 15'd1;
      updated_row.tail          = 7'(stage2_new_row);
      if (stage2_empty) begin
        updated_row.head     = 7'(stage2_new_row);
        updated_row.lenflags = stage2_new_lenflags;
      end
    end else begin
      updated_row.dequeue_count = stage2_row.dequeue_count + 15'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: write-back (read + 3)
  // --------------------------------------------------------------------------

  logic       stage3_valid;
  logic       stage3_follow_link;
  logic [6:0] stage3_address;
  queue_row_t stage3_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_dequeue || stage2_enqueue;
    end
  end

  always_ff @(posedge clk) begin
    stage3_follow_link <= stage2_dequeue && stage2_multiple;
    stage3_address     <= stage2_address;
    stage3_row         <= updated_row;
  end

  // The successor's row and length come straight from the link memory output
  // to keep the dequeue write-back at read + 3.
  queue_row_t writeback_row;

  always_comb begin
    writeback_row = stage3_row;
    if (stage3_follow_link) begin
      writeback_row.head     = 7'(link_read_data[ROW_WIDTH+18:19]);
      writeback_row.lenflags = link_read_data[18:0];
    end
  end

  // Initialization sweep writes empty rows
  assign table_write_enable  = sweep_active || stage3_valid;
  assign table_write_address = sweep_active ? sweep_row : stage3_address;
  assign table_write_data    = sweep_active ? '0 : writeback_row;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The pipeline stages hold any value from a random start until the end of
  // the first reset cycle, so the checks wait for a reset to have passed.
  // Synthesis reads the checks as they stood at RTL freeze, so the netlist
  // is unchanged.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(sweep_active && stage3_valid))
        else $error("queue-table bank %0d: sweep and write-back in one cycle", BANK);
      assert (!(stage1_dequeue && count_empty))
        else $error("queue-table bank %0d: dequeue of empty row %0d", BANK, stage1_address);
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
      assert (!(sweep_active && stage3_valid))
        else $error("queue-table bank %0d: sweep and write-back in one cycle", BANK);
      assert (!(stage1_dequeue && count_empty))
        else $error("queue-table bank %0d: dequeue of empty row %0d", BANK, stage1_address);
    end
  end
`endif

endmodule
