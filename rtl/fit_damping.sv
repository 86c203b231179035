// ----------------------------------------------------------------------------
// fit_damping.sv
// Accept decision, damping update and parameter registers
// ----------------------------------------------------------------------------

module fit_damping (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        decide,
    input  logic        write_enable,
    input  logic [6:0]  write_code,
    input  logic [31:0] write_data,
    (* keep *) output logic accept,
    output logic        accept_flag,
    output logic [31:0] saved_a,
    output logic [31:0] saved_b,
    output logic [31:0] saved_w,
    output logic [31:0] trial_a,
    output logic [31:0] trial_b,
    output logic [31:0] trial_w,
    output logic [31:0] lambda,
    output logic [31:0] saved_cost,
    output logic [31:0] trial_cost
);

    localparam logic [6:0] CODE_TA     = 7'd96;
    localparam logic [6:0] CODE_TB     = 7'd97;
    localparam logic [6:0] CODE_TW     = 7'd98;
    localparam logic [6:0] CODE_LAMBDA = 7'd99;
    localparam logic [6:0] CODE_SCOST  = 7'd100;
    localparam logic [6:0] CODE_TCOST  = 7'd101;
    localparam logic [6:0] CODE_SA     = 7'd102;
    localparam logic [6:0] CODE_SB     = 7'd103;
    localparam logic [6:0] CODE_SW     = 7'd104;

    localparam logic [7:0] LAMBDA_FLOOR   = 8'd87;
    localparam logic [7:0] LAMBDA_CEILING = 8'd147;

    logic [31:0] trial_a_q;
    logic [31:0] trial_b_q;
    logic [31:0] trial_w_q;
    logic [31:0] trial_cost_q;
    logic [31:0] saved_a_q;
    logic [31:0] saved_b_q;
    logic [31:0] saved_w_q;
    logic [31:0] saved_cost_q;
    logic [31:0] lambda_q;
    logic        accept_flag_q;

    // ========================================================================
    // Accept decision
    // ========================================================================

    // The decision is the borrow of {0, TCOST} - {0, SCOST}. The borrow is
    // formed by a five-level prefix tree, because a ripple borrow here would
    // eat the slack that the later improvement rule needs.
    logic [31:0] borrow_generate [6];
    logic [31:0] borrow_propagate [6];

    assign borrow_generate[0] = ~trial_cost_q & saved_cost_q;
    assign borrow_propagate[0] = ~(trial_cost_q ^ saved_cost_q);

    for (genvar level = 0; level < 5; level++) begin : g_borrow
        for (genvar i = 0; i < 32; i++) begin : g_bit
            if (i >= (1 << level)) begin : g_combine
                assign borrow_generate[level + 1][i] = borrow_generate[level][i]
                    | (borrow_propagate[level][i] & borrow_generate[level][i - (1 << level)]);
                assign borrow_propagate[level + 1][i] = borrow_propagate[level][i]
                    & borrow_propagate[level][i - (1 << level)];
            end
            else begin : g_pass
                assign borrow_generate[level + 1][i] = borrow_generate[level][i];
                assign borrow_propagate[level + 1][i] = borrow_propagate[level][i];
            end
        end
    end

    assign accept = borrow_generate[5][31];

    // ========================================================================
    // Damping update
    // ========================================================================

    // Both exponents are formed before the decision arrives
    logic [7:0] lambda_exponent;
    logic [7:0] lambda_lowered;
    logic [7:0] lambda_raised;
    logic [7:0] lambda_updated;

    assign lambda_exponent = lambda_q[30:23];
    assign lambda_lowered = lambda_exponent < LAMBDA_FLOOR + 8'd3 ? LAMBDA_FLOOR : lambda_exponent - 8'd3;
    assign lambda_raised = lambda_exponent > LAMBDA_CEILING - 8'd2 ? LAMBDA_CEILING : lambda_exponent + 8'd2;
    assign lambda_updated = accept ? lambda_lowered : lambda_raised;

    // ========================================================================
    // Registers
    // ========================================================================

    logic write_trial_a;
    logic write_trial_b;
    logic write_trial_w;
    logic write_trial_cost;
    logic write_saved_a;
    logic write_saved_b;
    logic write_saved_w;
    logic write_saved_cost;
    logic write_lambda;
    logic take_trial;

    assign write_trial_a = write_enable && write_code == CODE_TA;
    assign write_trial_b = write_enable && write_code == CODE_TB;
    assign write_trial_w = write_enable && write_code == CODE_TW;
    assign write_trial_cost = write_enable && write_code == CODE_TCOST;
    assign write_saved_a = write_enable && write_code == CODE_SA;
    assign write_saved_b = write_enable && write_code == CODE_SB;
    assign write_saved_w = write_enable && write_code == CODE_SW;
    assign write_saved_cost = write_enable && write_code == CODE_SCOST;
    assign write_lambda = write_enable && write_code == CODE_LAMBDA;
    assign take_trial = decide && accept;

    // Trial registers
    logic trial_a_clk;
    logic trial_b_clk;
    logic trial_w_clk;
    logic trial_cost_clk;

    clock_gate u_trial_a_gate (
        .clk         (clk),
        .enable      (write_trial_a),
        .test_enable (test_mode),
        .gated_clk   (trial_a_clk)
    );

    clock_gate u_trial_b_gate (
        .clk         (clk),
        .enable      (write_trial_b),
        .test_enable (test_mode),
        .gated_clk   (trial_b_clk)
    );

    clock_gate u_trial_w_gate (
        .clk         (clk),
        .enable      (write_trial_w),
        .test_enable (test_mode),
        .gated_clk   (trial_w_clk)
    );

    clock_gate u_trial_cost_gate (
        .clk         (clk),
        .enable      (write_trial_cost),
        .test_enable (test_mode),
        .gated_clk   (trial_cost_clk)
    );

    always_ff @(posedge trial_a_clk) begin
        trial_a_q <= write_data;
    end

    always_ff @(posedge trial_b_clk) begin
        trial_b_q <= write_data;
    end

    always_ff @(posedge trial_w_clk) begin
        trial_w_q <= write_data;
    end

    always_ff @(posedge trial_cost_clk) begin
        trial_cost_q <= write_data;
    end

    // Saved registers take the trial values through their clock gates, so
    // the decision reaches four gate enables and not 128 data selects. A
    // register write in the same cycle as an accepted decision wins.
    logic saved_a_clk;
    logic saved_b_clk;
    logic saved_w_clk;
    logic saved_cost_clk;

    clock_gate u_saved_a_gate (
        .clk         (clk),
        .enable      (take_trial | write_saved_a),
        .test_enable (test_mode),
        .gated_clk   (saved_a_clk)
    );

    clock_gate u_saved_b_gate (
        .clk         (clk),
        .enable      (take_trial | write_saved_b),
        .test_enable (test_mode),
        .gated_clk   (saved_b_clk)
    );

    clock_gate u_saved_w_gate (
        .clk         (clk),
        .enable      (take_trial | write_saved_w),
        .test_enable (test_mode),
        .gated_clk   (saved_w_clk)
    );

    clock_gate u_saved_cost_gate (
        .clk         (clk),
        .enable      (take_trial | write_saved_cost),
        .test_enable (test_mode),
        .gated_clk   (saved_cost_clk)
    );

    always_ff @(posedge saved_a_clk) begin
        saved_a_q <= write_saved_a ? write_data : trial_a_q;
    end

    always_ff @(posedge saved_b_clk) begin
        saved_b_q <= write_saved_b ? write_data : trial_b_q;
    end

    always_ff @(posedge saved_w_clk) begin
        saved_w_q <= write_saved_w ? write_data : trial_w_q;
    end

    always_ff @(posedge saved_cost_clk) begin
        saved_cost_q <= write_saved_cost ? write_data : trial_cost_q;
    end

    // Damping factor
    logic lambda_clk;

    clock_gate u_lambda_gate (
        .clk         (clk),
        .enable      (decide | write_lambda),
        .test_enable (test_mode),
        .gated_clk   (lambda_clk)
    );

    always_ff @(posedge lambda_clk) begin
        if (write_lambda)
            lambda_q <= write_data;
        else
            lambda_q[30:23] <= lambda_updated;
    end

    // Result of the last decision
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            accept_flag_q <= 1'b0;
        else if (decide)
            accept_flag_q <= accept;
    end

    // ========================================================================
    // Outputs
    // ========================================================================

    assign saved_a = saved_a_q;
    assign saved_b = saved_b_q;
    assign saved_w = saved_w_q;
    assign trial_a = trial_a_q;
    assign trial_b = trial_b_q;
    assign trial_w = trial_w_q;
    assign lambda = lambda_q;
    assign saved_cost = saved_cost_q;
    assign trial_cost = trial_cost_q;
    assign accept_flag = accept_flag_q;

endmodule
