--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -21,6 +21,7 @@
 
     // Front end and fit engine
     output logic        cfg_enable,
+    output logic        cfg_improve,
     output logic [7:0]  cfg_gates_m1,
     output logic [11:0] cfg_batch_m1,
     input  logic        early_pulse,
@@ -69,6 +70,7 @@
     logic                 write_batch;
     logic [COUNTERS-1:0]  write_counter;
     logic [CTRL_BITS-1:0] ctrl_q;
+    logic                 improve_q;
     logic [7:0]           gates_q;
     logic [11:0]          batch_q;
     logic                 gates_clk;
@@ -147,6 +149,15 @@
         end
     end
 
+    // CTRL.IMPROVE, a register of its own so that ctrl_q keeps its name
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            improve_q <= 1'b1;
+        end else if (write_ctrl) begin
+            improve_q <= req_wdata[1];
+        end
+    end
+
     // GATES
     clock_gate u_gates_gate (
         .clk         (clk),
@@ -180,6 +191,7 @@
     end
 
     assign cfg_enable   = ctrl_q[0];
+    assign cfg_improve  = improve_q;
     assign cfg_gates_m1 = gates_q;
     assign cfg_batch_m1 = batch_q;
 
@@ -225,7 +237,7 @@
 
     always_comb begin
         case (req_addr)
-            ADDR_CTRL:    read_data = 32'(ctrl_q);
+            ADDR_CTRL:    read_data = {30'd0, improve_q, ctrl_q};
             ADDR_GATES:   read_data = 32'(gates_q);
             ADDR_BATCH:   read_data = 32'(batch_q);
             ADDR_STATUS:  read_data = {29'd0, batch_open, fit_set, fit_busy};
--- a/rtl/fit_convert.sv
+++ b/rtl/fit_convert.sv
@@ -12,6 +12,8 @@
     input  logic [31:0] operand_a,
     input  logic [31:0] operand_b,
     input  logic        halve,
+    input  logic        improve,
+    input  logic        improved,
     input  logic        flag_at_issue,
     output logic [31:0] result,
     output logic        less
@@ -194,7 +196,7 @@
         kind1_q <= kind1;
         negative1_q <= negative1;
         increment1_q <= increment1;
-        less1_q <= operation == OP_CMP && compare_less;
+        less1_q <= operation == OP_CMP && (halve && improve ? improved : compare_less);
     end
 
     always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/fit_damping.sv
+++ b/rtl/fit_damping.sv
@@ -7,11 +7,13 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        test_mode,
+    input  logic        improve,
     input  logic        decide,
     input  logic        write_enable,
     input  logic [6:0]  write_code,
     input  logic [31:0] write_data,
     (* keep *) output logic accept,
+    output logic        improved,
     output logic        accept_flag,
     output logic [31:0] saved_a,
     output logic [31:0] saved_b,
@@ -76,7 +78,46 @@
         end
     end
 
-    assign accept = borrow_generate[5][31];
+    (* keep *) logic lower_cost;
+
+    assign lower_cost = borrow_generate[5][31];
+
+    // Improvement rule: TCOST + 2^13 < SCOST, the sign of
+    // SCOST - TCOST - 1 - 2^13 in 34 bits, so nothing wraps. A carry-save
+    // layer takes in the constant and a prefix tree like the one above
+    // forms the carry, because a ripple compare here missed the loop.
+    localparam logic [31:0] RULE_OFFSET = 32'hFFFF_E000;
+
+    logic [31:0] rule_sum;
+    logic [32:0] rule_carry;
+    logic [31:0] rule_generate [6];
+    logic [31:0] rule_propagate [6];
+
+    assign rule_sum = saved_cost_q ^ ~trial_cost_q ^ RULE_OFFSET;
+    assign rule_carry = {(saved_cost_q & ~trial_cost_q) | ((saved_cost_q | ~trial_cost_q) & RULE_OFFSET), 1'b0};
+
+    assign rule_generate[0] = rule_sum & rule_carry[31:0];
+    assign rule_propagate[0] = rule_sum ^ rule_carry[31:0];
+
+    for (genvar level = 0; level < 5; level++) begin : g_rule
+        for (genvar i = 0; i < 32; i++) begin : g_bit
+            if (i >= (1 << level)) begin : g_combine
+                assign rule_generate[level + 1][i] = rule_generate[level][i]
+                    | (rule_propagate[level][i] & rule_generate[level][i - (1 << level)]);
+                assign rule_propagate[level + 1][i] = rule_propagate[level][i]
+                    & rule_propagate[level][i - (1 << level)];
+            end
+            else begin : g_pass
+                assign rule_generate[level + 1][i] = rule_generate[level][i];
+                assign rule_propagate[level + 1][i] = rule_propagate[level][i];
+            end
+        end
+    end
+
+    assign improved = rule_carry[32] & rule_generate[5][31];
+
+    // The enable selects last, so the base decision keeps its depth
+    assign accept = improve ? improved : lower_cost;
 
     // ========================================================================
     // Damping update
--- a/rtl/fit_engine.sv
+++ b/rtl/fit_engine.sv
@@ -9,6 +9,7 @@
     input  logic                    clk,
     input  logic                    rst_n,
     input  logic                    test_mode,
+    input  logic                    improve,
     input  logic                    fit_start,
     input  logic [8:0]              fit_gates,
     output logic                    fit_busy,
@@ -137,6 +138,7 @@
 
     logic        accept;
     logic        accept_flag;
+    logic        improved;
     logic [31:0] saved_a;
     logic [31:0] saved_b;
     logic [31:0] saved_w;
@@ -151,11 +153,13 @@
         .clk          (clk),
         .rst_n        (rst_n),
         .test_mode    (test_mode),
+        .improve      (improve),
         .decide       (decide),
         .write_enable (write_enable),
         .write_code   (write_code),
         .write_data   (write_data),
         .accept       (accept),
+        .improved     (improved),
         .accept_flag  (accept_flag),
         .saved_a      (saved_a),
         .saved_b      (saved_b),
@@ -285,6 +289,8 @@
         .operand_a     (operand_a),
         .operand_b     (operand_b),
         .halve         (halve0_q),
+        .improve       (improve),
+        .improved      (improved),
         .flag_at_issue (flag0_q),
         .result        (helper_result),
         .less          (helper_less)
--- a/rtl/fit_program_rom.sv
+++ b/rtl/fit_program_rom.sv
@@ -650,7 +650,7 @@
             13'd635:   word = 48'hd00000000002;
             13'd636:   word = 48'h1ca2d00a0000;
             13'd637:   word = 48'hd00000000004;
-            13'd638:   word = 48'h401972000000;
+            13'd638:   word = 48'h401972000001;
             13'd639:   word = 48'hd00000000004;
             13'd640:   word = 48'h506401800000;
             13'd641:   word = 48'h508582000000;
--- a/rtl/talca_ve.sv
+++ b/rtl/talca_ve.sv
@@ -59,6 +59,7 @@
     // ------------------------------------------------------------------------
 
     logic        cfg_enable;
+    logic        cfg_improve;
     logic [7:0]  cfg_gates_m1;
     logic [11:0] cfg_batch_m1;
     logic        early_pulse;
@@ -116,6 +117,7 @@
         .ack_rdata     (acknowledge_rdata),
         .ack_error     (acknowledge_error),
         .cfg_enable    (cfg_enable),
+        .cfg_improve   (cfg_improve),
         .cfg_gates_m1  (cfg_gates_m1),
         .cfg_batch_m1  (cfg_batch_m1),
         .early_pulse   (early_pulse),
@@ -276,6 +278,7 @@
         .clk         (clk),
         .rst_n       (core_rst_n),
         .test_mode   (test_mode),
+        .improve     (cfg_improve),
         .fit_start   (fit_start),
         .fit_gates   (fit_gates),
         .fit_busy    (fit_busy),
