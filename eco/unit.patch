--- a/tb/unit/eco_unit.mk
+++ b/tb/unit/eco_unit.mk
@@ -0,0 +1,28 @@
+# ----------------------------------------------------------------------------
+# eco_unit.mk
+# Unit testbench of the improvement rule under Verilator
+# ----------------------------------------------------------------------------
+
+ROOT        ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
+UNIT_BUILD  ?= $(ROOT)/build/eco_unit
+CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
+VERILATOR   ?= verilator
+SEED        ?= 1
+
+RTL  := $(ROOT)/rtl
+UNIT := $(ROOT)/tb/unit
+
+VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
+                   -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v
+
+fit_damping_eco_tb_FILES := $(RTL)/fit_damping.sv $(RTL)/fit_convert.sv $(RTL)/clock_gate.sv
+
+.PHONY: eco-unit fit_damping_eco_tb
+
+eco-unit: fit_damping_eco_tb
+
+fit_damping_eco_tb:
+	mkdir -p $(UNIT_BUILD)
+	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $@ -Mdir $(UNIT_BUILD)/$@ \
+	    $(UNIT)/$@.sv $($@_FILES) > $(UNIT_BUILD)/$@_build.log
+	$(UNIT_BUILD)/$@/V$@ +seed=$(SEED)
--- a/tb/unit/fit_damping_eco_tb.sv
+++ b/tb/unit/fit_damping_eco_tb.sv
@@ -0,0 +1,736 @@
+// ----------------------------------------------------------------------------
+// fit_damping_eco_tb.sv
+// Improvement rule of the damping unit and cost compare
+// ----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module fit_damping_eco_tb;
+
+    localparam logic [6:0] CODE_TA     = 7'd96;
+    localparam logic [6:0] CODE_TB     = 7'd97;
+    localparam logic [6:0] CODE_TW     = 7'd98;
+    localparam logic [6:0] CODE_LAMBDA = 7'd99;
+    localparam logic [6:0] CODE_SCOST  = 7'd100;
+    localparam logic [6:0] CODE_TCOST  = 7'd101;
+    localparam logic [6:0] CODE_SA     = 7'd102;
+    localparam logic [6:0] CODE_SB     = 7'd103;
+    localparam logic [6:0] CODE_SW     = 7'd104;
+
+    localparam logic [3:0]  OP_CMP          = 4'd4;
+    localparam logic [3:0]  OP_ABS          = 4'd11;
+    localparam int          COMPARE_LATENCY = 3;
+    localparam longint      RULE_MARGIN     = 64'd8192;
+    localparam logic [31:0] ONE             = 32'h3F80_0000;
+    localparam logic [31:0] ONE_AND_HALF    = 32'h3FC0_0000;
+    localparam logic [31:0] BELOW_TWO       = 32'h3FFF_FFFF;
+    localparam logic [31:0] SMALLEST_NORMAL = 32'h0080_0000;
+    localparam logic [31:0] LARGEST_FINITE  = 32'h7F7F_FFFF;
+    localparam logic [31:0] INFINITY        = 32'h7F80_0000;
+    localparam logic [31:0] CANONICAL_NAN   = 32'h7FC0_0000;
+
+    logic        clk;
+    logic        rst_n;
+    logic        improve;
+    logic        decide;
+    logic        write_enable;
+    logic [6:0]  write_code;
+    logic [31:0] write_data;
+    logic        accept;
+    logic        improved;
+    logic        accept_flag;
+    logic [31:0] saved_a;
+    logic [31:0] saved_b;
+    logic [31:0] saved_w;
+    logic [31:0] trial_a;
+    logic [31:0] trial_b;
+    logic [31:0] trial_w;
+    logic [31:0] lambda;
+    logic [31:0] saved_cost;
+    logic [31:0] trial_cost;
+
+    logic        start;
+    logic [3:0]  operation;
+    logic [31:0] operand_a;
+    logic [31:0] operand_b;
+    logic        halve;
+    logic [31:0] helper_result;
+    logic        less;
+
+    fit_damping u_damping (
+        .clk          (clk),
+        .rst_n        (rst_n),
+        .test_mode    (1'b0),
+        .improve      (improve),
+        .decide       (decide),
+        .write_enable (write_enable),
+        .write_code   (write_code),
+        .write_data   (write_data),
+        .accept       (accept),
+        .improved     (improved),
+        .accept_flag  (accept_flag),
+        .saved_a      (saved_a),
+        .saved_b      (saved_b),
+        .saved_w      (saved_w),
+        .trial_a      (trial_a),
+        .trial_b      (trial_b),
+        .trial_w      (trial_w),
+        .lambda       (lambda),
+        .saved_cost   (saved_cost),
+        .trial_cost   (trial_cost)
+    );
+
+    // The compare reads TCOST and SCOST on its operands, as the program's
+    // cmp.rule does, and takes the rule's decision from the damping unit.
+    fit_convert u_convert (
+        .clk           (clk),
+        .rst_n         (rst_n),
+        .test_mode     (1'b0),
+        .start         (start),
+        .operation     (operation),
+        .operand_a     (operand_a),
+        .operand_b     (operand_b),
+        .halve         (halve),
+        .improve       (improve),
+        .improved      (improved),
+        .flag_at_issue (1'b0),
+        .result        (helper_result),
+        .less          (less)
+    );
+
+    initial clk = 1'b0;
+    always #5 clk = ~clk;
+
+    // ========================================================================
+    // Reference
+    // ========================================================================
+
+    // Decisions on the encodings as 33-bit unsigned values
+    function automatic bit rule_accepts(input logic [31:0] trial, input logic [31:0] saved);
+        return longint'(saved) - longint'(trial) > RULE_MARGIN;
+    endfunction
+
+    function automatic bit lower_accepts(input logic [31:0] trial, input logic [31:0] saved);
+        return longint'(trial) < longint'(saved);
+    endfunction
+
+    function automatic bit decision(input bit rule, input logic [31:0] trial, input logic [31:0] saved);
+        return rule ? rule_accepts(trial, saved) : lower_accepts(trial, saved);
+    endfunction
+
+    // IEEE order with zeros and subnormals taken as zero. The encoding is
+    // widened to double by hand, because shortreal is simulated as real.
+    function automatic real flushed(input logic [31:0] value);
+        logic [10:0] exponent;
+
+        if (value[30:23] == 8'd0)
+            return 0.0;
+        if (value[30:23] == 8'hFF)
+            return value[31] ? -1.0e300 * 1.0e300 : 1.0e300 * 1.0e300;
+        exponent = 11'(value[30:23]) + 11'd896;
+        return $bitstoreal({value[31], exponent, value[22:0], 29'd0});
+    endfunction
+
+    function automatic bit is_nan(input logic [31:0] value);
+        return value[30:23] == 8'hFF && value[22:0] != 23'd0;
+    endfunction
+
+    function automatic bit ieee_less(input logic [31:0] a, input logic [31:0] b);
+        if (is_nan(a) || is_nan(b))
+            return 1'b0;
+        return flushed(a) < flushed(b);
+    endfunction
+
+    function automatic logic [7:0] lowered_exponent(input logic [7:0] exponent);
+        return int'(exponent) - 3 < 87 ? 8'd87 : exponent - 8'd3;
+    endfunction
+
+    function automatic logic [7:0] raised_exponent(input logic [7:0] exponent);
+        return int'(exponent) + 2 > 147 ? 8'd147 : 8'(int'(exponent) + 2);
+    endfunction
+
+    // Register state
+    logic [31:0] model_trial_a;
+    logic [31:0] model_trial_b;
+    logic [31:0] model_trial_w;
+    logic [31:0] model_trial_cost;
+    logic [31:0] model_saved_a;
+    logic [31:0] model_saved_b;
+    logic [31:0] model_saved_w;
+    logic [31:0] model_saved_cost;
+    logic [31:0] model_lambda;
+    logic        model_accept_flag;
+
+    // Compare results in flight, by the cycle in which less shows them
+    bit          less_due [COMPARE_LATENCY + 1];
+    logic        less_expected [COMPARE_LATENCY + 1];
+    string       less_label [COMPARE_LATENCY + 1];
+
+    int          cycle;
+    int          errors;
+    int          decisions;
+    int          compares;
+    int          rule_only_rejects;
+    int          rule_accepts_seen;
+    int          lower_accepts_seen;
+    int          rule_flag_differs;
+    int          improve_changes;
+    bit          last_decision_rule;
+    bit          last_decision_valid;
+    string       step_label;
+
+    task automatic fail(input string message);
+        errors++;
+        if (errors <= 30)
+            $display("fit_damping_eco_tb: ERROR in cycle %0d (%s): %s", cycle, step_label, message);
+    endtask
+
+    task automatic expect_word(input string name, input logic [31:0] seen, input logic [31:0] wanted);
+        if (seen !== wanted)
+            fail($sformatf("%s is %08h, expected %08h", name, seen, wanted));
+    endtask
+
+    // ========================================================================
+    // One clock cycle
+    // ========================================================================
+
+    task automatic idle_inputs();
+        decide       = 1'b0;
+        write_enable = 1'b0;
+        write_code   = 7'd127;
+        write_data   = 32'($urandom);
+        start        = 1'b0;
+        operation    = OP_ABS;
+        operand_a    = 32'($urandom);
+        operand_b    = 32'($urandom);
+        halve        = 1'b0;
+    endtask
+
+    // Inputs are driven after the falling edge. The decision nets are checked
+    // just before the rising edge, the registers after the next falling edge.
+    task automatic clock_cycle();
+        bit          accept_now;
+        bit          rule_now;
+        int          slot;
+        logic [7:0]  exponent;
+        logic [31:0] trial_a_before;
+        logic [31:0] trial_b_before;
+        logic [31:0] trial_w_before;
+        logic [31:0] trial_cost_before;
+
+        #4;
+        rule_now   = rule_accepts(model_trial_cost, model_saved_cost);
+        accept_now = decision(improve, model_trial_cost, model_saved_cost);
+        if (improved !== rule_now)
+            fail($sformatf("improved %b for T %08h S %08h, expected %b",
+                           improved, model_trial_cost, model_saved_cost, rule_now));
+        if (accept !== accept_now)
+            fail($sformatf("accept %b for T %08h S %08h improve %b, expected %b",
+                           accept, model_trial_cost, model_saved_cost, improve, accept_now));
+
+        // Compare of this cycle shows three cycles later
+        slot = (cycle + COMPARE_LATENCY) % (COMPARE_LATENCY + 1);
+        if (start && operation == OP_CMP) begin
+            less_due[slot]      = 1'b1;
+            less_expected[slot] = halve && improve ? rule_accepts(model_trial_cost, model_saved_cost)
+                                                   : ieee_less(operand_a, operand_b);
+            less_label[slot]    = step_label;
+            compares++;
+            if (halve && improve && rule_accepts(model_trial_cost, model_saved_cost)
+                    != ieee_less(operand_a, operand_b))
+                rule_flag_differs++;
+        end
+        else if (start) begin
+            less_due[slot]      = 1'b1;
+            less_expected[slot] = 1'b0;
+            less_label[slot]    = step_label;
+        end
+
+        if (decide) begin
+            decisions++;
+            if (last_decision_valid && last_decision_rule != improve)
+                improve_changes++;
+            last_decision_valid = 1'b1;
+            last_decision_rule  = improve;
+            if (improve && accept_now)
+                rule_accepts_seen++;
+            if (!improve && accept_now)
+                lower_accepts_seen++;
+            if (improve && !accept_now && lower_accepts(model_trial_cost, model_saved_cost))
+                rule_only_rejects++;
+        end
+
+        @(posedge clk);
+
+        // Register update, from the values before the edge
+        trial_a_before    = model_trial_a;
+        trial_b_before    = model_trial_b;
+        trial_w_before    = model_trial_w;
+        trial_cost_before = model_trial_cost;
+        if (write_enable && write_code == CODE_TA)
+            model_trial_a = write_data;
+        if (write_enable && write_code == CODE_TB)
+            model_trial_b = write_data;
+        if (write_enable && write_code == CODE_TW)
+            model_trial_w = write_data;
+        if (write_enable && write_code == CODE_TCOST)
+            model_trial_cost = write_data;
+        if (decide && accept_now) begin
+            model_saved_a    = trial_a_before;
+            model_saved_b    = trial_b_before;
+            model_saved_w    = trial_w_before;
+            model_saved_cost = trial_cost_before;
+        end
+        if (write_enable && write_code == CODE_SA)
+            model_saved_a = write_data;
+        if (write_enable && write_code == CODE_SB)
+            model_saved_b = write_data;
+        if (write_enable && write_code == CODE_SW)
+            model_saved_w = write_data;
+        if (write_enable && write_code == CODE_SCOST)
+            model_saved_cost = write_data;
+        if (decide) begin
+            exponent = model_lambda[30:23];
+            model_lambda[30:23] = accept_now ? lowered_exponent(exponent) : raised_exponent(exponent);
+            model_accept_flag = accept_now;
+        end
+        if (write_enable && write_code == CODE_LAMBDA)
+            model_lambda = write_data;
+
+        @(negedge clk);
+        cycle++;
+        expect_word("TA", trial_a, model_trial_a);
+        expect_word("TB", trial_b, model_trial_b);
+        expect_word("TW", trial_w, model_trial_w);
+        expect_word("TCOST", trial_cost, model_trial_cost);
+        expect_word("SA", saved_a, model_saved_a);
+        expect_word("SB", saved_b, model_saved_b);
+        expect_word("SW", saved_w, model_saved_w);
+        expect_word("SCOST", saved_cost, model_saved_cost);
+        expect_word("LAMBDA", lambda, model_lambda);
+        if (accept_flag !== model_accept_flag)
+            fail($sformatf("ACCF %b, expected %b", accept_flag, model_accept_flag));
+
+        slot = cycle % (COMPARE_LATENCY + 1);
+        if (less_due[slot]) begin
+            if (less !== less_expected[slot])
+                fail($sformatf("compare flag %b, expected %b (issued at %s)",
+                               less, less_expected[slot], less_label[slot]));
+            less_due[slot] = 1'b0;
+        end
+
+        idle_inputs();
+    endtask
+
+    // ========================================================================
+    // Steps
+    // ========================================================================
+
+    task automatic load(input logic [6:0] code, input logic [31:0] data);
+        write_enable = 1'b1;
+        write_code   = code;
+        write_data   = data;
+        clock_cycle();
+    endtask
+
+    function automatic logic [31:0] power_of_two(input int exponent);
+        return {1'b0, 8'(exponent), 23'd0};
+    endfunction
+
+    // First contents, written before any check because nothing resets them
+    task automatic preload();
+        logic [6:0] codes [9] = '{CODE_TA, CODE_TB, CODE_TW, CODE_TCOST, CODE_SA, CODE_SB, CODE_SW,
+                                  CODE_SCOST, CODE_LAMBDA};
+        logic [31:0] values [9];
+
+        step_label = "first contents";
+        for (int index = 0; index < 9; index++) begin
+            values[index] = index == 8 ? power_of_two(127) : 32'($urandom);
+            write_enable  = 1'b1;
+            write_code    = codes[index];
+            write_data    = values[index];
+            @(negedge clk);
+        end
+        idle_inputs();
+        {model_trial_a, model_trial_b, model_trial_w, model_trial_cost} = {values[0], values[1], values[2], values[3]};
+        {model_saved_a, model_saved_b, model_saved_w, model_saved_cost} = {values[4], values[5], values[6], values[7]};
+        model_lambda = values[8];
+        @(negedge clk);
+    endtask
+
+    // Fresh parameters, both costs and LAMBDA
+    task automatic load_point(input logic [31:0] trial, input logic [31:0] saved, input int exponent);
+        logic [6:0]  codes [9] = '{CODE_TA, CODE_TB, CODE_TW, CODE_SA, CODE_SB, CODE_SW,
+                                   CODE_LAMBDA, CODE_SCOST, CODE_TCOST};
+        logic [31:0] data;
+
+        for (int index = 0; index < 9; index++) begin
+            case (codes[index])
+                CODE_LAMBDA: data = power_of_two(exponent);
+                CODE_SCOST:  data = saved;
+                CODE_TCOST:  data = trial;
+                default:     data = 32'($urandom);
+            endcase
+            load(codes[index], data);
+        end
+    endtask
+
+    // A decision with the cost compare issued in the same cycle
+    task automatic decide_now(input bit rule);
+        decide    = 1'b1;
+        improve   = rule;
+        start     = 1'b1;
+        operation = OP_CMP;
+        operand_a = model_trial_cost;
+        operand_b = model_saved_cost;
+        halve     = 1'b1;
+        clock_cycle();
+    endtask
+
+    // One point of the rule, decided with the rule on and off. The expected
+    // outcomes are written out from the rule's table, and the reference in
+    // clock_cycle checks the registers and the compare flag.
+    task automatic check_point(input string name, input logic [31:0] saved, input logic [31:0] trial,
+                               input bit rule_expected, input bit lower_expected);
+        logic [31:0] trial_a_loaded;
+        logic [31:0] saved_a_loaded;
+        int          exponent;
+
+        for (int rule = 1; rule >= 0; rule--) begin
+            step_label = $sformatf("%s, S %08h T %08h improve %0d", name, saved, trial, rule);
+            exponent = $urandom_range(90, 145);
+            load_point(trial, saved, exponent);
+            trial_a_loaded = trial_a;
+            saved_a_loaded = saved_a;
+            if (rule_accepts(trial, saved) != rule_expected || lower_accepts(trial, saved) != lower_expected)
+                fail("reference disagrees with the written outcome");
+
+            decide_now(rule[0]);
+            if (accept_flag !== (rule != 0 ? rule_expected : lower_expected))
+                fail($sformatf("ACCF %b, the rule's table gives %b", accept_flag,
+                               rule != 0 ? rule_expected : lower_expected));
+            if (accept_flag === 1'b1 && (saved_cost !== trial || saved_a !== trial_a_loaded))
+                fail("accepted trial not saved");
+            if (accept_flag === 1'b0 && (saved_cost !== saved || saved_a !== saved_a_loaded))
+                fail("rejected trial changed the saved registers");
+            if (int'(lambda[30:23]) != (accept_flag === 1'b1 ? exponent - 3 : exponent + 2))
+                fail($sformatf("LAMBDA exponent %0d from %0d", lambda[30:23], exponent));
+
+            // Compare flag of the same point
+            improve = ~improve;
+            repeat (COMPARE_LATENCY - 1) clock_cycle();
+            improve = rule[0];
+            if (rule != 0 && less !== rule_expected)
+                fail($sformatf("compare flag %b, the rule's table gives %b", less, rule_expected));
+        end
+    endtask
+
+    // LAMBDA at its floor and ceiling under the rule
+    task automatic check_lambda(input int exponent, input bit accepted, input int wanted);
+        step_label = $sformatf("LAMBDA 2^%0d, %s", exponent - 127, accepted ? "accepted" : "rejected");
+        load_point(accepted ? ONE - 32'h2001 : ONE - 32'h2000, ONE, exponent);
+        decide_now(1'b1);
+        if (int'(lambda[30:23]) != wanted)
+            fail($sformatf("LAMBDA exponent %0d, expected %0d", lambda[30:23], wanted));
+    endtask
+
+    // Costs near one another, so that both outcomes of both rules occur
+    function automatic logic [31:0] random_cost(input logic [31:0] saved);
+        int choice = $urandom_range(0, 99);
+        if (choice < 35)
+            return saved - 32'(8192) + 32'($urandom_range(0, 6)) - 32'd3;
+        if (choice < 60)
+            return saved - 32'($urandom_range(0, 20000));
+        if (choice < 70)
+            return saved + 32'($urandom_range(0, 3));
+        if (choice < 75)
+            return INFINITY;
+        if (choice < 78)
+            return CANONICAL_NAN;
+        if (choice < 83)
+            return 32'($urandom_range(0, 20000));
+        return {1'b0, 31'($urandom)};
+    endfunction
+
+    function automatic logic [31:0] random_saved();
+        int choice = $urandom_range(0, 99);
+        if (choice < 8)
+            return CANONICAL_NAN;
+        if (choice < 14)
+            return 32'($urandom_range(0, 16400));
+        if (choice < 18)
+            return SMALLEST_NORMAL;
+        if (choice < 20)
+            return 32'hFFFF_FFFF - 32'($urandom_range(0, 9000));
+        return {1'b0, 31'($urandom)};
+    endfunction
+
+    // Random traffic: writes, decisions with the rule switched at random,
+    // compares, and trial writes in the cycle of a decision
+    task automatic random_traffic(input int cycles);
+        int choice;
+        logic [6:0] saved_codes [5] = '{CODE_SA, CODE_SB, CODE_SW, CODE_SCOST, CODE_LAMBDA};
+        logic [6:0] trial_codes [4] = '{CODE_TA, CODE_TB, CODE_TW, CODE_TCOST};
+
+        step_label = "random traffic";
+        for (int index = 0; index < cycles; index++) begin
+            if ($urandom_range(0, 99) < 30)
+                improve = ~improve;
+            decide = $urandom_range(0, 99) < 40;
+            choice = $urandom_range(0, 99);
+            if (choice < 30) begin
+                write_enable = 1'b1;
+                write_code   = CODE_TCOST;
+                write_data   = random_cost(model_saved_cost);
+            end
+            else if (choice < 45) begin
+                write_enable = 1'b1;
+                write_code   = trial_codes[$urandom_range(0, 2)];
+                write_data   = 32'($urandom);
+            end
+            else if (choice < 55 && !decide) begin
+                write_enable = 1'b1;
+                write_code   = CODE_SCOST;
+                write_data   = random_saved();
+            end
+            else if (choice < 65 && !decide) begin
+                write_enable = 1'b1;
+                write_code   = saved_codes[$urandom_range(0, 4)];
+                write_data   = write_code == CODE_LAMBDA ? power_of_two($urandom_range(80, 150))
+                                                        : 32'($urandom);
+            end
+            else if (choice < 70) begin
+                write_enable = 1'b1;
+                write_code   = 7'($urandom_range(0, 95));
+                write_data   = 32'($urandom);
+            end
+            else if (choice < 73) begin
+                write_enable = 1'b0;
+                write_code   = CODE_TCOST;
+                write_data   = 32'($urandom);
+            end
+            if ($urandom_range(0, 99) < 35) begin
+                start     = 1'b1;
+                operation = $urandom_range(0, 99) < 85 ? OP_CMP : OP_ABS;
+                operand_a = model_trial_cost;
+                operand_b = model_saved_cost;
+                halve     = $urandom_range(0, 99) < 75;
+            end
+            clock_cycle();
+        end
+    endtask
+
+    // ========================================================================
+    // Points of the rule
+    // ========================================================================
+
+    // Saved and trial costs with the outcomes that the rule's table gives,
+    // with the rule on and off
+    string       point_names [$];
+    logic [31:0] point_saved [$];
+    logic [31:0] point_trial [$];
+    bit          point_rule [$];
+    bit          point_lower [$];
+
+    int          lambda_start [$];
+    bit          lambda_accepted [$];
+    int          lambda_wanted [$];
+
+    function automatic void add_point(input string name, input logic [31:0] saved, input logic [31:0] trial,
+                                      input bit rule_expected, input bit lower_expected);
+        point_names.push_back(name);
+        point_saved.push_back(saved);
+        point_trial.push_back(trial);
+        point_rule.push_back(rule_expected);
+        point_lower.push_back(lower_expected);
+    endfunction
+
+    function automatic void add_lambda(input int exponent, input bit accepted, input int wanted);
+        lambda_start.push_back(exponent);
+        lambda_accepted.push_back(accepted);
+        lambda_wanted.push_back(wanted);
+    endfunction
+
+    function automatic void make_points();
+        // Edges of the rule within a binade
+        add_point("S = 1.0, T = S - 2^13", ONE, ONE - 32'h2000, 0, 1);
+        add_point("S = 1.0, T = S - 2^13 - 1", ONE, ONE - 32'h2001, 1, 1);
+        add_point("S = 1.5, T = S - 2^13", ONE_AND_HALF, ONE_AND_HALF - 32'h2000, 0, 1);
+        add_point("S = 1.5, T = S - 2^13 - 1", ONE_AND_HALF, ONE_AND_HALF - 32'h2001, 1, 1);
+        add_point("S below 2.0, T = S - 2^13", BELOW_TWO, BELOW_TWO - 32'h2000, 0, 1);
+        add_point("S below 2.0, T = S - 2^13 - 1", BELOW_TWO, BELOW_TWO - 32'h2001, 1, 1);
+        add_point("S = 1.0, T = 0x3F7F_F000", ONE, 32'h3F7F_F000, 0, 1);
+        add_point("S = 1.0, T = 0x3F7F_F800", ONE, 32'h3F7F_F800, 0, 1);
+        add_point("S = 1.0, T = S - 1", ONE, ONE - 32'd1, 0, 1);
+        add_point("S = 1.0, T = S", ONE, ONE, 0, 0);
+        add_point("S = 1.0, T = S + 1", ONE, ONE + 32'd1, 0, 0);
+
+        // Smallest saved costs
+        add_point("S = 0, T = 0", 32'd0, 32'd0, 0, 0);
+        add_point("S = 0, T = 1.0", 32'd0, ONE, 0, 0);
+        add_point("S = 2^13, T = 0", 32'h2000, 32'd0, 0, 1);
+        add_point("S = 2^13, T = 2^13 - 1", 32'h2000, 32'h1FFF, 0, 1);
+        add_point("S = 2^13 + 1, T = 0", 32'h2001, 32'd0, 1, 1);
+        add_point("S = 2^13 + 1, T = 1", 32'h2001, 32'd1, 0, 1);
+        add_point("S = 0x0080_0000, T = 0", SMALLEST_NORMAL, 32'd0, 1, 1);
+        add_point("S = 0x0080_0000, T = S - 2^13 - 1", SMALLEST_NORMAL, 32'h007F_DFFF, 1, 1);
+        add_point("S = 0x0080_0000, T = S - 2^13", SMALLEST_NORMAL, 32'h007F_E000, 0, 1);
+        add_point("S = 0x0080_0000, T = S", SMALLEST_NORMAL, SMALLEST_NORMAL, 0, 0);
+
+        // Non-finite trials against finite saved costs
+        add_point("S = 1.0, T = +inf", ONE, INFINITY, 0, 0);
+        add_point("S = 1.0, T = NaN", ONE, CANONICAL_NAN, 0, 0);
+        add_point("S = 0, T = +inf", 32'd0, INFINITY, 0, 0);
+        add_point("S = 0x0080_0000, T = NaN", SMALLEST_NORMAL, CANONICAL_NAN, 0, 0);
+        add_point("S largest finite, T = +inf", LARGEST_FINITE, INFINITY, 0, 0);
+        add_point("S largest finite, T = NaN", LARGEST_FINITE, CANONICAL_NAN, 0, 0);
+        add_point("S largest finite, T = 0x7F80_0001", LARGEST_FINITE, 32'h7F80_0001, 0, 0);
+
+        // Canonical NaN saved cost
+        add_point("S = NaN, T = 0x7FBF_DFFF", CANONICAL_NAN, 32'h7FBF_DFFF, 1, 1);
+        add_point("S = NaN, T = 0x7FBF_E000", CANONICAL_NAN, 32'h7FBF_E000, 0, 1);
+        add_point("S = NaN, T = +inf", CANONICAL_NAN, INFINITY, 1, 1);
+        add_point("S = NaN, T = 1.0", CANONICAL_NAN, ONE, 1, 1);
+        add_point("S = NaN, T = NaN", CANONICAL_NAN, CANONICAL_NAN, 0, 0);
+
+        // The sum must not wrap in 32 bits
+        add_point("S = 2^13, T = 0xFFFF_F000", 32'h2000, 32'hFFFF_F000, 0, 0);
+        add_point("S = 1.0, T = 0xFFFF_E000", ONE, 32'hFFFF_E000, 0, 0);
+        add_point("S = 0xFFFF_FFFF, T = S - 2^13", 32'hFFFF_FFFF, 32'hFFFF_DFFF, 0, 1);
+        add_point("S = 0xFFFF_FFFF, T = S - 2^13 - 1", 32'hFFFF_FFFF, 32'hFFFF_DFFE, 1, 1);
+
+        // LAMBDA floor and ceiling
+        add_lambda(91, 1, 88);
+        add_lambda(90, 1, 87);
+        add_lambda(89, 1, 87);
+        add_lambda(87, 1, 87);
+        add_lambda(144, 0, 146);
+        add_lambda(145, 0, 147);
+        add_lambda(146, 0, 147);
+        add_lambda(147, 0, 147);
+    endfunction
+
+    // ========================================================================
+    // Sequence
+    // ========================================================================
+
+    initial begin
+        logic [31:0] first_trial;
+        int          seed;
+
+        if (!$value$plusargs("seed=%d", seed))
+            seed = 1;
+        void'($urandom(seed));
+
+        errors              = 0;
+        decisions           = 0;
+        compares            = 0;
+        rule_only_rejects   = 0;
+        rule_accepts_seen   = 0;
+        lower_accepts_seen  = 0;
+        rule_flag_differs   = 0;
+        improve_changes     = 0;
+        last_decision_valid = 1'b0;
+        last_decision_rule  = 1'b0;
+        cycle               = 0;
+        step_label          = "reset";
+        improve             = 1'b1;
+        for (int slot = 0; slot <= COMPARE_LATENCY; slot++)
+            less_due[slot] = 1'b0;
+        idle_inputs();
+
+        // Reset and first contents
+        rst_n = 1'b0;
+        repeat (3) @(negedge clk);
+        if (accept_flag !== 1'b0)
+            fail("ACCF not cleared by reset");
+        rst_n = 1'b1;
+        model_accept_flag = 1'b0;
+        preload();
+        make_points();
+        load_point(ONE, ONE, 127);
+
+        for (int index = 0; index < point_names.size(); index++)
+            check_point(point_names[index], point_saved[index], point_trial[index],
+                        point_rule[index], point_lower[index]);
+        for (int index = 0; index < lambda_start.size(); index++)
+            check_lambda(lambda_start[index], lambda_accepted[index], lambda_wanted[index]);
+
+        // Rule switched between two decisions in consecutive cycles
+        step_label = "rule on, then off";
+        load_point(ONE - 32'h2000, ONE, 120);
+        decide_now(1'b1);
+        if (accept_flag !== 1'b0 || saved_cost !== ONE || lambda[30:23] !== 8'd122)
+            fail("rule on: trial S - 2^13 not rejected");
+        decide_now(1'b0);
+        if (accept_flag !== 1'b1 || saved_cost !== ONE - 32'h2000 || lambda[30:23] !== 8'd119)
+            fail("rule off: trial S - 2^13 not accepted");
+
+        step_label = "rule off, then on";
+        load_point(ONE - 32'h0001, ONE, 120);
+        first_trial = ONE - 32'h0001;
+        write_enable = 1'b1;
+        write_code   = CODE_TCOST;
+        write_data   = first_trial - 32'h2001;
+        decide_now(1'b0);
+        if (accept_flag !== 1'b1 || saved_cost !== first_trial)
+            fail("rule off: trial S - 1 not accepted");
+        decide_now(1'b1);
+        if (accept_flag !== 1'b1 || saved_cost !== first_trial - 32'h2001 || lambda[30:23] !== 8'd114)
+            fail("rule on: trial S - 2^13 - 1 not accepted after the rule changed");
+        write_enable = 1'b1;
+        write_code   = CODE_TCOST;
+        write_data   = first_trial - 32'h4001;
+        clock_cycle();
+        decide_now(1'b1);
+        if (accept_flag !== 1'b0 || saved_cost !== first_trial - 32'h2001)
+            fail("rule on: trial S - 2^13 not rejected after an accepted one");
+
+        // Rule switched while a compare is in flight
+        step_label = "rule switched behind a compare";
+        load_point(ONE - 32'h2000, ONE, 120);
+        improve   = 1'b1;
+        start     = 1'b1;
+        operation = OP_CMP;
+        operand_a = model_trial_cost;
+        operand_b = model_saved_cost;
+        halve     = 1'b1;
+        clock_cycle();
+        improve = 1'b0;
+        repeat (COMPARE_LATENCY - 1) clock_cycle();
+        if (less !== 1'b0)
+            fail("compare flag took the rule from after its issue");
+
+        // Random traffic, then a reset in its middle
+        random_traffic(60000);
+        rst_n = 1'b0;
+        model_accept_flag = 1'b0;
+        for (int slot = 0; slot <= COMPARE_LATENCY; slot++)
+            less_due[slot] = 1'b0;
+        @(negedge clk);
+        if (accept_flag !== 1'b0)
+            fail("ACCF not cleared by reset");
+        rst_n = 1'b1;
+        @(negedge clk);
+        random_traffic(60000);
+
+        // Every kind of outcome must have occurred
+        if (rule_only_rejects < 100 || rule_accepts_seen < 100 || lower_accepts_seen < 100
+                || rule_flag_differs < 100 || improve_changes < 100)
+            fail($sformatf("outcomes not reached: rule-only rejections %0d, rule accepts %0d, base accepts %0d, rule flags against IEEE %0d, rule changes %0d",
+                           rule_only_rejects, rule_accepts_seen, lower_accepts_seen,
+                           rule_flag_differs, improve_changes));
+
+        $display("fit_damping_eco_tb: %0d decisions, %0d compares, %0d rejected by the rule alone, %0d changes of the rule",
+                 decisions, compares, rule_only_rejects, improve_changes);
+        if (errors == 0) begin
+            $display("fit_damping_eco_tb: PASS");
+        end
+        else begin
+            $display("fit_damping_eco_tb: FAIL, %0d errors", errors);
+            $fatal(1, "fit_damping_eco_tb failed");
+        end
+        $finish;
+    end
+
+endmodule
--- a/tb/unit/fit_engine_case.py
+++ b/tb/unit/fit_engine_case.py
@@ -57,13 +57,14 @@
     parser.add_argument("--fits", default="5,1,12", help="gate count of each fit")
     parser.add_argument("--odd", type=float, default=0.15, help="share of odd gates")
     parser.add_argument("--trace", help="file for the model's instruction trace")
+    parser.add_argument("--improve", type=int, choices=(0, 1), required=True)
     parser.add_argument("output")
     options = parser.parse_args()
 
     generator = random.Random(options.seed)
     trace = []
-    engine = FitEngine(lags=LAGS, trace=trace)
-    lines = []
+    engine = FitEngine(lags=LAGS, trace=trace, improve=options.improve)
+    lines = [f"I {options.improve}"]
     for count in (int(text) for text in options.fits.split(",")):
         lines.append(f"F {count}")
         for gate in range(count):
--- a/tb/unit/fit_engine_directed.py
+++ b/tb/unit/fit_engine_directed.py
@@ -102,14 +102,15 @@
     parser = argparse.ArgumentParser()
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--gates", type=int, default=24)
+    parser.add_argument("--improve", type=int, choices=(0, 1), required=True)
     parser.add_argument("rom")
     parser.add_argument("case")
     options = parser.parse_args()
 
     words = program()
     generator = random.Random(options.seed)
-    engine = FitEngine(program=(words, CONSTANTS), lags=LAGS, trace=[])
-    lines = [f"F {options.gates}"]
+    engine = FitEngine(program=(words, CONSTANTS), lags=LAGS, trace=[], improve=options.improve)
+    lines = [f"I {options.improve}", f"F {options.gates}"]
     for gate in range(options.gates):
         lags = [(generator.randint(-2 ** 20, 2 ** 20), generator.randint(-2 ** 20, 2 ** 20)) for _ in range(LAGS)]
         result, cycles, _ = engine.run_gate(lags, gate)
--- a/tb/unit/fit_engine_tb.sv
+++ b/tb/unit/fit_engine_tb.sv
@@ -13,6 +13,7 @@
 
     logic                   clk;
     logic                   rst_n;
+    logic                   improve;
     logic                   fit_start;
     logic [8:0]             fit_gates;
     logic                   fit_busy;
@@ -30,6 +31,7 @@
         .clk         (clk),
         .rst_n       (rst_n),
         .test_mode   (1'b0),
+        .improve     (improve),
         .fit_start   (fit_start),
         .fit_gates   (fit_gates),
         .fit_busy    (fit_busy),
@@ -201,6 +203,7 @@
         int    fields;
         int    fits;
         int    reset_checks;
+        int    rule;
 
         cycle = 0;
         errors = 0;
@@ -216,6 +219,11 @@
         reset_checks = 0;
         void'($value$plusargs("full=%d", full_percent));
         void'($value$plusargs("resets=%d", reset_checks));
+        if (!$value$plusargs("improve=%d", rule) || rule < 0 || rule > 1) begin
+            $display("FAIL no +improve=0 or +improve=1 given");
+            $fatal(1);
+        end
+        improve = 1'(rule);
         if ($value$plusargs("writes=%s", trace_path))
             writes_handle = $fopen(trace_path, "w");
         if (!$value$plusargs("case=%s", path)) begin
@@ -228,6 +236,12 @@
             $fatal(1);
         end
 
+        // The case model must have run at the IMPROVE that the engine sees
+        if ($fscanf(handle, "%s %d", tag, count) != 2 || tag != "I" || count != rule) begin
+            $display("FAIL case file %s was not made for IMPROVE %0d", path, rule);
+            $fatal(1);
+        end
+
         rst_n = 1'b0;
         fit_start = 1'b0;
         fit_gates = 9'd0;
@@ -270,10 +284,12 @@
             $fclose(writes_handle);
 
         if (results == 0 || errors != 0) begin
-            $display("FAIL fit_engine: %0d errors, %0d results in %0d fits", errors, results, fits);
+            $display("FAIL fit_engine: %0d errors, %0d results in %0d fits, IMPROVE %0d", errors, results, fits,
+                     rule);
             $fatal(1);
         end
-        $display("PASS fit_engine: %0d results in %0d fits, %0d cycles", results, fits, cycle);
+        $display("PASS fit_engine: %0d results in %0d fits, %0d cycles, IMPROVE %0d", results, fits, cycle,
+                 rule);
         $finish;
     end
 
--- a/tb/unit/fit_unit.mk
+++ b/tb/unit/fit_unit.mk
@@ -14,6 +14,7 @@
 FITS         ?= 5,1,12,40
 FULL_PERCENT ?= 30
 RESET_CHECKS ?= 3
+IMPROVE      ?= 1
 
 RTL  := $(ROOT)/rtl
 UNIT := $(ROOT)/tb/unit
@@ -49,17 +50,19 @@
 # Whole engine on the generated program, results and SEND cycles
 fit-engine:
 	mkdir -p $(UNIT_BUILD)
-	$(PYTHON) $(UNIT)/fit_engine_case.py --seed $(SEED) --fits $(FITS) $(UNIT_BUILD)/engine_case.txt
+	$(PYTHON) $(UNIT)/fit_engine_case.py --seed $(SEED) --fits $(FITS) --improve $(IMPROVE) \
+	    $(UNIT_BUILD)/engine_case.txt
 	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fit_engine_tb -Mdir $(UNIT_BUILD)/engine \
 	    $(UNIT)/fit_engine_tb.sv $(ENGINE_RTL) > $(UNIT_BUILD)/engine_build.log
-	$(UNIT_BUILD)/engine/Vfit_engine_tb +case=$(UNIT_BUILD)/engine_case.txt +full=$(FULL_PERCENT) +resets=$(RESET_CHECKS)
+	$(UNIT_BUILD)/engine/Vfit_engine_tb +case=$(UNIT_BUILD)/engine_case.txt +full=$(FULL_PERCENT) +resets=$(RESET_CHECKS) \
+	    +improve=$(IMPROVE)
 
 # Whole engine on a short program of its own, with acc on WAIT and SEND
 fit-engine-directed:
 	mkdir -p $(UNIT_BUILD)
-	$(PYTHON) $(UNIT)/fit_engine_directed.py --seed $(SEED) $(UNIT_BUILD)/directed_rom.sv \
+	$(PYTHON) $(UNIT)/fit_engine_directed.py --seed $(SEED) --improve $(IMPROVE) $(UNIT_BUILD)/directed_rom.sv \
 	    $(UNIT_BUILD)/directed_case.txt
 	$(VERILATOR) $(VERILATOR_FLAGS) --top-module fit_engine_tb -Mdir $(UNIT_BUILD)/directed \
 	    $(UNIT)/fit_engine_tb.sv $(ENGINE_CORE) $(UNIT_BUILD)/directed_rom.sv > $(UNIT_BUILD)/directed_build.log
 	$(UNIT_BUILD)/directed/Vfit_engine_tb +case=$(UNIT_BUILD)/directed_case.txt +full=$(FULL_PERCENT) \
-	    +resets=$(RESET_CHECKS)
+	    +resets=$(RESET_CHECKS) +improve=$(IMPROVE)
