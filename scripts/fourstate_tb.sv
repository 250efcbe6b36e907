// ----------------------------------------------------------------------------
// fourstate_tb.sv
// Unknown control outputs after reset, four-state RTL
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  localparam int CORE_RESET_CYCLES = 48;
  localparam int CTL_RESET_CYCLES  = 4;
  localparam int RESET_ACTS        = 3;
  localparam int READY_TIMEOUT     = 400;
  localparam int ACK_TIMEOUT       = 20;
  localparam int TRAFFIC_SLOTS     = 12;
  localparam int PRINT_LIMIT       = 20;

  logic         clk_core = 1'b0;
  logic         clk_ctl  = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ctl_n  = 1'b0;
  logic [3:0]   arr_valid = '0;
  logic [151:0] arr_desc = '0;
  logic         bus_in_valid = 1'b0;
  logic [511:0] bus_in_data = '0;
  logic [31:0]  xb_egress_ready = '1;
  logic         xb_slot_skip = 1'b0;
  logic         ctl_req = 1'b0;
  logic         ctl_we = 1'b0;
  logic [11:0]  ctl_addr = '0;
  logic [31:0]  ctl_wdata = '0;

  logic [31:0]  cr_credit;
  logic         cr_slot_start;
  logic         cr_ready;
  logic         bus_out_valid;
  logic [511:0] bus_out_data;
  logic         xb_cfg_valid;
  logic [31:0]  xb_cfg_en;
  logic [159:0] xb_cfg_sel;
  logic [3:0]   dep_valid;
  logic [151:0] dep_desc;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic [8:0]   scan_out;

  arrowroot_sch dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_ctl         (clk_ctl),
    .rst_ctl_n       (rst_ctl_n),
    .arr_valid       (arr_valid),
    .arr_desc        (arr_desc),
    .cr_credit       (cr_credit),
    .cr_slot_start   (cr_slot_start),
    .cr_ready        (cr_ready),
    .bus_in_valid    (bus_in_valid),
    .bus_in_data     (bus_in_data),
    .bus_out_valid   (bus_out_valid),
    .bus_out_data    (bus_out_data),
    .xb_cfg_valid    (xb_cfg_valid),
    .xb_cfg_en       (xb_cfg_en),
    .xb_cfg_sel      (xb_cfg_sel),
    .dep_valid       (dep_valid),
    .dep_desc        (dep_desc),
    .xb_egress_ready (xb_egress_ready),
    .xb_slot_skip    (xb_slot_skip),
    .ctl_req         (ctl_req),
    .ctl_we          (ctl_we),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_ack         (ctl_ack),
    .ctl_rdata       (ctl_rdata),
    .scan_en         (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The control clock starts off the core grid, since the two are
  // asynchronous.
  always #0.625 clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #5.0 clk_ctl = ~clk_ctl;
  end

  // --------------------------------------------------------------------------
  // Unknown-value monitors
  // --------------------------------------------------------------------------

  int core_edges_in_reset = 0;
  int ctl_edges_in_reset  = 0;
  int core_cycle = 0;
  int ctl_cycle  = 0;
  int failures   = 0;
  int core_checked = 0;
  int ctl_checked  = 0;

  function automatic void report_unknown(string clock, int cycle, string port, logic [159:0] value);
    failures++;
    if (failures <= PRINT_LIMIT) begin
      $display("FAIL %s cycle %0d: %s = %0h has unknown bits", clock, cycle, port, value);
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n && core_edges_in_reset < RESET_ACTS) begin
      core_edges_in_reset++;
    end
  end

  always @(posedge clk_ctl) begin
    ctl_cycle++;
    if (!rst_ctl_n && ctl_edges_in_reset < RESET_ACTS) begin
      ctl_edges_in_reset++;
    end
  end

  // Checking starts after the third edge in reset, which passes the two
  // synchronizer stages and loads the reset values. bus_out_data and
  // dep_desc have no reset and hold data only, so they are left out.
  always @(negedge clk_core) begin
    if (core_edges_in_reset == RESET_ACTS) begin
      core_checked++;
      if ($isunknown(cr_credit))     report_unknown("clk_core", core_cycle, "cr_credit", cr_credit);
      if ($isunknown(cr_slot_start)) report_unknown("clk_core", core_cycle, "cr_slot_start", cr_slot_start);
      if ($isunknown(cr_ready))      report_unknown("clk_core", core_cycle, "cr_ready", cr_ready);
      if ($isunknown(bus_out_valid)) report_unknown("clk_core", core_cycle, "bus_out_valid", bus_out_valid);
      if ($isunknown(xb_cfg_valid))  report_unknown("clk_core", core_cycle, "xb_cfg_valid", xb_cfg_valid);
      if ($isunknown(xb_cfg_en))     report_unknown("clk_core", core_cycle, "xb_cfg_en", xb_cfg_en);
      if ($isunknown(xb_cfg_sel))    report_unknown("clk_core", core_cycle, "xb_cfg_sel", xb_cfg_sel);
      if ($isunknown(dep_valid))     report_unknown("clk_core", core_cycle, "dep_valid", dep_valid);
    end
  end

  always @(negedge clk_ctl) begin
    if (ctl_edges_in_reset == RESET_ACTS) begin
      ctl_checked++;
      if ($isunknown(ctl_ack))   report_unknown("clk_ctl", ctl_cycle, "ctl_ack", ctl_ack);
      if ($isunknown(ctl_rdata)) report_unknown("clk_ctl", ctl_cycle, "ctl_rdata", ctl_rdata);
    end
  end

  // --------------------------------------------------------------------------
  // Activity counts
  // --------------------------------------------------------------------------

  int arrivals   = 0;
  int departures = 0;
  int credits    = 0;
  int bus_beats  = 0;
  int configurations = 0;

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      departures     += $countones(dep_valid);
      credits        += $countones(cr_credit);
      bus_beats      += bus_out_valid === 1'b1;
      configurations += xb_cfg_valid === 1'b1 && xb_cfg_en !== '0;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ctl_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge clk_ctl);
    ctl_req   = 1'b1;
    ctl_we    = write;
    ctl_addr  = address;
    ctl_wdata = data;
    waited = 0;
    while (ctl_ack !== 1'b1) begin
      @(negedge clk_ctl);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("FAIL no acknowledge of the access to 0x%03h", address);
        failures++;
        break;
      end
    end
    read_data = ctl_rdata;
    ctl_req   = 1'b0;
    waited = 0;
    while (ctl_ack !== 1'b0 && waited <= ACK_TIMEOUT) begin
      @(negedge clk_ctl);
      waited++;
    end
  endtask

  // One descriptor per lane in every slot cycle, input 8g+c to a rotating
  // output, with a cell-buffer row of its own for each slot.
  task automatic traffic(int slots);
    int slot;
    int cycle;
    do core_cycles(1); while (cr_slot_start !== 1'b1);
    for (slot = 0; slot < slots; slot++) begin
      for (cycle = 0; cycle < 8; cycle++) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [4:0] input_port;
          logic [4:0] output_port;
          logic [6:0] row;
          input_port  = 5'(8 * lane + cycle);
          output_port = 5'(input_port + slot);
          row         = 7'(16 * cycle + slot);
          arr_valid[lane] = 1'b1;
          arr_desc[38*lane +: 38] = {input_port, output_port, 2'(lane), row, 8'(slot), 11'(cycle)};
          arrivals++;
        end
        bus_in_valid = cycle[0];
        bus_in_data  = {16{$urandom}};
        xb_slot_skip = slot == 5 && cycle == 6;
        core_cycles(1);
      end
    end
    arr_valid    = '0;
    arr_desc     = '0;
    bus_in_valid = 1'b0;
    xb_slot_skip = 1'b0;
  endtask

  logic [31:0] read_data;
  int waited;

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.3 rst_core_n = 1'b1;
      end
      begin
        repeat (CTL_RESET_CYCLES) @(posedge clk_ctl);
        #2.0 rst_ctl_n = 1'b1;
      end
    join

    // Idle until ready
    waited = 0;
    while (cr_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      core_cycles(1);
      waited++;
    end
    if (cr_ready !== 1'b1) begin
      $display("FAIL cr_ready did not rise within %0d cycles of reset release", READY_TIMEOUT);
      failures++;
    end
    core_cycles(40);

    // Control accesses and traffic
    ctl_access(1'b0, 12'h000, '0, read_data);
    $display("ID read 0x%08h", read_data);
    traffic(TRAFFIC_SLOTS);
    ctl_access(1'b1, 12'h003, 32'hFFFF_FFFE, read_data);
    ctl_access(1'b0, 12'h008, '0, read_data);
    $display("ARRIVAL_COUNT read %0d", read_data);
    core_cycles(100);

    $display("cycles checked: clk_core %0d, clk_ctl %0d", core_checked, ctl_checked);
    $display("activity: %0d arrivals sent, %0d departures, %0d credits, %0d bus beats, %0d configurations",
             arrivals, departures, credits, bus_beats, configurations);
    if (departures == 0 || credits == 0 || bus_beats == 0 || configurations == 0) begin
      $display("FAIL the traffic did not reach every output group, so the check is incomplete");
      failures++;
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS: no unknown control output after reset");
    end else begin
      $display("FOURSTATE FAIL: %0d unknown samples or stimulus faults", failures);
    end
    $finish;
  end

endmodule
