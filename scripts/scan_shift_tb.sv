// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift-mode flush of every scan chain, gate level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, lengths and the peek task come from the chain order files
  `include "scan_chains.svh"

  localparam int WINDOW      = 20;
  localparam int EDGES       = LONGEST + WINDOW;
  localparam int PRINT_LIMIT = 6;

  logic       clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  arrowroot_sch dut (
    .clk_core        (clk),
    .rst_core_n      (1'b1),
    .clk_ctl         (clk),
    .rst_ctl_n       (1'b1),
    .arr_valid       (4'd0),
    .arr_desc        (152'd0),
    .cr_credit       (),
    .cr_slot_start   (),
    .cr_ready        (),
    .bus_in_valid    (1'b0),
    .bus_in_data     (512'd0),
    .bus_out_valid   (),
    .bus_out_data    (),
    .xb_cfg_valid    (),
    .xb_cfg_en       (),
    .xb_cfg_sel      (),
    .dep_valid       (),
    .dep_desc        (),
    .xb_egress_ready (32'd0),
    .xb_slot_skip    (1'b0),
    .ctl_req         (1'b0),
    .ctl_we          (1'b0),
    .ctl_addr        (12'd0),
    .ctl_wdata       (32'd0),
    .ctl_ack         (),
    .ctl_rdata       (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift sequences
  // --------------------------------------------------------------------------

  // Each chain gets its own phase of one 16-bit maximal-length sequence.
  // Any 17 consecutive bits of it differ from every other run of 17 and from
  // its complement, so two flip-flops in swapped positions disagree within
  // the peek window whatever the parity of their positions.
  logic [15:0] lfsr [CHAINS];
  logic        applied [CHAINS][EDGES + 1];

  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int output_errors [CHAINS];
  int order_errors  [CHAINS];
  int first_defined [CHAINS];
  int printed       [CHAINS];

  // Flip-flop at a position from 1 after the given number of edges. Every
  // SDFH stage inverts, and the flip-flops start unknown.
  function automatic logic expected_at(int chain, int position, int edges);
    if (edges - position + 1 < 1) begin
      return 1'bx;
    end
    return applied[chain][edges - position + 1] ^ position[0];
  endfunction

  function automatic void peek(int chain, int position, logic value, int edges);
    logic expected;
    expected = expected_at(chain, position, edges);
    if (value !== expected) begin
      order_errors[chain]++;
      if (printed[chain] < PRINT_LIMIT) begin
        printed[chain]++;
        $display("FAIL chain %0d position %0d after %0d edges: %b, expected %b",
                 chain, position, edges, value, expected);
      end
    end
  endfunction

  task automatic check_outputs(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      expected = expected_at(chain, chain_length(chain), edges);
      if (scan_out[chain] !== 1'bx && first_defined[chain] == 0) begin
        first_defined[chain] = edges;
      end
      if (scan_out[chain] !== expected) begin
        output_errors[chain]++;
        if (printed[chain] < PRINT_LIMIT) begin
          printed[chain]++;
          $display("FAIL scan_out[%0d] after %0d edges: %b, expected %b",
                   chain, edges, scan_out[chain], expected);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int failed_chains = 0;
  int flops = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
      output_errors[chain] = 0;
      order_errors[chain]  = 0;
      first_defined[chain] = 0;
      printed[chain]       = 0;
    end

    // The clock starts low so that the clock-gate latches open in shift mode
    // before the first edge.
    for (int edges = 1; edges <= EDGES; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_next(lfsr[chain]);
        applied[chain][edges] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      check_outputs(edges);
      if (edges > EDGES - WINDOW) begin
        peek_all(edges);
      end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    $display("chain  clock     length  first output  output errors  order errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %-8s  %6d  %12d  %13d  %12d", chain, chain_clock(chain), chain_length(chain),
               first_defined[chain], output_errors[chain], order_errors[chain]);
      flops += chain_length(chain);
      if (output_errors[chain] != 0 || order_errors[chain] != 0
          || first_defined[chain] != chain_length(chain)) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flip-flops, %0d edges", CHAINS, flops, EDGES);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
