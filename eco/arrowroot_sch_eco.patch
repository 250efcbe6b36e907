# ----------------------------------------------------------------------------
# arrowroot_sch_eco.patch
# ECO revision: held pointers and configuration on a skip
# ----------------------------------------------------------------------------

--- a/rtl/sch_match.sv
+++ b/rtl/sch_match.sv
@@ -67,11 +67,11 @@
 
   assign stage_load = second_grant;
 
-  // Each load is a single term. A skip reaches the configuration through
-  // its data, so holding pointers and configuration on a skip only edits
-  // these two lines.
-  assign pointer_load       = slot_end;
-  assign configuration_load = slot_end;
+  // A skip holds the pointers and the configuration. The configuration's
+  // own skip clear below is kept although it can no longer act, so that the
+  // routed netlist changes only in these two enable terms.
+  assign pointer_load       = slot_end & ~skip;
+  assign configuration_load = slot_end & ~skip;
 
   // --------------------------------------------------------------------------
   // State shared by the grant columns and accept rows
--- a/tb/arrowroot_sch_tb.sv
+++ b/tb/arrowroot_sch_tb.sv
@@ -587,10 +587,11 @@
       if (dep_known[g])
         compare($sformatf("dep_desc[lane %0d]", g), 512'(dep_desc[38 * g +: 38]), 512'(model_dep_desc[38 * g +: 38]));
 
-    // Connections: nonempty VOQ, egress ready at the end of the slot before
+    // Connections: nonempty VOQ, egress ready at the end of the slot before.
+    // A configuration held through a skip is checked against the held one.
     if (xb_cfg_valid) begin
       for (int y = 0; y < 32; y++) begin
-        if (xb_cfg_en[y]) begin
+        if (xb_cfg_en[y] && !u_model.skip_sampled) begin
           selected = xb_cfg_sel[5 * y +: 5];
           expect_true(allowed_match[selected][y],
                       $sformatf("connection of input %0d to output %0d for an empty VOQ", selected, y));
@@ -1489,6 +1490,7 @@
     skip_percent = 0;
     wait_ready();
     read_counters();
+    skip_cases_eco();
   endtask
 
   // --------------------------------------------------------------------------
@@ -1661,6 +1663,9 @@
     script[0].push_back(1);
     script[1].push_back(0);
     script[1].push_back(0);
+    // VOQ(0,0) departs once the pointers hold, so input 0 keeps it filled
+    for (int n = 0; n < 40; n++)
+      script[0].push_back(n % 2);
     traffic_mode = PERMUTATION;
     step(8 * 8);
     while (card_cycle != 0)
@@ -1678,9 +1683,11 @@
     watched_input      = 0;
     watched_output     = 0;
     watched_departures = 0;
+    service_start();
     step(8 * 16);
-    expect_true(watched_departures == 0,
-                $sformatf("F1: VOQ(0,0) departed %0d times under the skip pattern", watched_departures));
+    service_stop();
+    expect_true(watched_departures >= 5,
+                $sformatf("F1: VOQ(0,0) departed %0d times in five skip patterns", watched_departures));
     expect_true(seen_skipped_match - skips >= 5, "F1: VOQ(0,0) was not matched in the skipped slots");
     send_mask    = '1;
     egress_block = '0;
@@ -1811,6 +1818,8 @@
     drain();
   endtask
 
+`include "arrowroot_sch_tb_eco.svh"
+
   // ==========================================================================
   // Verdict
   // ==========================================================================
--- /dev/null
+++ b/tb/arrowroot_sch_tb_eco.svh
@@ -0,0 +1,302 @@
+// ----------------------------------------------------------------------------
+// arrowroot_sch_tb_eco.svh
+// Skip checks and cases of the ECO revision
+// ----------------------------------------------------------------------------
+
+  // ==========================================================================
+  // Held configuration, departures and service after a skip
+  // ==========================================================================
+
+  logic         skip_pin;
+  logic [1:0]   skip_history;
+  logic         held_known;
+  logic [31:0]  held_en;
+  logic [159:0] held_sel;
+  int           held_reissues;
+
+  // Service bound of the F1 pattern, in counted slots
+  localparam int SERVICE_SLOTS = 2;
+
+  logic         service_on;
+  logic         service_known;
+  logic [31:0]  service_request [32];
+  logic [31:0]  service_inputs;
+  logic [31:0]  service_outputs;
+  int           service_wait [32][32];
+  int           service_wait_max;
+
+  initial begin
+    skip_pin         = 1'b0;
+    skip_history     = '0;
+    held_known       = 1'b0;
+    held_en          = '0;
+    held_sel         = '0;
+    held_reissues    = 0;
+    service_on       = 1'b0;
+    service_known    = 1'b0;
+    service_inputs   = '0;
+    service_outputs  = '0;
+    service_wait_max = 0;
+    for (int i = 0; i < 32; i++) begin
+      service_request[i] = '0;
+      for (int j = 0; j < 32; j++)
+        service_wait[i][j] = 0;
+    end
+  end
+
+  always begin
+    @(posedge clk_core);
+    #(period_ns * 0.75);
+    check_skip_eco();
+  end
+
+  task automatic check_skip_eco();
+    if (!core_defined)
+      return;
+    if (core_in_reset) begin
+      skip_pin      = 1'b0;
+      skip_history  = '0;
+      held_known    = 1'b0;
+      service_known = 1'b0;
+      return;
+    end
+
+    if (model_slot == 3'd6)
+      skip_pin = xb_slot_skip;
+
+    if (model_slot == 3'd0) begin
+
+      // Configuration of a skipped slot's successor
+      if (held_known && skip_pin) begin
+        expect_true(xb_cfg_en == held_en && xb_cfg_sel == held_sel,
+                    $sformatf("configuration after a skip is 0x%0h, the held one 0x%0h", xb_cfg_en, held_en));
+        expect_true(xb_cfg_valid || !cr_ready, "held configuration issued without xb_cfg_valid");
+        if (xb_cfg_en != '0)
+          held_reissues++;
+      end
+
+      // Service of the slot that just ended
+      if (service_on && service_known && !skip_pin) begin
+        for (int i = 0; i < 32; i++) begin
+          for (int j = 0; j < 32; j++) begin
+            if (service_request[i][j] && service_inputs[i] && service_outputs[j]) begin
+              if (xb_cfg_en[j] && xb_cfg_sel[5 * j +: 5] == 5'(i)) begin
+                service_wait[i][j] = 0;
+              end else begin
+                service_wait[i][j]++;
+                if (service_wait[i][j] > service_wait_max)
+                  service_wait_max = service_wait[i][j];
+                expect_true(service_wait[i][j] < SERVICE_SLOTS,
+                            $sformatf("VOQ(%0d,%0d) not served in %0d slots", i, j, service_wait[i][j]));
+              end
+            end
+          end
+        end
+      end
+
+      // Slot-start state of the new slot
+      for (int i = 0; i < 32; i++) begin
+        service_request[i] = u_model.snapshot[i];
+        for (int j = 0; j < 32; j++)
+          if (!service_request[i][j])
+            service_wait[i][j] = 0;
+      end
+      service_inputs  = u_model.input_free;
+      service_outputs = u_model.output_free;
+      service_known   = 1'b1;
+
+      skip_history = {skip_history[0], skip_pin};
+      held_en      = xb_cfg_en;
+      held_sel     = xb_cfg_sel;
+      held_known   = 1'b1;
+    end
+
+    // Input 8g + c departs in cycle c + 3 of its dequeue slot, which for
+    // c >= 5 falls in the next slot
+    for (int g = 0; g < 4; g++)
+      if (dep_valid[g] && (model_slot >= 3'd3 ? skip_history[0] : skip_history[1]))
+        fail($sformatf("departure on lane %0d in the dequeue slot of a skipped matching", g));
+  endtask
+
+  task automatic service_start();
+    for (int i = 0; i < 32; i++)
+      for (int j = 0; j < 32; j++)
+        service_wait[i][j] = 0;
+    service_wait_max = 0;
+    service_on       = 1'b1;
+  endtask
+
+  task automatic service_stop();
+    service_on = 1'b0;
+    $display("service: longest wait %0d slots", service_wait_max);
+  endtask
+
+  // ==========================================================================
+  // Skip cases
+  // ==========================================================================
+
+  // One VOQ per input of a group (c <= 5, or c >= 6) with the given number
+  // of cells. The first cells of the group are sent in one slot, so its VOQs
+  // are matched in the same slots. The skips start at the given match.
+  task automatic held_case(int late, int cells, int skips, int first_skipped, int offset);
+    int   reissues;
+    int   reissues_expected;
+    int   slot;
+    int   output_port;
+    int   connected  [32];
+    int   departed   [32];
+    int   first_slot [32];
+    logic waiting;
+
+    reissues          = held_reissues;
+    reissues_expected = first_skipped > 1 ? skips : 0;
+    while (card_cycle != 7)
+      step();
+    for (int i = 0; i < 32; i++) begin
+      connected[i]  = 0;
+      departed[i]   = 0;
+      first_slot[i] = -1;
+      if ((i % 8 >= 6) == late) begin
+        for (int n = 0; n < cells; n++)
+          script[i].push_back((i + offset) % 32);
+      end
+    end
+    do begin
+      step();
+      waiting = 1'b0;
+      for (int i = 0; i < 32; i++)
+        if (script[i].size() == cells)
+          waiting = 1'b1;
+    end while (waiting);
+
+    // Match k of the first cells falls at skip sample k + 1 from here
+    skip_plan.push_back(1'b0);
+    repeat (first_skipped - 1)
+      skip_plan.push_back(1'b0);
+    repeat (skips)
+      skip_plan.push_back(1'b1);
+    skip_plan.push_back(1'b0);
+    slot = 0;
+    repeat (8 * (cells + skips + 4)) begin
+      step();
+      if (xb_cfg_valid) begin
+        slot++;
+        for (int i = 0; i < 32; i++) begin
+          output_port = (i + offset) % 32;
+          if ((i % 8 >= 6) == late && xb_cfg_en[output_port]
+              && xb_cfg_sel[5 * output_port +: 5] == 5'(i)) begin
+            connected[i]++;
+            if (first_slot[i] < 0)
+              first_slot[i] = slot;
+          end
+        end
+      end
+      for (int g = 0; g < 4; g++)
+        if (dep_valid[g])
+          departed[dep_desc[38 * g + 33 +: 5]]++;
+    end
+    drain();
+
+    // A held configuration repeats the last match, and the skipped match
+    // is made again in the slot after the last skip
+    for (int i = 0; i < 32; i++) begin
+      if ((i % 8 >= 6) == late) begin
+        expect_true(connected[i] == cells + reissues_expected,
+                    $sformatf("VOQ(%0d,%0d) connected %0d times for %0d cells and %0d skips from match %0d",
+                              i, (i + offset) % 32, connected[i], cells, skips, first_skipped));
+        expect_true(departed[i] == cells,
+                    $sformatf("input %0d departed %0d times for %0d cells", i, departed[i], cells));
+        expect_true(first_slot[i] == first_slot[late ? 6 : 0],
+                    $sformatf("VOQ(%0d,%0d) first connected in slot %0d, VOQ(%0d,%0d) in slot %0d",
+                              i, (i + offset) % 32, first_slot[i], late ? 6 : 0,
+                              ((late ? 6 : 0) + offset) % 32, first_slot[late ? 6 : 0]));
+      end
+    end
+    expect_true(held_reissues - reissues == reissues_expected,
+                $sformatf("%0d held configurations reissued, expected %0d", held_reissues - reissues, reissues_expected));
+  endtask
+
+  // Skips in every slot from a core reset through the second ready slot,
+  // while every input sends one cell with its first initial credit
+  task automatic first_ready_case(int offset);
+    int slot;
+    int output_port;
+    int connected      [32];
+    int connected_slot [32];
+
+    skip_percent = 100;
+    core_reset(48);
+    for (int i = 0; i < 32; i++) begin
+      connected[i]      = 0;
+      connected_slot[i] = -1;
+      script[i].push_back((i + offset) % 32);
+    end
+    wait_ready();
+    skip_plan.push_back(1'b1);
+    skip_plan.push_back(1'b1);
+    skip_percent = 0;
+
+    slot = 1;
+    repeat (8 * 5) begin
+      step();
+      if (xb_cfg_valid) begin
+        slot++;
+        for (int i = 0; i < 32; i++) begin
+          output_port = (i + offset) % 32;
+          if (xb_cfg_en[output_port] && xb_cfg_sel[5 * output_port +: 5] == 5'(i)) begin
+            connected[i]++;
+            connected_slot[i] = slot;
+          end
+        end
+      end
+    end
+    drain();
+
+    // Cells with c <= 5 are matched in ready slot 2, which is skipped, and
+    // again in slot 3. Those with c >= 6 join the snapshot one slot later.
+    for (int i = 0; i < 32; i++)
+      expect_true(connected[i] == 1 && connected_slot[i] == 4,
+                  $sformatf("VOQ(%0d,%0d) connected %0d times, last in ready slot %0d, not once in slot 4",
+                            i, (i + offset) % 32, connected[i], connected_slot[i]));
+  endtask
+
+  // A skip of a full configuration and a core reset whose first cycle is
+  // the given number of cycles after the skip sample
+  task automatic reset_case(int distance, int shift);
+    start_permutation(1, shift);
+    step(8 * 6);
+    while (card_cycle != 7)
+      step();
+    skip_plan.push_back(1'b1);
+    step(5 + distance);
+    rst_core_n = 1'b0;
+    step(48);
+    rst_core_n = 1'b1;
+    while (core_in_reset)
+      step();
+    expect_true(xb_cfg_en == '0, $sformatf("configuration 0x%0h kept through a core reset", xb_cfg_en));
+    wait_ready();
+    step(8 * 4);
+    drain();
+  endtask
+
+  task automatic skip_cases_eco();
+    int reissues;
+
+    // Held configurations on one-, two- and three-cell VOQs
+    reissues = held_reissues;
+    for (int skips = 1; skips <= 3; skips++)
+      for (int cells = 1; cells <= 3; cells++)
+        for (int first = 1; first <= cells; first++)
+          for (int late = 0; late <= 1; late++)
+            held_case(late, cells, skips, first, 5 * skips + 7 * cells + 3 * first + late);
+    $display("skip: %0d held configurations with connections reissued", held_reissues - reissues);
+
+    // The first ready slot skipped
+    first_ready_case(9);
+    first_ready_case(22);
+
+    // A skip and the start of a core reset
+    for (int distance = -1; distance <= 9; distance++)
+      reset_case(distance, distance + 12);
+  endtask
--- a/tb/sch_ref_model.sv
+++ b/tb/sch_ref_model.sv
@@ -604,9 +604,9 @@
           if (accept_valid[x])
             seen_fourth_iteration++;
 
-        // Pointers move from the first iteration alone
+        // Pointers move from the first iteration alone, and not on a skip
         for (int y = 0; y < 32; y++) begin
-          if (first_grant_valid[y]) begin
+          if (first_grant_valid[y] && !skip_sampled) begin
             i = first_grant_input[y];
             if (first_accept_valid[i] && first_accept_output[i] == 5'(y))
               grant_pointer[y] = 5'(i + 1);
@@ -615,13 +615,15 @@
           end
         end
         for (int x = 0; x < 32; x++)
-          if (first_accept_valid[x])
+          if (first_accept_valid[x] && !skip_sampled)
             accept_pointer[x] = first_accept_output[x] + 5'd1;
 
-        // Configuration register and dequeue list
-        config_en = '0;
-        for (int y = 0; y < 32; y++)
-          config_sel[y] = '0;
+        // Configuration register, held on a skip, and dequeue list
+        if (!skip_sampled) begin
+          config_en = '0;
+          for (int y = 0; y < 32; y++)
+            config_sel[y] = '0;
+        end
         for (int x = 0; x < 32; x++) begin
           list_valid[x]  = final_valid[x] && !skip_sampled;
           list_output[x] = final_output[x];
