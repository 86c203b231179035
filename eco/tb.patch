--- a/tb/talca_ve_tb.sv
+++ b/tb/talca_ve_tb.sv
@@ -23,6 +23,7 @@
   localparam logic [3:0] KIND_WRITE  = 4'd2;
   localparam logic [3:0] KIND_READ   = 4'd3;
   localparam logic [3:0] KIND_READY  = 4'd4;
+  localparam logic [3:0] KIND_RESET  = 4'd5;
   localparam logic [3:0] KIND_END    = 4'd15;
 
   localparam logic [11:0] ADDR_CTRL    = 12'h000;
@@ -34,6 +35,9 @@
 
   localparam logic [31:0] ID_VALUE    = 32'h5456_0008;
   localparam logic [31:0] GATES_RESET = 32'h0000_00FF;
+  localparam logic [31:0] CTRL_RESET  = 32'h0000_0002;
+
+  localparam string CASE_FOLDER = "tests/cases/eco/";
 
   // The fit start follows the arrival of the batch's last sample by 17 cycles.
   localparam int  FIT_START_DELAY = 17;
@@ -162,6 +166,14 @@
   bit          result_held;
   logic [63:0] held_data;
 
+  // A core reset event ends a part of the case. The next part counts its
+  // cycles from its own cycle 0, and its results follow in the same list.
+  int      reset_count;
+  int      resets_done;
+  int      part_end;
+  bit      part_reset_pending;
+  event    part_reset_requested;
+
   function automatic int event_cycle(input int index);
     return int'(stimulus[index][95:64]);
   endfunction
@@ -178,6 +190,13 @@
     return expected[index][63:0];
   endfunction
 
+  function automatic int next_reset_cycle(input int from);
+    for (int index = from; index < stimulus_count; index++)
+      if (event_kind(index) == KIND_RESET)
+        return event_cycle(index);
+    return 32'h7FFF_FFFF;
+  endfunction
+
   // ==========================================================================
   //  Batch tracker for the fit figure
   // ==========================================================================
@@ -250,6 +269,22 @@
         void'(pending_data.pop_front());
       end
 
+      // A core reset clears the registers and counters
+      if (kind == KIND_RESET) begin
+        gates_config = 256;
+        batch_config = 256;
+        enable = 0;
+        pending_cycle.delete();
+        pending_addr.delete();
+        pending_data.delete();
+        have_taken = 0;
+        in_shot = 0;
+        batch_open = 0;
+        last_config_write = -1_000_000;
+        expected_drops = 0;
+        continue;
+      end
+
       if (kind == KIND_WRITE) begin
         if (addr[11:2] == ADDR_DROPPED[11:2])
           drops_known = 0;
@@ -404,7 +439,7 @@
     smp_i     = 10'($urandom);
     smp_q     = 10'($urandom);
     res_ready = 1'b1;
-    if (!playing || cycle < 0 || !rst_n)
+    if (!playing || cycle < 0 || !rst_n || part_reset_pending)
       return;
 
     while (stimulus_index < stimulus_count && event_cycle(stimulus_index) <= cycle) begin
@@ -435,12 +470,25 @@
           ready_pattern_set = 1'b1;
           ready_pattern     = data;
         end
+        KIND_RESET: begin
+          if (res_valid !== 1'b0)
+            fail($sformatf("%s: a result is waiting at the core reset in cycle %0d",
+                           case_name, cycle));
+          part_reset_pending = 1'b1;
+          resets_done++;
+          ready_pattern_set = 1'b0;
+          ->part_reset_requested;
+        end
         KIND_END: ;
         default:
           fail($sformatf("%s: stimulus event %0d has unknown kind %0d",
                          case_name, stimulus_index, kind));
       endcase
       stimulus_index++;
+      if (part_reset_pending) begin
+        part_end = next_reset_cycle(stimulus_index);
+        return;
+      end
     end
 
     // Host ready pattern
@@ -513,7 +561,7 @@
       end
     end
     if (expected_index < expected_count && !handshake
-        && expected_cycle(expected_index) == cycle)
+        && expected_cycle(expected_index) == cycle && cycle < part_end)
       fail($sformatf("%s: result %0d expected in cycle %0d is missing: expected %h",
                      case_name, expected_index, cycle, expected_word(expected_index)));
 
@@ -521,7 +569,7 @@
     held_data   = res_data;
 
     // End of the case
-    if (cycle >= end_cycle) begin
+    if (cycle >= end_cycle && resets_done == reset_count) begin
       if (expected_index != expected_count)
         fail($sformatf("%s: %0d of %0d results taken by the end cycle %0d",
                        case_name, expected_index, expected_count, end_cycle));
@@ -792,6 +840,15 @@
     release_resets(core, bridge);
   endtask
 
+  // Core reset within a case, between two of its parts
+  initial begin : part_resets
+    forever begin
+      @(part_reset_requested);
+      pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
+      part_reset_pending = 1'b0;
+    end
+  end
+
   task automatic check_reset_outputs(input bit core, input bit bridge);
     if (core && res_valid !== 1'b0)
       fail("res_valid is not low at once after rst_n is asserted");
@@ -804,8 +861,9 @@
   // ==========================================================================
 
   task automatic load_case(input string name);
-    string stimulus_file = {"tests/cases/", name, ".stim"};
-    string expected_file = {"tests/cases/", name, ".exp"};
+    string stimulus_file = {CASE_FOLDER, name, ".stim"};
+    string expected_file = {CASE_FOLDER, name, ".exp"};
+    int    part_cycles = 0;
 
     case_name   = name;
     stimulus[0] = '0;
@@ -838,8 +896,17 @@
       expected_count = 0;
     end
 
+    reset_count = 0;
+    for (int index = 0; index < stimulus_count; index++) begin
+      if (event_kind(index) == KIND_RESET) begin
+        reset_count++;
+        part_cycles += event_cycle(index) + 1;
+      end
+    end
+
     track_batches();
-    deadline = $realtime + (real'(end_cycle) + 50_000.0) * clk_period + 2_000_000.0;
+    deadline = $realtime + (real'(part_cycles + end_cycle) + 50_000.0 * (reset_count + 1)) * clk_period
+               + 2_000_000.0;
   endtask
 
   // Plays a loaded case from cycle 0. The caller releases rst_n; the player
@@ -857,6 +924,9 @@
     last_gate         = -1;
     set_idle_cycle    = -1_000_000;
     batch_search      = 0;
+    resets_done       = 0;
+    part_reset_pending = 1'b0;
+    part_end          = next_reset_cycle(0);
     case_done         = 1'b0;
     playing           = 1'b1;
     wait (case_done);
@@ -901,6 +971,22 @@
   //  Test sequences
   // ==========================================================================
 
+  // CTRL holds IMPROVE beside ENABLE. A core reset sets IMPROVE, presetn
+  // alone leaves it, and the write of 1 that base software makes clears it.
+  task automatic check_control();
+    apb_check(ADDR_CTRL, CTRL_RESET);
+    apb_push(1'b1, ADDR_CTRL, 32'h0000_0001, 1'b0, 1'b1);
+    apb_check(ADDR_CTRL, 32'h0000_0001);
+    pulse_resets(1'b0, 1'b1, RESET_MINIMUM);
+    apb_check(ADDR_CTRL, 32'h0000_0001);
+    apb_push(1'b1, ADDR_CTRL, 32'hFFFF_FFFC, 1'b0, 1'b1);
+    apb_check(ADDR_CTRL, 32'h0000_0000);
+    apb_push(1'b1, ADDR_CTRL, 32'h0000_0003, 1'b0, 1'b1);
+    apb_check(ADDR_CTRL, 32'h0000_0003);
+    pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
+    apb_check(ADDR_CTRL, CTRL_RESET);
+  endtask
+
   task automatic test_workload();
     logic [31:0] dropped;
     load_case("workload");
@@ -1135,6 +1221,10 @@
     checks_enabled     = 1'b0;
     apb_checks_enabled = 1'b0;
     apb_pending        = 0;
+    reset_count        = 0;
+    resets_done        = 0;
+    part_end           = 32'h7FFF_FFFF;
+    part_reset_pending = 1'b0;
     expect_quiet       = 1'b0;
     playing            = 1'b0;
     case_done          = 1'b0;
@@ -1194,6 +1284,7 @@
     release_resets(1'b1, 1'b1);
     checks_enabled     = 1'b1;
     apb_checks_enabled = 1'b1;
+    check_control();
 
     case (test_name)
       "workload":            test_workload();
