// ----------------------------------------------------------------------------
// fit_operand.sv
// Operand select and multiply-add input registers
// ----------------------------------------------------------------------------

module fit_operand #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   test_mode,
    input  logic                   load,
    input  logic [6:0]             code_a,
    input  logic [6:0]             code_b,
    input  logic [6:0]             code_c,
    input  logic                   decide,
    input  logic                   accept,
    input  logic                   convert,
    input  logic [4:1]             convert_source,
    input  logic [LANES-1:0][63:0] read_words,
    input  logic [31:0]            register_a,
    input  logic [31:0]            register_b,
    input  logic [31:0]            register_c,
    input  logic [31:0]            saved_a,
    input  logic [31:0]            saved_b,
    input  logic [31:0]            saved_w,
    input  logic [31:0]            trial_a,
    input  logic [31:0]            trial_b,
    input  logic [31:0]            trial_w,
    input  logic [31:0]            lambda,
    input  logic [31:0]            saved_cost,
    input  logic [31:0]            trial_cost,
    output logic [31:0]            operand_a_q,
    output logic [31:0]            operand_b_q,
    output logic [31:0]            operand_c_q
);

    // ========================================================================
    // Constants
    // ========================================================================

    logic [31:0] constant_a;
    logic [31:0] constant_b;
    logic [31:0] constant_c;

    fit_constant_rom u_constant_a (
        .index (6'(code_a - 7'd32)),
        .value (constant_a)
    );

    fit_constant_rom u_constant_b (
        .index (6'(code_b - 7'd32)),
        .value (constant_b)
    );

    fit_constant_rom u_constant_c (
        .index (6'(code_c - 7'd32)),
        .value (constant_c)
    );

    // ========================================================================
    // Lane read word for CVT
    // ========================================================================

    // Lag imm[3:0] sits in lane imm[3:1], and imm[4] picks the imaginary half
    logic [63:0] lane_word;
    logic [31:0] lane_half;

    assign lane_word = read_words[convert_source[3:1]];
    assign lane_half = convert_source[4] ? lane_word[63:32] : lane_word[31:0];

    // ========================================================================
    // Candidates
    // ========================================================================

    // The saved-side candidate holds every code but the trial parameters,
    // so only the last 2:1 select waits for the decision.
    logic [6:0]  code [3];
    logic [31:0] register_value [3];
    logic [31:0] constant_value [3];
    logic [31:0] saved_candidate [3];
    logic [31:0] trial_candidate [3];
    logic        trial_allowed [3];

    assign code[0] = code_a;
    assign code[1] = code_b;
    assign code[2] = code_c;
    assign register_value[0] = register_a;
    assign register_value[1] = register_b;
    assign register_value[2] = register_c;
    assign constant_value[0] = constant_a;
    assign constant_value[1] = constant_b;
    assign constant_value[2] = constant_c;

    always_comb begin
        for (int port = 0; port < 3; port++) begin
            if (code[port] < 7'd32)
                saved_candidate[port] = register_value[port];
            else if (code[port] < 7'd96)
                saved_candidate[port] = constant_value[port];
            else begin
                case (code[port])
                    7'd96:   saved_candidate[port] = saved_a;
                    7'd97:   saved_candidate[port] = saved_b;
                    7'd98:   saved_candidate[port] = saved_w;
                    7'd99:   saved_candidate[port] = lambda;
                    7'd100:  saved_candidate[port] = saved_cost;
                    7'd101:  saved_candidate[port] = trial_cost;
                    default: saved_candidate[port] = 32'd0;
                endcase
            end

            case (code[port][1:0])
                2'd0:    trial_candidate[port] = trial_a;
                2'd1:    trial_candidate[port] = trial_b;
                default: trial_candidate[port] = trial_w;
            endcase

            trial_allowed[port] = decide && code[port] >= 7'd96 && code[port] <= 7'd98;
        end

        // CVT takes its integer through port a
        if (convert) begin
            saved_candidate[0] = lane_half;
            trial_allowed[0] = 1'b0;
        end
    end

    // ========================================================================
    // Operand registers
    // ========================================================================

    logic operand_clk;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_mode),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_a_q <= trial_allowed[0] && accept ? trial_candidate[0] : saved_candidate[0];
        operand_b_q <= trial_allowed[1] && accept ? trial_candidate[1] : saved_candidate[1];
        operand_c_q <= trial_allowed[2] && accept ? trial_candidate[2] : saved_candidate[2];
    end

endmodule
