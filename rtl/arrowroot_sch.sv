// ----------------------------------------------------------------------------
// arrowroot_sch.sv
// Crossbar scheduler and VOQ descriptor manager, top level
// ----------------------------------------------------------------------------

module arrowroot_sch #(
  parameter int LINK_DEPTH = 128
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ctl,
  input  logic         rst_ctl_n,

  input  logic [3:0]   arr_valid,
  input  logic [151:0] arr_desc,
  output logic [31:0]  cr_credit,
  output logic         cr_slot_start,
  output logic         cr_ready,

  input  logic         bus_in_valid,
  input  logic [511:0] bus_in_data,
  output logic         bus_out_valid,
  output logic [511:0] bus_out_data,

  output logic         xb_cfg_valid,
  output logic [31:0]  xb_cfg_en,
  output logic [159:0] xb_cfg_sel,
  output logic [3:0]   dep_valid,
  output logic [151:0] dep_desc,
  input  logic [31:0]  xb_egress_ready,
  input  logic         xb_slot_skip,

  input  logic         ctl_req,
  input  logic         ctl_we,
  input  logic [11:0]  ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int ROW_WIDTH = $clog2(LINK_DEPTH);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic ctl_reset;

  sch_reset_sync u_reset_core (
    .clk         (clk_core),
    .reset_n_pin (rst_core_n),
    .reset       (core_reset)
  );

  sch_reset_sync u_reset_ctl (
    .clk         (clk_ctl),
    .reset_n_pin (rst_ctl_n),
    .reset       (ctl_reset)
  );

  // Stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Slot control
  // --------------------------------------------------------------------------

  logic [2:0] slot_cycle;
  logic       slot_end;
  logic       grant_cycle;
  logic       first_iteration;
  logic       ready;
  logic       ready_set;
  logic       sweep_active;
  logic [6:0] sweep_row;

  sch_slot u_slot (
    .clk             (clk_core),
    .reset           (core_reset),
    .slot_cycle      (slot_cycle),
    .slot_end        (slot_end),
    .grant_cycle     (grant_cycle),
    .first_iteration (first_iteration),
    .ready           (ready),
    .ready_set       (ready_set),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row),
    .cr_slot_start   (cr_slot_start),
    .cr_ready        (cr_ready)
  );

  // --------------------------------------------------------------------------
  // Lane groups: arrivals, queue tables, links, departures
  // --------------------------------------------------------------------------

  logic [31:0]  input_full;
  logic [159:0] occupancy;

  logic [3:0]   increment_valid;
  logic [19:0]  increment_input;
  logic [19:0]  increment_output;

  logic [3:0]   decided_accept;
  logic [19:0]  decided_drop;
  logic [3:0]   credit_return_valid;
  logic [19:0]  credit_return_input;

  logic [3:0]   reload_valid;
  logic [19:0]  reload_input;
  logic [19:0]  reload_output;
  logic [7:0]   reload_class;

  logic [3:0]   departure_valid;
  logic [19:0]  departure_input;

  logic [31:0]  dequeue_valid;
  logic [159:0] dequeue_output;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic                 same_valid;
    logic [4:0]           same_output;
    logic                 enqueue_valid;
    logic [4:0]           enqueue_output;
    logic [ROW_WIDTH-1:0] enqueue_row;
    logic [18:0]          enqueue_lenflags;

    logic [1:0]                  link_read_enable;
    logic [2*ROW_WIDTH-1:0]      link_read_row;
    logic [ROW_WIDTH+18:0]       link_read_data;
    logic [1:0]                  link_write_enable;
    logic [2*ROW_WIDTH-1:0]      link_write_row;
    logic [2*(ROW_WIDTH+19)-1:0] link_write_data;

    logic [1:0]  bank_reload_valid;
    logic [9:0]  bank_reload_input;
    logic [9:0]  bank_reload_output;
    logic [3:0]  bank_reload_class;
    logic [1:0]  bank_departure_valid;
    logic [75:0] bank_departure_desc;

    sch_arrival #(
      .LANE       (lane),
      .LINK_DEPTH (LINK_DEPTH)
    ) u_arrival (
      .clk                 (clk_core),
      .reset               (core_reset),
      .arr_valid           (arr_valid[lane]),
      .arr_desc            (arr_desc[38*lane +: 38]),
      .slot_cycle          (slot_cycle),
      .ready               (ready),
      .input_full          (input_full[8*lane +: 8]),
      .increment_valid     (increment_valid[lane]),
      .increment_input     (increment_input[5*lane +: 5]),
      .increment_output    (increment_output[5*lane +: 5]),
      .decided_accept      (decided_accept[lane]),
      .decided_drop        (decided_drop[5*lane +: 5]),
      .credit_return_valid (credit_return_valid[lane]),
      .credit_return_input (credit_return_input[5*lane +: 5]),
      .same_valid          (same_valid),
      .same_output         (same_output),
      .enqueue_valid       (enqueue_valid),
      .enqueue_output      (enqueue_output),
      .enqueue_row         (enqueue_row),
      .enqueue_lenflags    (enqueue_lenflags)
    );

    for (genvar half = 0; half < 2; half++) begin : g_half
      sch_qtable #(
        .BANK       (2 * lane + half),
        .LINK_DEPTH (LINK_DEPTH)
      ) u_qtable (
        .clk               (clk_core),
        .reset             (core_reset),
        .slot_cycle        (slot_cycle),
        .sweep_active      (sweep_active),
        .sweep_row         (sweep_row),
        .enqueue_valid     (enqueue_valid),
        .enqueue_output    (enqueue_output),
        .enqueue_row       (enqueue_row),
        .enqueue_lenflags  (enqueue_lenflags),
        .dequeue_valid     (dequeue_valid[4*(2*lane+half) +: 4]),
        .dequeue_output    (dequeue_output[20*(2*lane+half) +: 20]),
        .same_valid        (same_valid),
        .same_output       (same_output),
        .link_read_enable  (link_read_enable[half]),
        .link_read_row     (link_read_row[ROW_WIDTH*half +: ROW_WIDTH]),
        .link_read_data    (link_read_data),
        .link_write_enable (link_write_enable[half]),
        .link_write_row    (link_write_row[ROW_WIDTH*half +: ROW_WIDTH]),
        .link_write_data   (link_write_data[(ROW_WIDTH+19)*half +: ROW_WIDTH+19]),
        .reload_valid      (bank_reload_valid[half]),
        .reload_input      (bank_reload_input[5*half +: 5]),
        .reload_output     (bank_reload_output[5*half +: 5]),
        .reload_class      (bank_reload_class[2*half +: 2]),
        .departure_valid   (bank_departure_valid[half]),
        .departure_desc    (bank_departure_desc[38*half +: 38])
      );
    end

    sch_link #(
      .LANE       (lane),
      .LINK_DEPTH (LINK_DEPTH)
    ) u_link (
      .clk          (clk_core),
      .read_enable  (link_read_enable),
      .read_row     (link_read_row),
      .read_data    (link_read_data),
      .write_enable (link_write_enable),
      .write_row    (link_write_row),
      .write_data   (link_write_data)
    );

    // Link bank checks. The enables come from queue-table stages that hold
    // any value from a random start until the end of the first reset cycle,
    // so the checks wait for a reset to have passed.
`ifndef SYNTHESIS
    logic link_reset_seen = 1'b0;

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        link_reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (link_reset_seen && !core_reset) begin
        assert (link_read_enable !== 2'b11)
          else $error("link bank %0d: two reads in one cycle", lane);
        assert (link_write_enable !== 2'b11)
          else $error("link bank %0d: two writes in one cycle", lane);
      end
    end
`endif

    sch_depart #(
      .LANE (lane)
    ) u_depart (
      .clk                  (clk_core),
      .reset                (core_reset),
      .scan_en              (scan_en),
      .bank_reload_valid    (bank_reload_valid),
      .bank_reload_input    (bank_reload_input),
      .bank_reload_output   (bank_reload_output),
      .bank_reload_class    (bank_reload_class),
      .bank_departure_valid (bank_departure_valid),
      .bank_departure_desc  (bank_departure_desc),
      .reload_valid         (reload_valid[lane]),
      .reload_input         (reload_input[5*lane +: 5]),
      .reload_output        (reload_output[5*lane +: 5]),
      .reload_class         (reload_class[2*lane +: 2]),
      .departure_valid      (departure_valid[lane]),
      .departure_input      (departure_input[5*lane +: 5]),
      .dep_valid            (dep_valid[lane]),
      .dep_desc             (dep_desc[38*lane +: 38])
    );
  end

  // --------------------------------------------------------------------------
  // Credits and occupancy
  // --------------------------------------------------------------------------

  sch_credit #(
    .LINK_DEPTH (LINK_DEPTH)
  ) u_credit (
    .clk                 (clk_core),
    .reset               (core_reset),
    .ready_set           (ready_set),
    .increment_valid     (increment_valid),
    .increment_input     (increment_input),
    .departure_valid     (departure_valid),
    .departure_input     (departure_input),
    .credit_return_valid (credit_return_valid),
    .credit_return_input (credit_return_input),
    .input_full          (input_full),
    .occupancy           (occupancy),
    .cr_credit           (cr_credit)
  );

  // --------------------------------------------------------------------------
  // Requests and matching
  // --------------------------------------------------------------------------

  logic [31:0]   input_enable;
  logic [31:0]   output_enable;
  logic [1023:0] snapshot;
  logic [31:0]   final_valid;
  logic [159:0]  final_output;
  logic          skip;
  logic          skip_event;

  sch_request u_request (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .slot_end         (slot_end),
    .increment_valid  (increment_valid),
    .increment_input  (increment_input),
    .increment_output (increment_output),
    .reload_valid     (reload_valid),
    .reload_input     (reload_input),
    .reload_output    (reload_output),
    .reload_class     (reload_class),
    .final_valid      (final_valid),
    .final_output     (final_output),
    .skip             (skip),
    .dequeue_valid    (dequeue_valid),
    .dequeue_output   (dequeue_output),
    .snapshot         (snapshot)
  );

  sch_match u_match (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .slot_end        (slot_end),
    .grant_cycle     (grant_cycle),
    .first_iteration (first_iteration),
    .ready           (ready),
    .snapshot        (snapshot),
    .input_enable    (input_enable),
    .output_enable   (output_enable),
    .xb_egress_ready (xb_egress_ready),
    .xb_slot_skip    (xb_slot_skip),
    .final_valid     (final_valid),
    .final_output    (final_output),
    .skip            (skip),
    .skip_event      (skip_event),
    .dequeue_valid   (dequeue_valid),
    .dequeue_output  (dequeue_output),
    .xb_cfg_valid    (xb_cfg_valid),
    .xb_cfg_en       (xb_cfg_en),
    .xb_cfg_sel      (xb_cfg_sel)
  );

  // --------------------------------------------------------------------------
  // Pass-through bus
  // --------------------------------------------------------------------------

  logic         bus_mid_valid;
  logic [511:0] bus_mid_data;

  sch_bus_stage u_bus_stage1 (
    .clk       (clk_core),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (bus_in_valid),
    .in_data   (bus_in_data),
    .out_valid (bus_mid_valid),
    .out_data  (bus_mid_data)
  );

  sch_bus_stage u_bus_stage2 (
    .clk       (clk_core),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (bus_mid_valid),
    .in_data   (bus_mid_data),
    .out_valid (bus_out_valid),
    .out_data  (bus_out_data)
  );

  // --------------------------------------------------------------------------
  // Control port and registers
  // --------------------------------------------------------------------------

  logic        ctl_request;
  logic        ctl_write;
  logic [11:0] ctl_address;
  logic [31:0] ctl_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;

  sch_ctl_port u_ctl_port (
    .clk              (clk_ctl),
    .reset            (ctl_reset),
    .ctl_req          (ctl_req),
    .ctl_we           (ctl_we),
    .ctl_addr         (ctl_addr),
    .ctl_wdata        (ctl_wdata),
    .ctl_ack          (ctl_ack),
    .ctl_rdata        (ctl_rdata),
    .request          (ctl_request),
    .write            (ctl_write),
    .address          (ctl_address),
    .write_data       (ctl_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  sch_regs #(
    .LINK_DEPTH (LINK_DEPTH)
  ) u_regs (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .request          (ctl_request),
    .write            (ctl_write),
    .address          (ctl_address),
    .write_data       (ctl_write_data),
    .acknowledge      (core_acknowledge),
    .read_data        (core_read_data),
    .ready            (ready),
    .sweep_active     (sweep_active),
    .decided_accept   (decided_accept),
    .decided_drop     (decided_drop),
    .dep_valid        (dep_valid),
    .skip_event       (skip_event),
    .occupancy        (occupancy),
    .input_enable     (input_enable),
    .output_enable    (output_enable)
  );

endmodule
